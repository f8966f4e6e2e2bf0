#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

WARNINGS_KNOWN = {"LPN-0068"}         # no LEF read, which a timing session does not need

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True, help="parasitics of the typical corner")
parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH, the working constraints")
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="command line of the layout tool with {script}")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

failures = []
summary = []


def check(ok, text):
    line = ("ok    " if ok else "FAIL  ") + text
    print(line)
    summary.append(line)
    if not ok:
        failures.append(text)


def note(text):
    print(text)
    summary.append(text)


def finish():
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary) + "\n")
    if failures:
        print(f"TYPICAL READBACK FAIL: {len(failures)} problems")
        sys.exit(1)
    print("TYPICAL READBACK DONE")
    sys.exit(0)


os.makedirs(args.out, exist_ok=True)
# Spare gates whose output is on no net; a spare that an ECO uses drives its net.
with open(args.netlist) as file:
    spare_gates = sum(1 for pins in re.findall(r"^\s*sg13g2_(?!tie|sdf|df)\w+ spare_\w+ \((.*?)\);", file.read(),
                                                re.MULTILINE | re.DOTALL) if not re.search(r"\.[XY]\(", pins))
modes = dict(item.split("=", 1) for item in args.sdc)
for path in [args.netlist, args.spef, *modes.values()]:
    check(os.path.isfile(path), f"{path} exists")
if failures:
    finish()

# SESSIONS
# One mode a session, each on the typical corner alone
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "handoff_typical.tcl")
for mode, sdc in modes.items():
    out = os.path.join(args.out, f"{mode}.txt")
    log = os.path.join(args.out, f"{mode}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, READBACK_NETLIST=os.path.abspath(args.netlist), READBACK_SPEF=os.path.abspath(args.spef),
                       READBACK_SDC=os.path.abspath(sdc), READBACK_OUT=os.path.abspath(out))
    try:
        with open(log, "w") as file:
            status = subprocess.run(args.run.format(script=os.path.abspath(script)), shell=True, env=environment,
                                    stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "a time-out"
    check(status == 0 and os.path.isfile(out), f"{mode}: the session ended with {status} ({log})")
    with open(log) as file:
        text = file.read()
    for match in re.finditer(r"^Error: .*|^\[ERROR .*", text, re.MULTILINE):
        note(f"{mode}: {match[0]}")
    warnings = collections.Counter(match[1] for match in re.finditer(r"\[(?:WARNING|ERROR) (\S+)\]", text))
    # Sign-off's parasitics list the open outputs of the spare gates, which the timer reads as pins on no net, two
    # warnings each; exactly that many are expected.
    if warnings.get("STA-0106") == 2 * spare_gates:
        note(f"{mode}: {warnings['STA-0106']} STA-0106 warnings, two for each of the {spare_gates} spare gates' open outputs")
        del warnings["STA-0106"]
    unknown = {code: count for code, count in warnings.items() if code not in WARNINGS_KNOWN}
    for match in re.finditer(r"^\[WARNING (\S+)\] (.*)", text, re.MULTILINE):
        if match[1] in unknown:
            note(f"{mode}: {match[0]}")
    check(not unknown, f"{mode}: no warnings but {', '.join(sorted(WARNINGS_KNOWN))}"
          + (f" ({', '.join(f'{code} {count}' for code, count in sorted(unknown.items()))})" if unknown else ""))
    if status != 0 or not os.path.isfile(out):
        continue

    found = collections.defaultdict(list)
    with open(out) as file:
        for line in file:
            if line.strip():
                fields = line.split()
                found[fields[0]].append(fields[1:])

    # ANNOTATION
    # Only a driver whose net has no load may go without parasitics (the unused outputs of the two-port SRAMs).
    counts = {key: int(found[key][0][0]) if found[key] else None for key in ("unannotated", "partial")}
    check(None not in counts.values(), f"{mode}: the annotation report was read ({counts})")
    loaded = [pin for section, pin, loads in found["driver"] if int(loads) > 0]
    unloaded = [pin for section, pin, loads in found["driver"] if int(loads) == 0]
    listed = len(found["driver"]) == (counts["unannotated"] or 0) + (counts["partial"] or 0)
    check(listed, f"{mode}: {len(found['driver'])} drivers listed of {counts['unannotated']} unannotated and "
          f"{counts['partial']} partly annotated")
    buses = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in unloaded})
    note(f"{mode}: drivers without parasitics and without loads: {len(unloaded)}"
         + (f" ({', '.join(buses)})" if unloaded else ""))
    check(not loaded, f"{mode}: drivers with loads and without full parasitics: {len(loaded)}"
          + (f" ({', '.join(sorted(loaded)[:5])})" if loaded else ""))

    # SLACKS AND ARRIVALS
    worst = {delay: value for delay, value in found["worst"]}
    for delay, label in (("max", "setup"), ("min", "hold")):
        try:
            value = float(worst[delay])
        except (KeyError, ValueError):
            check(False, f"{mode}: worst {label} slack read ({worst.get(delay)})")
            continue
        check(value >= 0, f"{mode}: worst {label} slack {value:.4f} ns")
    for clock, value in found["arrival"]:
        note(f"{mode}: {clock} mean clock arrival {float(value):.4f} ns")
    check({clock for clock, _value in found["arrival"]} == {"clk", "ring_clk"}, f"{mode}: arrivals of clk and ring_clk")
finish()
