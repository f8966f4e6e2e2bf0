#!/usr/bin/env python3
import argparse
import datetime
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="run folder of the kit's run_drc.py")
parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout, for the SRAMs' places")
parser.add_argument("--tables", required=True, help="file with the names of the tables that the run must hold")
parser.add_argument("--out", required=True, help="summary to write")
parser.add_argument("--runner", help="log of run_drc.py itself")
args = parser.parse_args()

failures = []
lines = []


def check(ok, text):
    lines.append(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# SRAM PLACES
definition = open(args.layout).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
sizes = {}
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
for path in glob.glob(os.path.join(kit, "RM_IHPSG13_*.lef")):
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
srams = []
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (RM_IHPSG13\S+) \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)",
                                             definition, re.M):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / scale, float(y) / scale
    srams.append((x0, y0, x0 + width, y0 + height))
check(len(srams) == 7, f"{len(srams)} SRAMs placed in {os.path.basename(args.layout)}")


def in_sram(value):
    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value)]
    points = list(zip(numbers[0::2], numbers[1::2]))
    return bool(points) and all(any(x0 - 0.01 <= px <= x1 + 0.01 and y0 - 0.01 <= py <= y1 + 0.01
                                     for x0, y0, x1, y1 in srams) for px, py in points)


# Markers that the block may carry: the offgrid pins inside the kit's SRAM layouts, and the TopMetal density that
# the chip brings with its own fill.
def allowed(category, value):
    if category.endswith("_Offgrid"):
        return in_sram(value)
    return category in ("TM1.c", "TM2.c")


# TABLES
expected = [name for name in open(args.tables).read().split() if name]
quiet = {"antenna"}
runner = open(args.runner).read() if args.runner else ""
# At its end the runner merges the tables' reports into one and deletes them.
merged = os.path.join(args.run, "gudgeon_gudgeon_full.lyrdb")
merged_done = os.path.exists(merged) and "Total DRC Run time" in runner
from_merged = []


def read_items(path):
    items = []
    for item in ElementTree.parse(path).getroot().iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        value = " ".join(v.text or "" for v in item.iter("value"))
        items.append((category, (item.findtext("cell") or "").strip(), value))
    return items


def judge(items):
    counts = {}
    bad = {}
    for category, cell, value in items:
        counts[category] = counts.get(category, 0) + 1
        # a marker of a cell below the top stands in that cell's own coordinates
        if cell.startswith("RM_IHPSG13") and category.endswith("_Offgrid"):
            continue
        if not allowed(category, value):
            bad[category] = bad.get(category, 0) + 1
    return counts, bad

if args.runner is None:
    check(False, "the runner's log is given")
rows = []
total_markers = 0
for table in expected:
    log = os.path.join(args.run, f"gudgeon_gudgeon_{table}.log")
    report = os.path.join(args.run, f"gudgeon_gudgeon_{table}.lyrdb")
    seconds = None
    if os.path.exists(log):
        text = open(log, errors="replace").read()
        match = re.search(r"completed in ([\d.]+) seconds", text)
        seconds = float(match.group(1)) if match else None
        # The antenna deck logs no end: it has ended when its report was written after its last log line and the
        # runner reported no exception for it. Its time runs from its first log line to its last.
        stamps = re.findall(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d)", text, re.M)
        written = os.path.getmtime(report) >= os.path.getmtime(log) if os.path.exists(report) else merged_done
        if seconds is None and table in quiet and stamps and written and f"{table} generated an exception" not in runner:
            first, last = (datetime.datetime.strptime(stamp, "%Y-%m-%d %H:%M:%S") for stamp in (stamps[0], stamps[-1]))
            seconds = (last - first).total_seconds()
    # The maximal deck writes no report when it finds nothing. It prints each rule's count and, after its last
    # rule, its total, which must agree.
    if table == "sg13g2_maximal" and seconds is not None and not os.path.exists(report):
        total = re.search(r"^Number of DRC errors for maximum rule set: (\d+)$", runner, re.M)
        rules = re.findall(r"^Rule (\S+): (\d+) error\(s\)$", runner, re.M)
        counts = {}
        for name, count in rules:
            counts[name] = counts.get(name, 0) + int(count)
        markers = sum(counts.values())
        ok = total is not None and rules and markers == int(total.group(1))
        bad = {name: count for name, count in counts.items() if count and name not in ("TM1.c", "TM2.c")}
        check(ok and not bad, f"table {table}: {len(rules)} rule results in the runner's log, {markers} markers"
              + (f", total line {total.group(1)}" if total else ", no total line") + (f", not allowed: {bad}" if bad else ""))
        listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()) if count) or "none"
        rows.append((table, f"{seconds:.0f}", str(markers), listed + " (from the log)"))
        total_markers += markers
        continue
    if seconds is not None and not os.path.exists(report) and merged_done:
        check(True, f"table {table} ended, its markers in the merged report")
        rows.append((table, f"{seconds:.0f}", "merged", "see the merged report"))
        from_merged.append(table)
        continue
    if seconds is None or not os.path.exists(report):
        check(False, f"table {table} ended with its report" + ("" if os.path.exists(log) else " (no log)"))
        rows.append((table, "-", "-", "did not end"))
        continue
    counts, bad = judge(read_items(report))
    markers = sum(counts.values())
    total_markers += markers
    listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"
    rows.append((table, f"{seconds:.0f}", str(markers), listed))
    check(not bad, f"table {table}: {markers} markers" + (f", not allowed: {bad}" if bad else ""))

# MERGED REPORT
if from_merged:
    counts, bad = judge(read_items(merged))
    markers = sum(counts.values())
    total_markers += markers
    listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"
    rows.append(("merged report", "", str(markers), listed))
    check(not bad, f"merged report of {len(from_merged)} tables: {markers} markers" + (f", not allowed: {bad}" if bad else ""))

# DENSITY
density_log = os.path.join(args.run, "gudgeon_gudgeon_density.log")
if "density" in expected and os.path.exists(density_log):
    densities = re.findall(r"(\w+)\s+Density % =\s+([\d.]+)%", open(density_log).read())
    check(len(densities) >= 7, f"density report lists {len(densities)} layers")
    for layer, value in densities:
        lines.append(f"      density {layer} {value}%")

with open(args.out, "w") as handle:
    handle.write(f"{'table':<18} {'seconds':>8} {'markers':>8}  categories with markers\n")
    for table, seconds, markers, listed in rows:
        handle.write(f"{table:<18} {seconds:>8} {markers:>8}  {listed}\n")
    handle.write("\n" + "\n".join(lines) + "\n")
    handle.write(f"{len(expected)} tables, {total_markers} markers, {len(failures)} failures\n")
print(open(args.out).read(), end="")
sys.exit(1 if failures else 0)
