#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", action="append", required=True, help="sign-off folder; the first one sets the detail tables")
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the runs' layout")
parser.add_argument("--cts", required=True, help="clock tree stage script, for the builder's options")
parser.add_argument("--probe", help="log of make power-probe, for the SRAM and lane tables")
parser.add_argument("--top", type=int, default=40, help="rows of the register and net tables")
parser.add_argument("--registers", help="tab-separated table of every register by RTL name, written as well")
parser.add_argument("--out", required=True)
args = parser.parse_args()

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_ns"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_PINS = {"SCD", "SCE"}
REPAIR_PREFIXES = ["rebuffer", "hold", "fanout", "load_slew", "input", "output", "slew_buffer"]
FLOW_PREFIXES = ["rst_sync_tree", "node_rst_sync_tree", "scan_en_buffer", "test_mode_buffer", "scan_out_buffer",
                 "scan_out_gate"]
UNITS = ["u_intake with u_math", "u_filter", "u_gather", "u_ring with u_regs", "SRAMs", "top level and other"]
GROUPS = ["clock tree buffers", "clock gates", "registers", "combinational logic", "repair buffers",
          "reset and scan buffers", "SRAMs", "spares", "ties", "others"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")


def is_register(master):
    return master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def mw(watts):
    return watts * 1e3 + 0.0


# SIGN-OFF FOLDERS
# A run is read whole before the layout, so that a bad folder stops the script early.
runs = []
for folder in args.run:
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"{folder}/report.json: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{folder}/report.json has no figure {', '.join(missing)}")

    power = {}
    try:
        lines = (folder / "power" / "instances.tsv").read_text().splitlines()
    except OSError as error:
        fail(f"{folder}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{folder}/power/instances.tsv: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{folder}/power/instances.tsv line {number}: {line[:80]!r}")
        if len(fields) != 6:
            fail(f"{folder}/power/instances.tsv line {number}: {len(fields)} fields")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    listed = mw(sum(entry[4] for entry in power.values()))
    if abs(listed - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail(f"{folder}/power/instances.tsv adds up to {listed:.3f} mW against power_mw {figures['power_mw']:.3f}")

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        text = (folder / "activity" / "activity.tcl").read_text()
    except OSError as error:
        fail(f"{folder}: {error}")
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail(f"{folder}/activity/activity.tcl has no toggles of clk")
    runs.append({"folder": folder, "name": report.get("name", folder.name), "figures": figures, "power": power,
                 "activity": activity, "inputs": report.get("inputs", {})})

# LAYOUT
# The layout must be the one that the runs' reports list among their inputs.
try:
    digest = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
except OSError as error:
    fail(str(error))
for run in runs:
    listed = [name for name, value in run["inputs"].items() if name.endswith(".def") and value == digest]
    if not listed:
        fail(f"{args.layout} is not among the layouts that {run['folder']}/report.json lists")
    run["layout"] = listed[0]

masters = {}
pins = {}                       # instance -> {pin: net}
ports = {}                      # port -> direction
drivers = {}                    # net -> (instance, pin), instance PIN for a port
loads = defaultdict(list)       # net -> [(instance, pin)]
length = defaultdict(float)     # net -> routed length in um
scale = None
section = None
net = None
header = None
segment = re.compile(r"(?:ROUTED|NEW) \S+(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")
connection = re.compile(r"\( (\S+) (\S+) \)")


def close_net(name, text):
    for instance, pin in connection.findall(text):
        if instance == "PIN":
            if ports.get(pin) == "INPUT":
                drivers[name] = ("PIN", pin)
            else:
                loads[name].append(("PIN", pin))
            continue
        instance = unescape(instance)
        pin = unescape(pin)
        pins.setdefault(instance, {})[pin] = name
        if is_output(pin):
            drivers[name] = (instance, pin)
        else:
            loads[name].append((instance, pin))


try:
    handle = open(args.layout)
except OSError as error:
    fail(str(error))
with handle:
    for line in handle:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END "):
            if net is not None and header is not None:
                close_net(net, header)
            section = None
            net = None
            continue
        stripped = line.strip()
        if section == "components":
            if stripped.startswith("- "):
                fields = stripped.split()
                masters[unescape(fields[1])] = fields[2]
        elif section == "pins":
            if stripped.startswith("- "):
                fields = stripped.split()
                if "DIRECTION" in fields:
                    ports[unescape(fields[1])] = fields[fields.index("DIRECTION") + 1]
        elif section == "nets":
            if stripped.startswith("- "):
                if header is not None:
                    close_net(net, header)
                net = unescape(stripped.split()[1])
                header = stripped[2 + len(stripped.split()[1]):]
                if "+" in header or header.endswith(";"):
                    close_net(net, header.split("+")[0])
                    header = None
            elif header is not None:
                if "+" in stripped or stripped.endswith(";"):
                    close_net(net, header + " " + stripped.split("+")[0])
                    header = None
                else:
                    header += " " + stripped
            if "RECT" not in stripped:
                for x1, y1, x2, y2 in segment.findall(stripped):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    length[net] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / scale
if not masters or not drivers or scale is None:
    fail(f"{args.layout}: no components, nets or units")

for run in runs:
    power = run["power"]
    absent = [name for name in masters if name not in power]
    extra = [name for name in power if name not in masters]
    if absent or extra:
        fail(f"{run['folder']}/power/instances.tsv and the layout differ: {len(absent)} cells of the layout missing "
             f"(first {absent[:1]}), {len(extra)} not in the layout (first {extra[:1]})")

# CLOCK TREE BUILDER OPTIONS
builder = {}
try:
    cts_text = Path(args.cts).read_text()
except OSError as error:
    fail(str(error))
command = re.search(r"^\s*clock_tree_synthesis(.*)$", cts_text, re.MULTILINE)
if command:
    options = command.group(1).split()
    for index, option in enumerate(options):
        if option.startswith("-") and index + 1 < len(options) and not options[index + 1].startswith("-"):
            builder[option[1:]] = options[index + 1]
for option in ("sink_clustering_size", "max_skew", "max_sink_slew"):
    if option not in builder:
        fail(f"{args.cts}: clock_tree_synthesis without -{option}")


# GROUPS
def group_of(name, master):
    if master.startswith("RM_"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if name.startswith("clkbuf") or name.endswith("_clock_feed") or name.endswith("_clock_buffer") \
            or "_clock_delay_" in name:
        return "clock tree buffers"
    if is_register(master):
        return "registers"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if any(re.match(prefix + r"(_?\d|$)", name) for prefix in REPAIR_PREFIXES):
        return "repair buffers"
    if any(name.startswith(prefix) for prefix in FLOW_PREFIXES):
        return "reset and scan buffers"
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_antenna") or master.startswith("sg13g2_decap"):
        return "others"
    return "combinational logic"


group = {name: group_of(name, master) for name, master in masters.items()}
repair_found = defaultdict(list)
for name in masters:
    if group[name] == "repair buffers":
        repair_found[re.match(r"[a-z_]+?(?=_?\d|$)", name).group(0)].append(name)


# UNITS
# Named cells go by their name. A cell without a name of the RTL takes the unit of the named cells that its output
# reaches first through other unnamed cells (scan pins left out); if those span units, the unit of the named cells that
# drive it, found the same way backwards; if those span units too, or reach only ports, it stays unassigned.
def named_unit(name):
    for prefix, unit in (("u_intake", "u_intake with u_math"), ("u_filter", "u_filter"), ("u_gather", "u_gather"),
                         ("u_ring", "u_ring with u_regs"), ("u_regs", "u_ring with u_regs"),
                         ("u_band_ram", "SRAMs"), ("u_kernel_ram", "SRAMs"), ("u_row_ram", "SRAMs"),
                         ("u_rst_sync", "top level and other"),
                         ("spare_intake", "u_intake with u_math"), ("spare_filter", "u_filter"),
                         ("spare_gather", "u_gather"), ("spare_regs", "u_ring with u_regs"),
                         ("spare_ring", "u_ring with u_regs")):
        if name.startswith(prefix):
            return unit
    return None


def spread(start_cells, step):
    found = {}
    for start in start_cells:
        if start in found:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in found:
                continue
            neighbours = step(cell)
            if not expanded:
                stack.append((cell, True))
                for other in neighbours:
                    if other[0] == "cell" and other[1] not in found:
                        stack.append((other[1], False))
                continue
            units = set()
            for kind, value in neighbours:
                if kind == "unit":
                    units.add(value)
                elif kind == "cell":
                    units |= found.get(value, set())
            found[cell] = frozenset(units)
    return found


def forward(cell):
    result = []
    for pin, name in pins.get(cell, {}).items():
        if drivers.get(name) != (cell, pin):
            continue
        for load, load_pin in loads.get(name, []):
            if load == "PIN" or load_pin in SCAN_PINS:
                continue
            unit = named_unit(load)
            result.append(("unit", unit) if unit else ("cell", load))
    return result


def backward(cell):
    result = []
    for pin, name in pins.get(cell, {}).items():
        if pin in SCAN_PINS or drivers.get(name) == (cell, pin):
            continue
        source = drivers.get(name)
        if source is None or source[0] == "PIN":
            continue
        unit = named_unit(source[0])
        result.append(("unit", unit) if unit else ("cell", source[0]))
    return result


unnamed = [name for name in masters if named_unit(name) is None]
reached = spread(unnamed, forward)
sources = spread(unnamed, backward)
unit = {}
assigned_by = defaultdict(int)
for name in masters:
    own = named_unit(name)
    if own:
        unit[name] = own
        assigned_by["name"] += 1
    elif len(reached.get(name, ())) == 1:
        unit[name] = next(iter(reached[name]))
        assigned_by["output cone"] += 1
    elif len(sources.get(name, ())) == 1:
        unit[name] = next(iter(sources[name]))
        assigned_by["drivers"] += 1
    else:
        unit[name] = "top level and other"
        assigned_by["unassigned"] += 1

# CLOCK TREES
# Every clock pin is reached from its port through buffers and gates. A gate restarts the count of levels below it.
trees = {}
for port in ("clk", "ring_clk"):
    port_net = next((name for name, driver in drivers.items() if driver == ("PIN", port)), None)
    if port_net is None:
        fail(f"{args.layout}: no net on port {port}")
    trees[port] = port_net

clock_info = {}                 # buffer -> (port, level from the port, gate above or None, level below the gate)
gate_info = {}                  # gate -> (port, level above)
sink_clock = {}                 # register or SRAM -> (port, gate, level from the port, level below the gate)
leaf_sinks = defaultdict(int)   # buffer -> registers on its output
other_loads = defaultdict(int)
for port, port_net in trees.items():
    front = [(port_net, 0, None, 0)]
    while front:
        following = []
        for name, level, gate, below in front:
            for load, pin in loads.get(name, []):
                master = masters.get(load, "")
                if load == "PIN":
                    other_loads["port " + pin] += 1
                elif is_buffer(master) and pin == "A":
                    clock_info[load] = (port, level + 1, gate, below + 1 if gate else 0)
                    output = pins[load].get("X") or pins[load].get("Y")
                    following.append((output, level + 1, gate, below + 1 if gate else 0))
                elif master.startswith("sg13g2_slgcp") and pin == "CLK":
                    gate_info[load] = (port, level)
                    following.append((pins[load]["GCLK"], level, load, 0))
                elif (is_register(master) and pin == "CLK") or (master.startswith("RM_") and pin.endswith("_CLK")):
                    sink_clock[load] = (port, gate, level, below)
                    driver = drivers.get(name)
                    if driver and driver[0] != "PIN" and is_buffer(masters[driver[0]]) and is_register(master):
                        leaf_sinks[driver[0]] += 1
                else:
                    other_loads[f"{master.replace('sg13g2_', '')} {pin}"] += 1
        front = following
registers = [name for name, master in masters.items() if is_register(master)]
unclocked = [name for name in registers if name not in sink_clock]

# ACTIVITY OF PINS
first = runs[0]


def toggles(run, instance, pin):
    entry = run["activity"].get(f"{instance}.{pin}")
    return entry[0] if entry else None


def clock_rate(run):
    return run["activity"]["clk"][0]


def share(run, instance, pin, rate=None):
    value = toggles(run, instance, pin)
    return None if value is None else value / (rate or clock_rate(run))


# OUTPUT
lines = []


def table(head, rows, title=None):
    if title:
        lines.extend([title, "~" * len(title), ""])
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(head[column])), *(len(row[column]) for row in text)) if text else len(str(head[column]))
              for column in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip())
    lines.append(rule)
    for row in text:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def grade(run):
    return f"{run['figures']['period_ns']:g} ns"


def f3(value):
    return f"{value:.3f}".replace("-0.000", "0.000")


def pct(value):
    return "" if value is None else f"{100 * value:.1f}%"


lines.append(f".. Generated by scripts/power_breakdown.py from {', '.join(run['name'] for run in runs)}; do not edit.")
lines.append("")

# INPUTS
rows = []
for run in runs:
    f = run["figures"]
    cycles = f["workload_ns"] / f["period_ns"]
    rows.append([run["name"], grade(run), f3(f["power_mw"]), f3(f["internal_power_mw"]), f3(f["switching_power_mw"]),
                 f3(f["leakage_power_mw"]), f3(f["clock_power_mw"]), f3(f["sequential_power_mw"]),
                 f3(f["combinational_power_mw"]), f3(f["macro_power_mw"]), f"{cycles:,.0f}"])
table(["run", "period", "total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro",
       "cycles"], rows, "Sign-off's figures (mW)")

# (a) GROUPS
rows = []
totals = [[0, 0.0, 0.0, 0.0] for _ in runs]
for name_of_group in GROUPS:
    members = [name for name in masters if group[name] == name_of_group]
    row = [name_of_group, f"{len(members):,}"]
    for index, run in enumerate(runs):
        internal = mw(sum(run["power"][name][1] for name in members))
        switching = mw(sum(run["power"][name][2] for name in members))
        total = mw(sum(run["power"][name][4] for name in members))
        totals[index][1:] = [totals[index][1] + internal, totals[index][2] + switching, totals[index][3] + total]
        row += [f3(internal), f3(switching), f3(total)]
    rows.append(row)
row = ["all", f"{len(masters):,}"]
for index in range(len(runs)):
    row += [f3(value) for value in totals[index][1:]]
rows.append(row)
head = ["group", "cells"]
for run in runs:
    head += [f"internal {grade(run)}", f"switching {grade(run)}", f"total {grade(run)}"]
table(head, rows, "Power by group (mW)")
lines.append(f"Repair buffers by prefix, with their power at {grade(first)}: " + ", ".join(
    f"{prefix} {len(members):,} ({f3(mw(sum(first['power'][name][4] for name in members)))} mW)"
    for prefix, members in sorted(repair_found.items(), key=lambda item: -len(item[1]))) + ".")
lines.append("")

# (b) UNITS
rows = []
for name_of_unit in UNITS:
    members = [name for name in masters if unit[name] == name_of_unit]
    by_name = sum(1 for name in members if named_unit(name))
    row = [name_of_unit, f"{by_name:,}", f"{len(members) - by_name:,}"]
    for run in runs:
        row += [f3(mw(sum(run["power"][name][4] for name in members))),
                f3(mw(sum(run["power"][name][4] for name in members if group[name] == "registers")))]
    rows.append(row)
head = ["unit", "named cells", "by connectivity"]
for run in runs:
    head += [f"total {grade(run)}", f"registers {grade(run)}"]
table(head, rows, "Power by unit (mW)")
physical = [name for name in masters if group[name] == "others"]
left = [name for name in masters if group[name] != "others" and named_unit(name) is None
        and len(reached.get(name, ())) != 1 and len(sources.get(name, ())) != 1]
left_groups = defaultdict(lambda: [0, 0.0])
for name in left:
    left_groups[group[name]][0] += 1
    left_groups[group[name]][1] += mw(first["power"][name][4])
lines.append(f"Of the {len(masters) - len(physical):,} cells other than fill and antenna diodes, "
             f"{assigned_by['name']:,} go by their name, "
             f"{sum(1 for name in masters if group[name] != 'others' and named_unit(name) is None and len(reached.get(name, ())) == 1):,} "
             f"by their output cone and "
             f"{sum(1 for name in masters if group[name] != 'others' and named_unit(name) is None and len(reached.get(name, ())) != 1 and len(sources.get(name, ())) == 1):,} "
             f"by their drivers. {len(left):,} stay unassigned in the last row, at {grade(first)}: " +
             ", ".join(f"{kind} {count:,} ({f3(value)} mW)" for kind, (count, value) in
                       sorted(left_groups.items(), key=lambda item: -item[1][1])) + ".")
lines.append("")

# (c) CLOCK GATES
def below_gate(gate):
    registers_below = [name for name, (port, above, level, below) in sink_clock.items() if above == gate]
    buffers_below = [name for name, (port, level, above, below) in clock_info.items() if above == gate]
    return registers_below, buffers_below


rows = []
gate_rows = {}
for gate in sorted(gate_info):
    port, above = gate_info[gate]
    registers_below, buffers_below = below_gate(gate)
    levels = sorted({sink_clock[name][3] for name in registers_below})
    row = [gate, str(above), f"{levels[0]} to {levels[-1]}" if len(levels) > 1 else (str(levels[0]) if levels else "-"),
           str(len(registers_below)), str(len(buffers_below))]
    for run in runs:
        clock_in = toggles(run, gate, "CLK")
        clock_out = toggles(run, gate, "GCLK")
        opening = clock_out / clock_in if clock_in else 0.0
        row += [pct(opening), f3(mw(sum(run["power"][name][4] for name in registers_below))),
                f3(mw(run["power"][gate][4] + sum(run["power"][name][4] for name in buffers_below)))]
        gate_rows.setdefault(gate, []).append(opening)
    rows.append(row)
head = ["gate", "levels above", "levels below", "registers", "buffers"]
for run in runs:
    head += [f"open {grade(run)}", f"registers mW {grade(run)}", f"gate and buffers mW {grade(run)}"]
table(head, rows, "Clock gates")

# (d) REGISTERS
clock_per_flop = []
leaf_per_sink = []
gate_closed = []
for run in runs:
    # A register bit that is clocked every cycle and hardly changes costs its clock pin alone.
    quiet = sorted(run["power"][name][4] for name in registers if not name.startswith("spare_")
                   and (share(run, name, "CLK") or 0.0) > 0.999
                   and (toggles(run, name, "Q") or 0.0) < 0.001 * clock_rate(run) / 2)
    if len(quiet) < 10:
        fail(f"{run['folder']}: only {len(quiet)} register bits clocked every cycle with a still value")
    clock_per_flop.append(quiet[len(quiet) // 2])
    run["quiet"] = len(quiet)
    leaves = [name for name in leaf_sinks if clock_info.get(name)]
    weighted = sum(leaf_sinks[name] * (share(run, name, "X") or 0.0) for name in leaves)
    leaf_per_sink.append(sum(run["power"][name][4] for name in leaves) / weighted if weighted else 0.0)
    closed = [run["power"][gate][4] for gate in gate_info if (share(run, gate, "GCLK") or 0.0) < 0.01]
    gate_closed.append(min(closed) if closed else 0.0)


def rtl_name(name):
    return re.sub(r"_reg$", "", re.sub(r"(\[\d+\])+$", "", name))


def merged(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_rows(key, run_index):
    run = runs[run_index]
    rate = clock_rate(run)
    cycles_per_second = rate / 2
    grouped = defaultdict(list)
    for name in registers:
        if name.startswith("spare_"):
            continue
        grouped[key(rtl_name(name))].append(name)
    result = []
    for name, bits in grouped.items():
        clock = [share(run, bit, "CLK") or 0.0 for bit in bits]
        change = [(toggles(run, bit, "Q") or 0.0) / cycles_per_second for bit in bits]
        clock_mean = sum(clock) / len(bits)
        gates = {sink_clock[bit][1] for bit in bits if bit in sink_clock}
        gated = all(gate is not None for gate in gates)
        # A gate per register that opens only when the value changes: the clock pins and leaf buffers of its bits run
        # at the largest share of a bit, which bounds from below the share of cycles in which any bit changes.
        opening = min(clock_mean, max(change))
        saving = len(bits) * (clock_mean - opening) * (clock_per_flop[run_index] + leaf_per_sink[run_index])
        if not gated:
            saving -= gate_closed[run_index]
        power = sum(run["power"][bit][4] for bit in bits)
        clocks = sorted("clk" if gate is None else key(".".join(gate.replace(".u_cell", "").split(".")[-2:]))
                        for gate in gates)
        result.append((power, name, len(bits), clock_mean, max(change), sum(change) / len(bits), max(saving, 0.0),
                       ", ".join(sorted(set(clocks)))[:40]))
    result.sort(key=lambda item: -item[0])
    return result


def register_table(key, title, limit):
    per_run = [register_rows(key, index) for index in range(len(runs))]
    others = {row[1]: row for row in per_run[1]} if len(runs) > 1 else {}
    rows = []
    for power, name, bits, clock, change_max, change_mean, saving, clocks in per_run[0][:limit]:
        row = [name, str(bits), clocks, f3(mw(power)), pct(clock), pct(change_max), pct(change_mean), f3(mw(saving))]
        if name in others:
            row += [f3(mw(others[name][0])), f3(mw(others[name][6]))]
        rows.append(row)
    head = ["register", "bits", "clock", f"mW {grade(runs[0])}", "clocked", "changes max", "changes mean",
            f"saving mW {grade(runs[0])}"]
    if len(runs) > 1:
        head += [f"mW {grade(runs[1])}", f"saving mW {grade(runs[1])}"]
    table(head, rows, title)


register_table(lambda name: name, "Registers by RTL name", args.top)
register_table(merged, "Registers by RTL name, generate indices merged", args.top)
lines.append("Estimates: " + "; ".join(
    f"at {grade(run)} a register bit clocked every cycle {mw(clock_per_flop[index]) * 1e3:.2f} uW (median of the "
    f"{run['quiet']:,} such bits that change in under 0.1% of cycles), leaf clock buffers {mw(leaf_per_sink[index]) * 1e3:.2f} uW a sink at full "
    f"share, a closed gate {mw(gate_closed[index]) * 1e3:.2f} uW" for index, run in enumerate(runs)) + ".")
lines.append("")

# (e) NETS
# An instance's switching power is that of the net on its output, so the nets are ranked by their drivers'.
net_power = []
for name, (instance, pin) in drivers.items():
    if instance == "PIN" or masters.get(instance, "").startswith("RM_"):
        continue
    net_power.append((first["power"][instance][2], name, instance, pin))
net_power.sort(reverse=True)
for title, chosen in (("Highest-power clock nets", lambda instance: instance in clock_info or instance in gate_info),
                      ("Highest-power signal nets", lambda instance: instance not in clock_info and instance not in gate_info)):
    rows = []
    for switching, name, instance, pin in [entry for entry in net_power if chosen(entry[2])][:args.top]:
        rate = toggles(first, instance, pin)
        rows.append([name, f"{instance} ({masters[instance].replace('sg13g2_', '')})", str(len(loads[name])),
                     f"{rate / (clock_rate(first) / 2):.3f}" if rate is not None else "",
                     f"{length[name]:,.0f}", f3(mw(switching))])
    table(["net", "driver", "loads", "toggles a cycle", "wire um", f"switching mW {grade(first)}"], rows, title)
clock_nets = sum(entry[0] for entry in net_power if entry[2] in clock_info or entry[2] in gate_info)
lines.append(f"Switching power of every net at {grade(first)}: {f3(mw(sum(entry[0] for entry in net_power)))} mW, of "
             f"which the clock nets {f3(mw(clock_nets))} mW. Wire lengths are those of the DEF's routing.")
lines.append("")

# (f) CLOCK TREE
rows = []
for port in trees:
    buffers = [name for name, info in clock_info.items() if info[0] == port]
    above = [name for name in buffers if clock_info[name][2] is None]
    below = [name for name in buffers if clock_info[name][2] is not None]
    for part, members, index in (("above gates", above, 1), ("below gates", below, 3)):
        by_level = defaultdict(lambda: defaultdict(int))
        for name in members:
            by_level[clock_info[name][index]][masters[name].replace("sg13g2_", "")] += 1
        for level in sorted(by_level):
            sizes = by_level[level]
            members_at = [name for name in members if clock_info[name][index] == level]
            rows.append([port, part, str(level), str(sum(sizes.values())),
                         ", ".join(f"{size} {count}" for size, count in sorted(sizes.items(), key=lambda item: -item[1])),
                         str(sum(1 for name in members_at if name in leaf_sinks)),
                         f3(mw(sum(first["power"][name][4] for name in members_at)))])
table(["clock", "part", "level", "buffers", "sizes", "leaves", f"mW {grade(first)}"], rows, "Clock tree by level")

rows = []
fill = defaultdict(int)
for name, count in leaf_sinks.items():
    fill[count] += 1
for count in sorted(fill):
    rows.append([str(count), str(fill[count]), str(count * fill[count])])
table(["registers a leaf", "leaves", "registers"], rows, "Leaf buffers by their registers")
domains = defaultdict(int)
for name, (port, gate, level, below) in sink_clock.items():
    if is_register(masters[name]):
        domains[(port, gate)] += 1
fewest = sum(-(-count // int(builder["sink_clustering_size"])) for count in domains.values())
lines.append(f"Leaves at most {builder['sink_clustering_size']} registers each: {len(leaf_sinks):,} leaves for "
             f"{sum(leaf_sinks.values()):,} registers; {fewest:,} would do if every clock domain (each gate's "
             f"registers, and the ungated registers of each clock) were packed full.")
lines.append("")
gated_levels = defaultdict(int)
for gate, (port, level) in gate_info.items():
    gated_levels[level] += 1
lines.append(f"Builder options of {Path(args.cts).name}: sink clustering size {builder['sink_clustering_size']}, "
             f"skew bound {builder['max_skew']} ns, sink slew {builder['max_sink_slew']} ns. Gates by levels above "
             f"them: " + ", ".join(f"{level}: {count}" for level, count in sorted(gated_levels.items())) +
             f". Registers without a clock path from a port: {len(unclocked)}. Other loads of the clock nets: " +
             (", ".join(f"{kind} {count}" for kind, count in sorted(other_loads.items())) or "none") + ".")
lines.append("")

# SRAM ENABLES
rows = []
for name in sorted(name for name, master in masters.items() if master.startswith("RM_")):
    for port in ("A", "B"):
        if f"{name}.{port}_CLK" not in first["activity"]:
            continue
        values = [first["activity"].get(f"{name}.{port}_{pin}", (0.0, 0.0))[1] for pin in ("MEN", "REN", "WEN")]
        rows.append([name.replace(".u_sram", ""), port] + [pct(value) for value in values] +
                    [f3(mw(run["power"][name][1])) for run in runs])
table(["SRAM", "port", "MEN high", "REN high", "WEN high"] + [f"internal mW {grade(run)}" for run in runs], rows,
      "SRAM enables in sign-off's activity")

# PROBE
if args.probe:
    probe = {}
    try:
        probe_lines = Path(args.probe).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for line in probe_lines:
        if not line.startswith("POWER PROBE "):
            continue
        fields = line.split()[2:]
        key = tuple(fields[:2]) if fields[0] in ("port", "row", "band", "lane") else (fields[0],)
        start = len(key)
        values = fields[start:] if fields[0] != "cycles" else ["cycles"] + fields[1:]
        try:
            probe[key] = {values[index]: int(values[index + 1]) for index in range(0, len(values), 2)}
        except (ValueError, IndexError):
            fail(f"{args.probe}: {line!r}")
    needed_keys = [("cycles",), ("kernel",)] + [("port", f"{name}.{port}") for name, port in
                   (("u_row_ram0", "A"), ("u_row_ram0", "B"), ("u_row_ram1", "A"), ("u_row_ram1", "B"),
                    ("u_kernel_ram", "A"), ("u_band_ram0", "A"), ("u_band_ram1", "A"), ("u_band_ram2", "A"),
                    ("u_band_ram3", "A"))] + [("row", f"u_row_ram{k}") for k in range(2)] + \
        [("band", f"u_band_ram{k}") for k in range(4)]
    absent = [" ".join(key) for key in needed_keys if key not in probe]
    if absent:
        fail(f"{args.probe} lacks the probe's counts of {', '.join(absent)}")
    cycles = probe[("cycles",)]["cycles"]
    if probe[("cycles",)].get("misaligned", 1) or probe[("kernel",)].get("mismatched", 1):
        fail(f"{args.probe}: the probe's pipeline stages do not line up with the design's")

    def per_cycle(value):
        return f"{value / cycles:.3f}"

    rows = []
    for name, port in (("u_row_ram0", "A"), ("u_row_ram1", "A"), ("u_row_ram0", "B"), ("u_row_ram1", "B"),
                       ("u_kernel_ram", "A"), ("u_band_ram0", "A"), ("u_band_ram1", "A"), ("u_band_ram2", "A"),
                       ("u_band_ram3", "A")):
        counts = probe[("port", f"{name}.{port}")]
        reads = counts["reads"]
        if name.startswith("u_row_ram") and port == "A":
            row = probe[("row", name)]
            used = row["used_reads"] + row["sweep_reads"]
            needed = row["needed_reads"] + row["sweep_reads"]
        elif name == "u_kernel_ram":
            used = reads
            needed = reads - probe[("kernel",)]["zero_reads"]
        elif name.startswith("u_band_ram"):
            used = reads
            needed = reads - probe[("band", name)]["next_unweighted"]
        else:
            used = needed = reads
        rows.append([name, port, per_cycle(counts["enables"]), per_cycle(reads), per_cycle(used), per_cycle(needed),
                     per_cycle(counts["writes"]), f"{counts['unchanged_writes']:,}", f"{counts['idle_enables']:,}"])
    table(["SRAM", "port", "enables", "reads", "used", "needed", "writes", "unchanged writes", "idle enables"], rows,
          f"SRAM accesses a cycle against the function's needs ({cycles:,} cycles)")

    rows = []
    for lane in range(8):
        counts = probe.get(("lane", str(lane)))
        if not counts:
            continue
        computing = counts["computing"]
        rows.append([str(lane), f"{computing:,}", pct(computing / cycles), pct(counts["tap_zero"] / computing),
                     pct(counts["sample_zero"] / computing), pct(counts["both_zero"] / computing)])
    overall = probe[("cycles",)]
    table(["lane", "computing cycles", "of all", "tap zero", "sample zero", "both zero"], rows,
          "Filter lanes' zero operands")
    lines.append(f"Cycles in which some lane computes: {overall['computing']:,}; with a nonzero tap in at least one "
                 f"lane: {overall['any_nonzero_tap']:,}. Kernel reads {probe[('kernel',)]['reads']:,}, of a zero "
                 f"tap {probe[('kernel',)]['zero_reads']:,}, for the fill after a load "
                 f"{probe[('kernel',)]['fill_reads']:,}.")
    lines.append("")

if args.registers:
    with open(args.registers, "w") as handle:
        handle.write("register\tbits\tgrade\tpower_w\tclocked\tchanges_max\tchanges_mean\tsaving_w\tclock\n")
        for index, run in enumerate(runs):
            for power, name, bits, clock, change_max, change_mean, saving, clocks in register_rows(lambda n: n, index):
                handle.write(f"{name}\t{bits}\t{grade(run)}\t{power:.6g}\t{clock:.5f}\t{change_max:.5f}\t"
                             f"{change_mean:.5f}\t{saving:.6g}\t{clocks}\n")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(lines))
print(f"power_breakdown: {len(masters):,} cells, {len(registers):,} registers, {len(gate_info)} gates, "
      f"{len(clock_info):,} clock buffers; wrote {args.out}")
