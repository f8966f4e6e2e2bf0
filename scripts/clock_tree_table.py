#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
GATE = re.compile(r"sg13g2_slgcp")
INVERTER = re.compile(r"sg13g2_(clk)?inv")
SRAM = re.compile(r"RM_IHPSG13_")
DIODE = re.compile(r"sg13g2_antenna")
REGISTER = re.compile(r"sg13g2_s?df")

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="final DEF, or a database that the router reads")
parser.add_argument("--spef", required=True, help="CORNER=PATH items separated by commas, slow and fast")
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True, help="command line with {script}")
parser.add_argument("--doc", help="document whose marked tables are replaced")
parser.add_argument("--name", help="name in the markers of the tables to replace")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def fail(text):
    print(f"clock tree table: {text}")
    sys.exit(1)


# INPUTS
spefs = dict(item.split("=", 1) for item in args.spef.split(","))
for corner in CORNERS:
    if corner not in spefs:
        fail(f"no SPEF given for the {corner} corner")
for path in [args.layout, args.sdc, *spefs.values()]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if bool(args.doc) != bool(args.name):
    fail("--doc and --name go together")

# SESSIONS
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_table.tcl")
os.makedirs(args.out, exist_ok=True)
reports = {}
for corner, (cell_corner, sram_corner) in CORNERS.items():
    report = os.path.join(args.out, f"{corner}.txt")
    log_path = os.path.join(args.out, f"{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, TREE_LAYOUT=os.path.abspath(args.layout), TREE_REPORT=os.path.abspath(report),
                       TREE_CELL_CORNER=cell_corner, TREE_SRAM_CORNER=sram_corner,
                       TREE_SDC=os.path.abspath(args.sdc), TREE_SPEF=os.path.abspath(spefs[corner]))
    command = args.run.replace("{script}", script)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the {corner} session ran over {args.timeout} s (log {log_path})")
    if status != 0:
        fail(f"the {corner} session exited {status} (log {log_path})")
    reports[corner] = report


# REPORTS
def read_report(path):
    data = {"cells": {}, "sinks": [], "arrivals": {}, "done": False}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and words[0] in ("layout", "parasitics"):
            continue
        if len(words) == 5 and words[0] == "cell":
            data["cells"][words[2]] = {"clock": words[1], "master": words[3], "parent": words[4]}
        elif len(words) == 5 and words[0] == "sink":
            data["sinks"].append({"clock": words[1], "pin": words[2], "master": words[3], "parent": words[4]})
        elif len(words) == 4 and words[0] == "arrival":
            data["arrivals"][words[1]] = (float(words[2]), float(words[3]))
        elif words == ["done"]:
            data["done"] = True
        else:
            fail(f"{path}:{number} is not read: '{line.strip()}'")
    if not data["done"]:
        fail(f"{path} is not complete")
    return data


results = {corner: read_report(path) for corner, path in reports.items()}
tree = results["slow"]
if (tree["cells"], tree["sinks"]) != (results["fast"]["cells"], results["fast"]["sinks"]):
    fail("the two sessions read different trees")
cells = tree["cells"]
sinks = tree["sinks"]

# TREE
# Each cell is placed by its path to the port: below a gate if a clock gate lies on it, else in the SRAM clocks if
# every pin it reaches is an SRAM clock pin. Levels count the buffers and inverters from the port, or from the
# nearest gate above.
for sink in sinks:
    master = sink["master"]
    if SRAM.match(master):
        sink["kind"] = "sram"
    elif DIODE.match(master):
        sink["kind"] = "diode"
    elif REGISTER.match(master) and sink["pin"].endswith("/CLK"):
        sink["kind"] = "register"
    else:
        fail(f"{sink['pin']} ({master}) on the {sink['clock']} tree is neither a register, an SRAM nor a diode")


def path_up(parent):
    gate = None
    levels = 0
    while parent != "port":
        if GATE.match(cells[parent]["master"]):
            if gate is None:
                gate = parent
        elif gate is None:
            levels += 1
        parent = cells[parent]["parent"]
    return gate, levels


for name, cell in cells.items():
    cell["gate"], cell["levels"] = path_up(cell["parent"])
    cell["reaches"] = set()
for sink in sinks:
    sink["gate"], sink["levels"] = path_up(sink["parent"])
    parent = sink["parent"]
    while parent != "port" and sink["kind"] != "diode":
        cells[parent]["reaches"].add(sink["kind"])
        parent = cells[parent]["parent"]
for name, cell in cells.items():
    if GATE.match(cell["master"]):
        parent = cell["parent"]
        while parent != "port":
            cells[parent]["reaches"].add("gate")
            parent = cells[parent]["parent"]


def part(cell):
    if cell["clock"] != "clk":
        return cell["clock"]
    if cell["gate"] is not None:
        return "clk, below gates"
    if cell["reaches"] == {"sram"}:
        return "SRAM clocks"
    return "clk, above gates"


def span(values):
    return f"{min(values)} to {max(values)}" if min(values) != max(values) else f"{min(values)}"


def count(number):
    return f"{number:,}"


buffers = {}
gates = []
for name, cell in cells.items():
    if GATE.match(cell["master"]):
        gates.append(cell)
        continue
    buffers.setdefault(part(cell), []).append(cell)

registers = [sink for sink in sinks if sink["kind"] == "register"]
sram_pins = [sink for sink in sinks if sink["kind"] == "sram"]
diodes = [sink for sink in sinks if sink["kind"] == "diode"]
ungated = [sink for sink in registers if sink["clock"] == "clk" and sink["gate"] is None]
gated = [sink for sink in registers if sink["gate"] is not None]
ring = [sink for sink in registers if sink["clock"] == "ring_clk"]
gate_levels = [path_up(cell["parent"])[1] for cell in gates]
gated_from_port = [sink["levels"] + path_up(cells[sink["gate"]]["parent"])[1] for sink in gated]
srams = {sink["pin"].rsplit("/", 1)[0] for sink in sram_pins}

rows = [
    ("clk, above gates", f"{count(len(ungated))} registers and the {len(gates)} gates",
     f"{span([sink['levels'] for sink in ungated])}, {span(gate_levels)}"),
    ("clk, below gates", f"{count(len(gated))} registers", span([sink["levels"] for sink in gated])),
    ("SRAM clocks", f"{len(sram_pins)} clock pins of {len(srams)} SRAMs", span([sink["levels"] for sink in sram_pins])),
    ("ring_clk", f"{count(len(ring))} registers", span([sink["levels"] for sink in ring])),
]


def kinds(group):
    tally = {}
    for cell in group:
        kind = cell["master"].removeprefix("sg13g2_")
        tally[kind] = tally.get(kind, 0) + 1
    return ", ".join(f"{kind} {count(number)}" for kind, number in sorted(tally.items(), key=lambda item: (-item[1],
                                                                                                           item[0])))


def table(header, lines, wrap):
    lines = [list(line) for line in lines]
    wrapped = []
    for line in lines:
        columns = [wrap_text(text, wrap[index]) for index, text in enumerate(line)]
        height = max(len(column) for column in columns)
        wrapped.append([column + [""] * (height - len(column)) for column in columns])
    widths = [max([len(header[index])] + [len(text) for line in wrapped for text in line[index]])
              for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    for columns in wrapped:
        for row in range(len(columns[0])):
            text.append(" ".join(columns[index][row].ljust(widths[index]) for index in range(len(header))).rstrip())
    text.append(rule)
    return text


def wrap_text(text, width):
    lines = [""]
    for word in text.split(" "):
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


structure = table(["part", "sinks", "cells", "cells by kind", "levels"],
                  [(name, sinks_text, count(len(buffers.get(name, []))), kinds(buffers.get(name, [])), levels)
                   for name, sinks_text, levels in rows],
                  [18, 22, 7, 40, 14])

# INSERTION DELAY
# Late arrivals, with the derate of the func constraints, at the registers' clock pins, and the spread between the
# earliest and the latest of them
timing_rows = []
for name, group in [("clk, every register", ungated + gated), ("clk, ungated", ungated), ("clk, gated", gated),
                    ("ring_clk", ring), ("SRAM clock pins", sram_pins)]:
    line = [name, count(len(group))]
    for corner in CORNERS:
        arrivals = [results[corner]["arrivals"][sink["pin"]][0] for sink in group]
        line.append(f"{min(arrivals):.3f} to {max(arrivals):.3f}")
        line.append(f"{statistics.fmean(arrivals):.3f}")
        line.append(f"{max(arrivals) - min(arrivals):.3f}")
    timing_rows.append(line)
delays = table(["sinks", "pins", "slow (ns)", "mean", "spread", "fast (ns)", "mean", "spread"], timing_rows,
               [20, 6, 14, 6, 6, 14, 6, 6])

summary = [f"clock gates {len(gates)}", f"antenna diodes on clock nets {len(diodes)}",
           f"tree cells without the gates {count(sum(len(group) for group in buffers.values()))}"]
units = {}
for cell_name in (name for name, cell in cells.items() if GATE.match(cell["master"])):
    unit = cell_name.split(".")[0]
    units[unit] = units.get(unit, 0) + 1
summary.append("gates by unit " + ", ".join(f"{unit} {number}" for unit, number in sorted(units.items())))
inverted = [name for name, cell in cells.items() if INVERTER.match(cell["master"])]
summary.append(f"inverters in the trees {len(inverted)}")
summary.append(f"levels from the port to a gated register {span(gated_from_port)}")

output = "\n".join(structure) + "\n\n" + "\n".join(delays) + "\n"
with open(os.path.join(args.out, "table.rst"), "w") as handle:
    handle.write(output)
print("\n".join(summary))
print()
print(output, end="")

# DOCUMENT
# The tables replace what stands between the two marker comments of the name.
if args.doc:
    begin = f".. clock tree tables {args.name} begin"
    end = f".. clock tree tables {args.name} end"
    text = open(args.doc).read()
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        fail(f"{args.doc} has no single pair of markers '{begin}' and '{end}'")
    head, rest = text.split(begin + "\n", 1)
    _, tail = rest.split(end, 1)
    with open(args.doc, "w") as handle:
        handle.write(f"{head}{begin}\n\n{output}\n{end}{tail}")
    print(f"tables written into {args.doc} between the markers of {args.name}")
