#!/usr/bin/env python3
"""Works out a functional ECO: which registers of a patched netlist are new or changed, and the cells that carry
their fan-in cones into a routed database whose netlist was synthesized from the unpatched RTL."""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--changed", required=True, help="patterns of the registers whose logic the patch changes")
parser.add_argument("--database", required=True, help="netlist written from the routed database")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP")
parser.add_argument("--prefix", default="eco", help="name prefix of the cells and nets that the patch adds")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"eco_patch: {text}", file=sys.stderr)
    sys.exit(1)


# CELL PINS
outputs = {}
for path in args.lef:
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs.setdefault(macro, set())
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
            outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        if master not in outputs:
            fail(f"{path}: no LEF for cell {master} of {name}")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.strip()
        instances[name.strip()] = (master, connections)
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def is_register(master):
    return re.match(r"sg13g2_s?dfrbp", master) is not None


def is_leaf(master):
    return is_register(master) or master.startswith("RM_IHPSG13") or "lgcp" in master


def drivers_of(instances):
    driven = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                driven[net] = (name, pin)
    return driven


new = read_netlist(args.new)
database = read_netlist(args.database)
new_driven = drivers_of(new)
twins = dict(item.split("=") for item in args.scan_twin)

# REGISTERS
# New registers are those that the database lacks. Changed ones are named by the ECO, from the RTL's difference:
# a cone whose function differs only at a few addresses can't be told by comparing netlists, and the equivalence
# proof of the final netlist against the patched RTL finds any that the list misses.
new_registers = sorted(name for name, (master, _) in new.items() if is_register(master) and name not in database)
patterns = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
changed = []
for pattern in patterns:
    matched = [name for name, (master, _) in new.items() if is_register(master) and name.lstrip("\\") == pattern]
    if not matched:
        fail(f"changed register pattern {pattern} matches nothing")
    for name in matched:
        if name not in database:
            fail(f"changed register {name} is not in the database")
    changed.extend(matched)
changed = sorted(set(changed))
removed = sorted(name for name, (master, _) in database.items() if is_register(master) and name not in new)
if removed:
    fail(f"registers removed by the patch are not handled: {removed[:5]}")

# NETS ALREADY IN THE DATABASE
# A cone ends at registers, clock gates, macros and ports, which carry the same names in both netlists. Such a
# signal is taken from the database's net at the same pin, or at a pin of another unchanged register that it feeds
# in both (a clock or reset leaf, say), which the stage picks by distance once the new cells are placed.
database_nets = {}
for name, (master, connections) in database.items():
    for pin, net in connections.items():
        database_nets.setdefault(net, []).append((name, pin))

loads = {}
for name, (master, connections) in new.items():
    for pin, net in connections.items():
        if pin not in outputs[master]:
            loads.setdefault(net, []).append((name, pin))

changed_set = set(changed)


def plain(name):
    """A netlist name as the database keeps it: unescaped, with every bracket but a port's bit index escaped."""
    name = name.strip()
    if not name.startswith("\\"):
        return name
    return name[1:].replace("[", "\\[").replace("]", "\\]")


def in_database(net):
    """The database's root net for a patched net, and pins of registers that sit on the same signal."""
    taps = []
    tap_pins = []
    for name, pin in loads.get(net, []):
        master = new[name][0]
        if name in database and is_register(master) and name not in changed_set and pin in ("CLK", "RESET_B"):
            if database[name][1].get(pin):
                taps.append(f"{plain(name)}/{pin}")
                tap_pins.append((name, pin))
    port = False
    if net in new_driven:
        name, pin = new_driven[net]
        if name in new_registers:
            return None
        if not is_leaf(new[name][0]):
            # A clock or reset that reaches unchanged registers through logic (the reset bypass mux, say) is
            # taken from their pins rather than built again.
            if not taps:
                return None
            first, first_pin = tap_pins[0]
            return {"root": plain(database[first][1][first_pin]), "port": False, "taps": taps}
        if name not in database:
            fail(f"{net} is driven by {name}, which the database lacks")
        root = database[name][1].get(pin)
        if root is None:
            fail(f"{name}/{pin} is unconnected in the database")
    else:
        if net not in database_nets:
            fail(f"{net} has no driver in the patched netlist and is not a port of the database")
        root = net
        port = True
    return {"root": plain(root), "port": port, "taps": taps}


# CONES
cells = {}
nets = {}
boundary = {}


def reference(net):
    if net in boundary or net in nets:
        return
    found = in_database(net)
    if found is not None:
        boundary[net] = found
        return
    if net in new_driven:
        name, pin = new_driven[net]
        if name in new_registers:
            nets[net] = f"{args.prefix}_{plain(name)}_{pin}"
            return
        master, connections = new[name]
        nets[net] = f"{args.prefix}_net{len(nets)}"
        cells[name] = f"{args.prefix}_cell{len(cells)}"
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[master]:
                reference(input_net)
        return
    fail(f"{net} has no driver in the patched netlist and is not in the database")


sys.setrecursionlimit(100000)
for name in new_registers:
    master, connections = new[name]
    for pin, net in connections.items():
        if pin not in outputs[master]:
            reference(net)
    for pin, net in connections.items():
        if pin in outputs[master]:
            nets.setdefault(net, f"{args.prefix}_{plain(name)}_{pin}")
for name in changed:
    reference(new[name][1]["D"])


# Signals already in the database are listed once, and pins refer to them by index.
signals = []
signal_index = {}


def connect(net):
    if net in boundary:
        if net not in signal_index:
            signal_index[net] = len(signals)
            signals.append(boundary[net])
        return {"old": signal_index[net]}
    return {"new": plain(nets[net])}


patch = {"cells": [], "registers": [], "changed": [], "dead": [], "signals": signals}
for name, new_name in cells.items():
    master, connections = new[name]
    patch["cells"].append({"name": new_name, "master": master, "from": name,
                           "pins": {pin: connect(net) for pin, net in connections.items()}})
for name in new_registers:
    master, connections = new[name]
    if master not in twins:
        fail(f"no scan twin for {master} of {name}")
    patch["registers"].append({"name": plain(name), "master": twins[master],
                               "pins": {pin: connect(net) for pin, net in connections.items()}})
for name in changed:
    patch["changed"].append({"name": plain(name), "pin": "D", "net": connect(new[name][1]["D"])})

# OLD CONES
# Cells of the database in the cones of the changed registers; the stage removes those that drive nothing once the
# registers take their new cones.
database_driven = drivers_of(database)
seen = set()
stack = [database[name][1]["D"] for name in changed]
while stack:
    net = stack.pop()
    if net not in database_driven:
        continue
    name, _ = database_driven[net]
    master, connections = database[name]
    if is_leaf(master) or name in seen:
        continue
    seen.add(name)
    stack.extend(n for p, n in connections.items() if p not in outputs[master])
patch["dead"] = sorted(plain(name) for name in seen)

# The stage reads the patch as a Tcl value: dictionaries and lists in braces, every name braced whole.
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if "{" in text or "}" in text or text.endswith("\\"):
        fail(f"name {text} can't be braced")
    return "{" + text + "}"


with open(args.out, "w") as handle:
    handle.write(tcl(patch) + "\n")
print(f"new registers {len(new_registers)}, changed registers {len(changed)}, cells copied {len(cells)}, "
      f"boundary nets {len(boundary)}, old cone cells {len(seen)}")
for name in changed:
    print(f"changed: {name}")
