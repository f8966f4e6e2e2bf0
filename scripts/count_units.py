#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# ROWS
# Cells that synthesis left unnamed are given to the unit of the registers they feed, or failing that to the unit of
# the registers that feed them. The register file's read-back logic feeds the ring node, so the two share a row. A
# cell between units that neither rule settles stays on a row of its own.
UNITS = {
    "u_intake": "intake",
    "u_filter": "filter",
    "u_gather": "gather",
    "u_ring": "ring node and registers",
    "u_regs": "ring node and registers",
}
TOP = re.compile(r"u_(row_ram\d|kernel_ram|band_ram\d|rst_sync)\.")
LAYOUT_ROWS = {
    "clock tree": re.compile(r"clkbuf_|u_\w+\.u_sram_clock_(buffer|feed|delay_\d+)$"),
    "reset trees": re.compile(r"(\w+_)?rst_sync_tree_(\d+_\d+|top)$"),
    "repair buffers": re.compile(r"(rebuffer|fanout|load_slew|hold|slew_buffer_)\d+$"),
    "port buffers": re.compile(r"(input|output)\d+$|(scan_en|test_mode)_buffer(\d*|_\d+_\d+)$|scan_out_buffer_\d+$"),
    "scan outputs": re.compile(r"scan_out_gate_\d+$"),
}
ANONYMOUS = re.compile(r"_\d+_$")
ORDER = [*dict.fromkeys(UNITS.values()), "between units", "top level", "clock tree", "reset trees", "repair buffers", "port buffers",
         "scan outputs", "spare cells", "tie cells", "antenna diodes"]
LEFT_OUT = ["fill", "tap"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()


def fail(text):
    print(f"error: {text}", file=sys.stderr)
    sys.exit(1)


# PIN DIRECTIONS
outputs = collections.defaultdict(set)
masters = set()
for path in args.lef:
    text = open(path).read()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
        masters.add(macro.group(1))
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(2), re.M | re.S):
            if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                outputs[macro.group(1)].add(pin.group(1))

# COMPONENTS
text = open(args.layout).read()
try:
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
except ValueError:
    fail(f"{args.layout} has no COMPONENTS or NETS section")
master_of = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
declared = int(re.match(r"\nCOMPONENTS (\d+)", components).group(1))
if len(master_of) != declared:
    fail(f"{len(master_of)} components read, {declared} declared")
unknown = sorted({master for master in master_of.values() if master not in masters})
if unknown:
    fail(f"no LEF for {', '.join(unknown[:5])}")

row_of = {}
pending = []
for name, master in master_of.items():
    plain = name.replace("\\", "")
    prefix = plain.split(".")[0]
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        row_of[name] = "fill"
    elif "tap" in master:
        row_of[name] = "tap"
    elif master.startswith("sg13g2_antenna"):
        row_of[name] = "antenna diodes"
    elif plain.startswith("spare_"):
        row_of[name] = "spare cells"
    elif master.startswith("sg13g2_tie"):
        row_of[name] = "tie cells"
    elif prefix in UNITS and "." in plain:
        row_of[name] = UNITS[prefix]
    elif any(pattern.match(plain) for pattern in LAYOUT_ROWS.values()):
        row_of[name] = next(row for row, pattern in LAYOUT_ROWS.items() if pattern.match(plain))
    elif TOP.match(plain):
        row_of[name] = "top level"
    elif ANONYMOUS.match(plain):
        pending.append(name)
    else:
        fail(f"no row for {name} ({master})")

# CONNECTIONS
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for statement in re.split(r";\s*\n", nets):
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    net = re.search(r"^\s*- (\S+)", head, re.M)
    if net is None:
        continue
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if inst == "PIN":
            continue
        if inst not in master_of:
            fail(f"net {net.group(1)} names {inst}, which is not a component")
        side = drivers if pin in outputs[master_of[inst]] else loads
        side[net.group(1)].append(inst)
fanout = collections.defaultdict(set)
fanin = collections.defaultdict(set)
for net, sources in drivers.items():
    for source in sources:
        for sink in loads.get(net, []):
            fanout[source].add(sink)
            fanin[sink].add(source)

# ATTRIBUTION
# Repair and port buffers are passed through, so a buffered net still leads to its unit.
passing = set(pending) | {name for name, row in row_of.items() if row in ("repair buffers", "port buffers")}


def labels(edges):
    found = {}
    for start in passing:
        if start in found:
            continue
        stack = [(start, iter(edges[start]))]
        active = {start}
        collected = {start: set()}
        while stack:
            node, rest = stack[-1]
            step = next(rest, None)
            if step is None:
                stack.pop()
                active.discard(node)
                found[node] = frozenset(collected.pop(node))
                if stack:
                    collected[stack[-1][0]] |= found[node]
                continue
            if step in passing:
                if step in active:
                    fail(f"a loop of unnamed logic runs through {step}")
                if step in found:
                    collected[node] |= found[step]
                else:
                    stack.append((step, iter(edges[step])))
                    active.add(step)
                    collected[step] = set()
            elif row_of.get(step) in UNITS.values():
                collected[node].add(row_of[step])
    return found


forward = labels(fanout)
backward = labels(fanin)
settled = collections.Counter()
for name in pending:
    ahead = forward[name]
    behind = backward[name]
    if len(ahead) == 1:
        row_of[name] = next(iter(ahead))
        settled["by the registers fed"] += 1
    elif len(ahead & behind) == 1:
        row_of[name] = next(iter(ahead & behind))
        settled["by the registers feeding them, among those fed"] += 1
    elif not ahead and len(behind) == 1:
        row_of[name] = next(iter(behind))
        settled["by the registers feeding them"] += 1
    else:
        row_of[name] = "between units"
        settled["not settled"] += 1

# TABLE
counts = collections.Counter(row_of.values())
unnamed = set(pending)
named = collections.Counter(row for name, row in row_of.items() if name not in unnamed)
width = max(len(row) for row in ORDER + LEFT_OUT + ["total"])
print(f"{'row':{width}} {'cells':>8} {'named':>8} {'unnamed':>8}")
for row in ORDER:
    print(f"{row:{width}} {counts[row]:8d} {named[row]:8d} {counts[row] - named[row]:8d}")
print(f"{'total':{width}} {sum(counts[row] for row in ORDER):8d}")
for row in LEFT_OUT:
    print(f"{row:{width}} {counts[row]:8d}   (not in the total)")
print(f"\n{len(pending)} unnamed cells of synthesis, given to a unit:")
for way, number in settled.most_common():
    print(f"  {way}: {number}")
