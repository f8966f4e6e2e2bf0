#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

import klayout.db

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
CAPACITANCE_SCALE = {"slow_1p08V_125C": 1.12, "fast_1p32V_m40C": 0.88}
LIMIT_PCT = 5.0
LIMIT_NS = 0.020
TOP = "gudgeon"

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
parser.add_argument("--signoff", required=True, help="folder of the sign-off run to compare with")
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="command line of the layout tool with {script}")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--grade", default="", help="the grade whose stand-alone constraints are read, as in func_GRADE_CORNER.sdc")
args = parser.parse_args()


def sdc_name(mode, corner):
    return f"{mode}_{args.grade}_{corner}.sdc" if args.grade else f"{mode}_{corner}.sdc"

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
        print(f"READBACK FAIL: {len(failures)} problems")
        sys.exit(1)
    print("READBACK DONE")
    sys.exit(0)


os.makedirs(args.out, exist_ok=True)
views = {
    "netlist": f"{TOP}.v", "lef": f"{TOP}.lef", "gds": f"{TOP}.gds",
    **{f"sdc {mode} {corner}": sdc_name(mode, corner) for mode in MODES for corner in CORNERS},
    **{f"model {mode} {corner}": f"{TOP}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS},
    **{f"parasitics {corner}": f"{TOP}_{corner}.spef" for corner in CORNERS + ("typ_1p20V_25C",)},
}
for name, file in views.items():
    check(os.path.isfile(os.path.join(args.handoff, file)), f"{name}: {file} exists")
if failures:
    finish()

# PARASITICS
# Each corner's file is set against the typical one, the nominal extraction. Its capacitance must be scaled by the
# corner's factor and its resistance left as it was.
# Sign-off writes a corner's scale into the header's capacitance unit.
def spef_sums(path):
    capacitance, resistance, nets, section = 0.0, 0.0, 0, None
    units = {"*C_UNIT": {"PF": 1.0, "FF": 1e-3}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
    scale = {}
    with open(path) as file:
        for line in file:
            if line.split()[:1] and line.split()[0] in units:
                _key, value, unit = line.split()
                scale[_key] = float(value) * units[_key][unit.upper()]
            elif line.startswith("*D_NET"):
                capacitance += float(line.split()[2]) * scale["*C_UNIT"]
                nets += 1
            elif line.startswith("*RES"):
                section = "resistances"
            elif line.startswith("*END"):
                section = None
            elif section == "resistances" and line.strip():
                resistance += float(line.split()[3]) * scale["*R_UNIT"]
    return capacitance, resistance, nets


# The files must be sign-off's own, byte for byte.
# The header's date is the extraction's time, which differs between two sign-off runs of one layout (the grades').
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            if not line.startswith(b"*DATE "):
                hasher.update(line)
    return hasher.hexdigest()


for corner in CORNERS + ("typ_1p20V_25C",):
    theirs = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
    check(os.path.isfile(theirs), f"sign-off: {theirs} exists")
    if os.path.isfile(theirs):
        ours = digest(os.path.join(args.handoff, f"{TOP}_{corner}.spef"))
        check(ours == digest(theirs), f"parasitics {corner}: the same as sign-off's but for the header's date ({ours[:12]})")


nominal = spef_sums(os.path.join(args.handoff, f"{TOP}_typ_1p20V_25C.spef"))
note(f"parasitics typ_1p20V_25C: {nominal[2]} nets, {nominal[0]:.1f} pF, {nominal[1] / 1e6:.3f} Mohm in all")
for corner, factor in CAPACITANCE_SCALE.items():
    capacitance, resistance, nets = spef_sums(os.path.join(args.handoff, f"{TOP}_{corner}.spef"))
    check(nets == nominal[2] and abs(capacitance / nominal[0] - factor) < 1e-4 and abs(resistance / nominal[1] - 1) < 1e-9,
          f"parasitics {corner}: {nets} nets, {capacitance:.1f} pF ({capacitance / nominal[0]:.5f} of typical), "
          f"resistance {resistance / nominal[1]:.6f} of typical")

# BLOCK PORTS
ports = []                            # (direction, name, msb, lsb)
with open(os.path.join(args.handoff, f"{TOP}.v")) as file:
    for line in file:
        if line.startswith(" wire") or "(" in line and not line.startswith("module"):
            break
        match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((direction, name, msb, lsb))
bits = {}
for direction, name, msb, lsb in ports:
    if msb is None:
        bits[name] = direction
    else:
        for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            bits[f"{name}[{index}]"] = direction
check(len(ports) > 0, f"netlist: {len(ports)} ports, {len(bits)} bits")

# MINIMAL TOP
declarations = [f"  {direction}{f' [{msb}:{lsb}]' if msb else ''} {name};" for direction, name, msb, lsb in ports]
connections = ",\n".join(f"    .{name}({name})" for _direction, name, _msb, _lsb in ports)
with open(os.path.join(args.out, "chip.v"), "w") as file:
    file.write(f"module chip ({', '.join(name for _direction, name, _msb, _lsb in ports)});\n")
    file.write("\n".join(declarations) + "\n\n")
    file.write(f"  {TOP} u_{TOP} (\n{connections});\nendmodule\n")

# TOP CONSTRAINTS
# The clocks, derates, ports and exceptions that name only ports carry over, and exceptions on the block's cells stay
# inside it. The derates must stay, because the model's delays (clock to output, clock tree) come without them while
# its setup and hold checks have them built in.
KEPT = ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "set_driving_cell",
        "set_load", "set_input_delay", "set_output_delay")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
budgets = {}                          # (mode, corner) -> {(port, side): (clock, value)}
periods = {}                          # (mode, corner) -> {clock: period}
uncertainty = {}                      # (mode, corner) -> {"setup": ns, "hold": ns}
derates = {}                          # (mode, corner) -> {(early or late, cell or net): factor}


def expand(pattern_list):
    names = []
    for pattern in pattern_list.split():
        expression = re.escape(pattern).replace(r"\*", ".*")
        names += [bit for bit in bits if re.fullmatch(expression, bit)]
    return names


for mode in MODES:
    for corner in CORNERS:
        key = mode, corner
        kept, dropped = [], []
        budgets[key], periods[key], uncertainty[key], derates[key] = {}, {}, {}, {}
        with open(os.path.join(args.handoff, sdc_name(mode, corner))) as file:
            for line in file.read().splitlines():
                if not line or line.startswith("#"):
                    continue
                command = line.split()[0]
                if command in KEPT or command in EXCEPTIONS and "get_cells" not in line and "get_pins" not in line:
                    kept.append(line)
                else:
                    dropped.append(command)
                match = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
                if match:
                    periods[key][match.group(1)] = float(match.group(2))
                match = re.match(r"set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$", line)
                if match:
                    derates[key][match.group(1), match.group(3)] = float(match.group(2))
                match = re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[all_clocks\]", line)
                if match:
                    uncertainty[key][match.group(1)] = float(match.group(2))
                match = re.match(r"set_(input|output)_delay -clock (\S+) -(max|min) ([-0-9.]+) \[get_ports (\{[^}]*\}|\S+)\]$", line)
                if match:
                    _kind, clock, side, value, pattern = match.groups()
                    for port in expand(pattern.strip("{}")):
                        budgets[key][port, side] = (clock, float(value))
        with open(os.path.join(args.out, f"chip_{mode}_{corner}.sdc"), "w") as file:
            file.write("\n".join(kept) + "\n")
        sides = {side: {derates[key].get((side, kind)) for kind in ("cell", "net")} for side in ("early", "late")}
        check(all(len(values) == 1 and None not in values for values in sides.values()),
              f"{mode} {corner}: one derate a side on cells and nets alike, {sides}")
        check(len(uncertainty[key]) == 2 and len(periods[key]) == 2 and budgets[key],
              f"{mode} {corner}: top constraints with {len(kept)} lines; left out: {', '.join(sorted(set(dropped)))}")

# MODEL CLOCK PINS
for mode in MODES:
    for corner in CORNERS:
        with open(os.path.join(args.handoff, f"{TOP}_{mode}_{corner}.lib")) as file:
            text = file.read()
        clocks = re.findall(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;', text)
        check(sorted(clocks) == ["clk", "ring_clk"], f"model {mode} {corner}: clock pins {clocks}")

# MEAN ARRIVALS FOLDED IN
arrivals = {}                         # (mode, corner, clock) -> ns
for mode in MODES:
    for corner in CORNERS:
        path = os.path.join(args.handoff, "work", f"arrival_{mode}_{corner}.txt")
        check(os.path.isfile(path), f"{path} exists")
        if os.path.isfile(path):
            with open(path) as file:
                for line in file:
                    clock, mean, _root = line.split()
                    arrivals[mode, corner, clock] = float(mean)
if failures:
    finish()


# Sign-off's own mean arrivals come from its extraction, which the hand-off's need not match.
report_path = os.path.join(args.signoff, "report.json")
check(os.path.isfile(report_path), f"sign-off: {report_path} exists")
if os.path.isfile(report_path):
    with open(report_path) as file:
        figures = json.load(file)["figures"]
    for (mode, corner, clock), mean in sorted(arrivals.items()):
        key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
        check(key in figures, f"sign-off figure {key} exists")
        if key in figures:
            check(abs(mean - figures[key]) <= 0.002, f"mean arrival {mode} {corner} {clock}: {mean:.4f} ns folded in, "
                  f"{figures[key]:.4f} ns at sign-off")


# SESSIONS
def session(name, script, env):
    out = os.path.join(args.out, f"{name}.txt")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    command = args.run.format(script=script)
    environment = dict(os.environ, HANDOFF_DIR=args.handoff, READBACK_DIR=os.path.abspath(args.out), READBACK_GRADE=args.grade,
                       READBACK_OUT=os.path.abspath(out), **env)
    try:
        with open(log, "w") as file:
            status = subprocess.run(command, shell=True, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "a time-out"
    check(status == 0 and os.path.isfile(out), f"{name}: the session ended with {status} ({log})")
    if status != 0 or not os.path.isfile(out):
        return []
    with open(out) as file:
        return [line.split() for line in file if line.strip()]


def port_slacks(lines):
    found = {}
    for fields in lines:
        if fields[0] == "port":
            _tag, port, direction, setup, hold = fields
            found[port] = (direction, float(setup), float(hold))
    return found


timing = {}                           # (view, mode, corner) -> {port: (direction, setup, hold)}
worst = {}
for step in ("chip", "block"):
    for mode in MODES:
        for corner in CORNERS:
            lines = session(f"{step}_{mode}_{corner}", "flow/handoff_readback.tcl",
                            {"READBACK_STEP": step, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner})
            timing[step, mode, corner] = port_slacks(lines)
            worst[step, mode, corner] = {fields[1]: fields[2] for fields in lines if fields[0] == "worst"}
            timed = sum(1 for direction, setup, hold in timing[step, mode, corner].values() if setup != float("inf"))
            note(f"{step} {mode} {corner}: {timed} ports timed, worst setup {worst[step, mode, corner].get('max')}, "
                 f"worst hold {worst[step, mode, corner].get('min')}")

router = session("router", "flow/handoff_router.tcl", {})
for fields in router:
    note("router: " + " ".join(fields))
    if fields[0] == "signals":
        check(fields[1] == fields[3] and fields[5] == "0", f"router: {fields[3]} of {fields[1]} nets routed, {fields[5]} violations")
    if fields[0] == "supply":
        check(int(fields[3]) > 0, f"router: {fields[1]} joined to TopMetal2 by {fields[3]} vias")

# GDS
layout = klayout.db.Layout()
layout.read(os.path.join(args.handoff, f"{TOP}.gds"))
tops = [cell.name for cell in layout.top_cells()]
check(tops == [TOP], f"GDS: top cells {tops}")
labels = {}
if tops == [TOP]:
    top = layout.top_cell()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(f"{info.layer}/{info.datatype}")
    box = top.dbbox()
    with open(os.path.join(args.handoff, f"{TOP}.lef")) as file:
        size = [float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", file.read()).groups()]
    check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - size[0]) < 1e-3 and abs(box.top - size[1]) < 1e-3,
          f"GDS: the top cell's extent is the LEF's SIZE {size[0]} by {size[1]}")
    note(f"GDS: {TOP} spans {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}, {len(labels)} distinct labels")
    layers = sorted({layer for found in labels.values() for layer in found})
    note(f"GDS: label layers {', '.join(layers)}")
    missing = [name for name in list(bits) + ["VDD", "VSS"] if name not in labels]
    check(not missing, f"GDS: a label for every port and supply; missing {missing[:8]}")
    with open(os.path.join(args.out, "gds_labels.txt"), "w") as file:
        for name in sorted(labels):
            file.write(f"{name} {' '.join(sorted(labels[name]))}\n")


# SIGN-OFF PORT FIGURES
def signoff_figures(mode, corner):
    path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
    check(os.path.isfile(path), f"sign-off: {path} exists")
    reference, found = {}, {}
    if not os.path.isfile(path):
        return reference, found
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                reference[fields[1]] = float(fields[3])
            elif fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
                side, value, end, start = fields[1], float(fields[4]), fields[5], fields[6]
                for port in (end, start):
                    if port in bits:
                        found[port, side] = min(value, found.get((port, side), value))
    return reference, found


# REFERENCE ARRIVALS
# The working constraints count each port delay from a reference register's clock arrival, as sign-off takes it: late
# on the setup side and early on the hold side. Sign-off's helper picks a register near the clock's mean arrival, so
# the arrival is read from the reports' port paths, where every path of one clock must show the same. Without a port
# path it is taken as the mean times the derate.
def derated_reference(mode, corner, reference):
    factor = {"max": derates[mode, corner]["late", "cell"], "min": derates[mode, corner]["early", "cell"]}
    effective = {(clock, side): mean * factor[side] for clock, mean in reference.items() for side in factor}
    for report, side in (("setup.rpt", "max"), ("hold.rpt", "min")):
        path = os.path.join(args.signoff, "timing", mode, corner, report)
        check(os.path.isfile(path), f"sign-off: {path} exists")
        if not os.path.isfile(path):
            continue
        group, edge, pin_time, seen_times = None, 0.0, None, {}
        with open(path) as file:
            for line in file:
                fields = line.split()
                if line.startswith("Path Group:"):
                    group = fields[2]
                elif re.search(r"clock \S+ \(rise edge\)$", line):
                    edge = float(fields[-5])
                elif re.search(r"/CLK \(\S+\)$", line):
                    pin_time = float(fields[-4]) - edge
                elif re.search(r"(input|output) external delay$", line) and (group, side) in effective and pin_time is not None:
                    seen_times.setdefault(group, set()).add(round(pin_time, 4))
                    pin_time = None
        for group, times in sorted(seen_times.items()):
            check(max(times) - min(times) < 0.002, f"sign-off {mode} {corner}: {group} {side} reference arrival "
                  f"{min(times):.4f} to {max(times):.4f} ns over its port paths in {report}")
            note(f"sign-off {mode} {corner}: {group} {side} reference arrival {min(times):.4f} ns, the mean times "
                 f"the derate is {effective[group, side]:.4f} ns")
            effective[group, side] = min(times)
    return effective


# ARCS
# Each port's share of the cycle, counted from the clock's edge at the clock port: setup and hold for an input,
# the latest and earliest clock to output for an output. offset is the port delay as the timer applied it.
def arc(direction, side, period, margin, offset, slack):
    if direction == "input":
        return period - margin - offset - slack if side == "max" else offset - margin - slack
    return period - margin - offset - slack if side == "max" else slack + margin - offset


ARC_NAMES = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "clock to output late",
             ("output", "min"): "clock to output early"}
rows = []
for mode in MODES:
    for corner in CORNERS:
        reference, signoff = signoff_figures(mode, corner)
        check(set(reference) == set(periods[mode, corner]), f"sign-off {mode} {corner}: reference arrivals {reference}")
        effective = derated_reference(mode, corner, reference)
        for (port, side), (clock, plain) in sorted(budgets[mode, corner].items()):
            direction = bits[port]
            period = periods[mode, corner][clock] if side == "max" else 0.0
            margin = uncertainty[mode, corner]["setup" if side == "max" else "hold"]
            folded = arrivals[mode, corner, clock]
            budget = plain - folded if direction == "input" else plain + folded
            shift = effective.get((clock, side), 0.0)
            signoff_offset = budget + shift if direction == "input" else budget - shift
            row = {"mode": mode, "corner": corner, "port": port, "arc": ARC_NAMES[direction, side], "clock": clock}
            for view in ("chip", "block"):
                direction_slacks = timing[view, mode, corner].get(port)
                slack = direction_slacks[1 if side == "max" else 2] if direction_slacks else float("inf")
                row[view] = arc(direction, side, period, margin, plain, slack) if slack != float("inf") else None
            slack = signoff.get((port, side))
            row["signoff"] = arc(direction, side, period, margin, signoff_offset, slack) if slack is not None else None
            rows.append(row)


def percent(value, against):
    if value is None or against is None:
        return None
    return 100.0 * (value - against) / abs(against) if against else float("inf")


# The larger of 5% and 20 ps
def apart(value, against):
    return abs(value - against) > max(LIMIT_PCT / 100.0 * abs(against), LIMIT_NS)


# REFERENCE BY ARC
# An output's arcs are its own paths in sign-off's reports. Sign-off lists each endpoint's worst path, so an input's
# figure there is only a bound where another startpoint shares the endpoint. Inputs are therefore set against the
# block's flat timing on sign-off's parasitics, and their sign-off figures are listed beside.
for row in rows:
    row["reference"] = row["signoff"] if row["arc"].startswith("clock to output") else row["block"]
    row["against"] = "sign-off" if row["arc"].startswith("clock to output") else "flat"

with open(os.path.join(args.out, "compare.csv"), "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["mode", "corner", "port", "arc", "model_ns", "flat_ns", "signoff_ns", "against", "apart",
                     "model_vs_signoff_pct", "model_vs_flat_pct"])
    for row in rows:
        writer.writerow([row["mode"], row["corner"], row["port"], row["arc"],
                         *(f"{row[view]:.4f}" if row[view] is not None else "" for view in ("chip", "block", "signoff")),
                         row["against"],
                         "" if row["chip"] is None or row["reference"] is None else int(apart(row["chip"], row["reference"])),
                         *(f"{value:.1f}" if value is not None else "" for value in
                           (percent(row["chip"], row["signoff"]), percent(row["chip"], row["block"])))])

# PORT GROUPS
# Per interface, arc and corner: the span of the model's arcs, and the port that lies furthest from its reference.
groups = {}
for row in rows:
    group = row["port"].split("_")[0] + "_"
    groups.setdefault((row["mode"], row["corner"], group, row["arc"]), []).append(row)
table = []
for (mode, corner, group, name), members in sorted(groups.items()):
    model = [row["chip"] for row in members if row["chip"] is not None]
    compared = [row for row in members if row["chip"] is not None and row["reference"] is not None]
    over = [row for row in compared if apart(row["chip"], row["reference"])]
    signoff_over = [row for row in members if row["chip"] is not None and row["signoff"] is not None
                    and apart(row["chip"], row["signoff"])]
    furthest = max(compared, key=lambda row: abs(row["chip"] - row["reference"]), default=None)
    table.append([mode, corner, group, name, len(members), len(compared), members[0]["against"],
                  f"{min(model):.3f}..{max(model):.3f}" if model else "untimed",
                  f"{furthest['port']} {furthest['chip']:.3f} {furthest['reference']:.3f}" if furthest else "-",
                  len(over), len(signoff_over)])
with open(os.path.join(args.out, "groups.txt"), "w") as file:
    file.write("mode corner group arc ports compared against model_span furthest(port model reference) apart "
               "apart_from_signoff\n")
    for line in table:
        file.write(" | ".join(str(value) for value in line) + "\n")

# VERDICT
compared = [row for row in rows if row["chip"] is not None and row["reference"] is not None]
over = [row for row in compared if apart(row["chip"], row["reference"])]
unmatched = [row for row in rows if row["chip"] is not None and row["reference"] is None]
signoff_over = [row for row in rows if row["chip"] is not None and row["signoff"] is not None
                and apart(row["chip"], row["signoff"])]
note(f"compare: {len(compared)} arcs, {sum(row['against'] == 'sign-off' for row in compared)} against sign-off and "
     f"{sum(row['against'] == 'flat' for row in compared)} against the flat timing")
for row in over:
    note(f"apart: {row['mode']} {row['corner']} {row['port']} {row['arc']}: model {row['chip']:.4f}, "
         f"{row['against']} {row['reference']:.4f} ns")
check(not over, f"compare: every arc within {LIMIT_PCT:.0f}% or {LIMIT_NS * 1000:.0f} ps of its reference "
      f"({len(over)} apart)")
check(not unmatched, f"compare: every timed arc has a reference ({len(unmatched)} without)")
note(f"compare: {len(signoff_over)} arcs apart from sign-off's listed figure, inputs included")
missing = [row for row in rows if row["chip"] is None]
note(f"compare: {len(missing)} arcs that the model leaves untimed")
finish()
