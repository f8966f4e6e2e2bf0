#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# Setup is read at the slow corner and hold at the fast one, as sign-off judges them.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
LOGIC_COLUMN = "logic"
SHOWN_GROUPS = 4                      # register groups named in a row of the summary

parser = argparse.ArgumentParser()
layout = parser.add_mutually_exclusive_group(required=True)
layout.add_argument("--def", dest="layout")
layout.add_argument("--netlist")
parser.add_argument("--top", default="gudgeon")
parser.add_argument("--sdc", default="", help="the functional mode's constraints; without them no slack is read")
parser.add_argument("--spef", default="", help="CORNER=PATH items separated by commas")
parser.add_argument("--doc", required=True, help="the document whose port table gives each port's logic cells")
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="command line with {script}")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def finish():
    if failures:
        print(f"PORTS FAIL: {len(failures)} problems")
        sys.exit(1)
    print("PORTS PASS")
    sys.exit(0)


# INPUTS
spefs = dict(item.split("=", 1) for item in args.spef.split(",") if item)
spefs = {corner: path for corner, path in spefs.items() if corner in CORNERS}
for path in [args.layout or args.netlist, args.doc, *([args.sdc] if args.sdc else []), *spefs.values()]:
    check(os.path.isfile(path), f"{path} exists")
if args.sdc and not spefs:
    print("note: no SPEF given, so wire parasitics are estimated from placement")
if failures:
    finish()


# DOCUMENT
# A simple table whose header has the columns "port" and "logic". A row names ports, buses (det_data) or bit ranges
# (scan_in[0:6]); a row whose first column is empty continues the one above.
def read_tables(path):
    lines = open(path).read().splitlines() + [""]
    rule = re.compile(r"=+( +=+)+ *")
    tables = []
    i = 0
    while i < len(lines):
        if not rule.fullmatch(lines[i]):
            i += 1
            continue
        spans = [m.span() for m in re.finditer(r"=+", lines[i])]
        rules = [i]
        end = i + 1
        while end < len(lines):
            if rule.fullmatch(lines[end]):
                rules.append(end)
                if not lines[end + 1].strip():
                    break
            end += 1

        def cells(line):
            return [line[a:(spans[k + 1][0] if k + 1 < len(spans) else len(line))].strip()
                    for k, (a, b) in enumerate(spans)]

        body = rules[1] if len(rules) > 2 else i
        header = [" ".join(words).strip() for words in zip(*[cells(line) for line in lines[i + 1:body]])]
        rows = []
        for number in range(body + 1, end):
            if not lines[number].strip() or rule.fullmatch(lines[number]):
                continue
            row = cells(lines[number])
            if row[0] or not rows:
                rows.append((number + 1, row))
            else:
                rows[-1] = (rows[-1][0], [" ".join(filter(None, pair)) for pair in zip(rows[-1][1], row)])
        if header:
            tables.append((header, rows))
        i = end + 1
    return tables


expected = []
for header, rows in read_tables(args.doc):
    names = [name.strip().lower() for name in header]
    if names[0] != "port" or LOGIC_COLUMN not in names:
        continue
    column = names.index(LOGIC_COLUMN)
    for number, row in rows:
        if not re.fullmatch(r"\d+", row[column]):
            check(False, f"{args.doc}:{number}: logic cells '{row[column]}' is a count")
            continue
        expected.append((number, row[0].replace(",", " ").split(), int(row[column])))
check(len(expected) > 0, f"{args.doc} has a port table with a '{LOGIC_COLUMN}' column")
if failures:
    finish()

# SESSIONS
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_ports.tcl")
os.makedirs(args.out, exist_ok=True)
sessions = list(CORNERS) if args.sdc else ["slow"]
reports = {}
for corner in sessions:
    report = os.path.join(args.out, f"{corner}.txt")
    log_path = os.path.join(args.out, f"{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_CELL_CORNER=CORNERS[corner][0], CHECK_SRAM_CORNER=CORNERS[corner][1],
                       CHECK_REPORT=os.path.abspath(report), CHECK_TOP=args.top,
                       CHECK_DEF=os.path.abspath(args.layout) if args.layout else "",
                       CHECK_NETLIST=os.path.abspath(args.netlist) if args.netlist else "",
                       CHECK_SDC=os.path.abspath(args.sdc) if args.sdc else "",
                       CHECK_SPEF=os.path.abspath(spefs[corner]) if corner in spefs else "")
    command = args.run.replace("{script}", script)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        check(False, f"{corner}: the timing session ends within {args.timeout} s")
        continue
    check(status == 0, f"{corner}: the timing session exits 0 (exit {status}, log {log_path})")
    if status == 0:
        reports[corner] = report
if failures:
    finish()


# REPORTS
def read_report(path):
    data = {"in": {}, "out": {}, "supply": [], "open": [], "ends": {}, "slack": {}, "done": False}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "parasitics":
                continue
            if words[0] == "port" and words[2] == "input":
                kinds = {} if words[5] == "-" else {kind: int(count) for kind, count in
                                                     (item.split("=") for item in words[5].split(","))}
                data["in"][words[1]] = {"depth": int(words[3]), "cells": int(words[4]), "kinds": kinds,
                                        "worst": words[6]}
            elif words[0] == "port" and words[2] == "output":
                data["out"][words[1]] = {"depth": int(words[3]), "source": words[4], "pin": words[5],
                                         "start": words[6]}
            elif words[0] == "port" and words[2] == "supply":
                data["supply"].append(words[1])
            elif words[0] == "port" and words[3] == "open":
                data["open"].append(words[1])
            elif words[0] == "end":
                data["ends"].setdefault(words[1], []).append((words[2], int(words[3])))
            elif words[0] == "slack":
                data["slack"][words[1]] = tuple(None if word == "-" else float(word) for word in words[2:4])
            elif words == ["done"]:
                data["done"] = True
            else:
                raise ValueError
        except (IndexError, ValueError, KeyError):
            check(False, f"{path}:{number} is read: '{line.strip()}'")
    check(data["done"], f"{path} is complete")
    return data


results = {corner: read_report(path) for corner, path in reports.items()}
if failures:
    finish()
netlist = results["slow"]
ports = {**netlist["in"], **netlist["out"]}
for corner in sessions if args.sdc else []:
    check(set(results[corner]["slack"]) >= set(ports), f"{corner}: every port has a slack line")
for name in netlist["open"]:
    check(False, f"{name} is connected to no net")
if failures:
    finish()


# PORTS AGAINST THE DOCUMENT
def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(token, name):
    if token == name:
        return 3
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if found and bit and found.group(1) == bit.group(1):
        low, high = sorted((int(found.group(2)), int(found.group(3))))
        return 2 if low <= int(bit.group(2)) <= high else 0
    return 1 if token == bus(name) else 0


rows = {}
unmatched = []
for name in ports:
    scores = [(max(matches(token, name) for token in tokens), number) for number, tokens, _ in expected]
    best = max(score for score, _ in scores)
    if best == 0:
        unmatched.append(name)
        continue
    rows.setdefault([number for score, number in scores if score == best][0], []).append(name)
check(not unmatched, f"every port has a row in the document's port table (missing: {' '.join(unmatched) or 'none'})")
unused = [f"{number} ({' '.join(tokens)})" for number, tokens, _ in expected if number not in rows]
check(not unused, f"every row of the table names a port of the netlist (not found: {', '.join(unused) or 'none'})")


def register_group(pin):
    name = pin.replace("\\", "").rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"_\d+$", "_*", re.sub(r"\[\d+\]", "[*]", name))


def slack(corner, names, which):
    values = [results[corner]["slack"].get(name, (None, None))[which] for name in names if corner in results]
    values = [value for value in values if value is not None]
    return f"{min(values):.3f}" if values else "-"


summary = []
for number, tokens, allowed in expected:
    names = rows.get(number, [])
    if not names:
        continue
    direction = "in" if names[0] in netlist["in"] else "out"
    depth = max(ports[name]["depth"] for name in names)
    if direction == "in":
        cells = max(ports[name]["cells"] for name in names)
        kinds = {}
        for name in names:
            for kind, count in ports[name]["kinds"].items():
                kinds[kind] = kinds.get(kind, 0) + count
        depths = {}
        for name in names:
            for pin, steps in netlist["ends"].get(name, []):
                group = register_group(pin)
                depths[group] = max(steps, depths.get(group, 0))
        reach = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
        if len(depths) <= SHOWN_GROUPS:
            reach += "; " + ", ".join(f"{group} {steps}" for group, steps in sorted(depths.items()))
        else:
            deepest = max(depths.items(), key=lambda item: item[1])
            reach += f"; {len(depths)} register groups, deepest {deepest[0]} {deepest[1]}"
        check(depth <= allowed, f"{' '.join(tokens)}: {depth} logic cells before the first registers, the document "
              f"allows {allowed}")
    else:
        cells = "-"
        sources = sorted({ports[name]["source"] for name in names})
        groups = sorted({register_group(ports[name]["pin"]) for name in names})
        reach = "from " + "/".join(sources) + (" " + " ".join(groups) if len(groups) <= SHOWN_GROUPS else "")
        check(depth <= allowed and (allowed > 0 or sources == ["register"]),
              f"{' '.join(tokens)}: {depth} logic cells after the last registers ({'/'.join(sources)}), the "
              f"document allows {allowed}")
    summary.append((" ".join(tokens), direction, allowed, depth, cells, slack("slow", names, 0),
                    slack("fast", names, 1), reach))

# SUMMARY
print(f"\nPorts of {args.layout or args.netlist}: logic cells on the longest path between the port and its registers "
      f"(buffers and inverters not counted), setup slack at the slow corner and hold slack at the fast corner, ns")
print(f"{'port':32} {'dir':3} {'doc':>3} {'logic':>5} {'cone':>5} {'setup':>7} {'hold':>7}  reaches")
with open(os.path.join(args.out, "ports.txt"), "w") as table:
    for row in summary:
        line = f"{row[0]:32} {row[1]:3} {row[2]:>3} {row[3]:>5} {row[4]:>5} {row[5]:>7} {row[6]:>7}  {row[7]}"
        print(line)
        table.write(line + "\n")
if netlist["supply"]:
    print("supply terminals, not walked: " + " ".join(netlist["supply"]))
finish()
