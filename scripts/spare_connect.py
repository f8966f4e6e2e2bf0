#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="DEF to copy")
parser.add_argument("--spare", required=True, help="spare cell of one input and one output, such as a buffer")
parser.add_argument("--out", required=True, help="DEF to write")
args = parser.parse_args()

# The copy puts the spare into the function net whose driver is nearest to it: the spare's input moves from its tie
# net onto that net, and one load of the net moves onto a new net that the spare's output drives. The routing of the
# nets is left as it was, because the checks that read the copy take only the connections.

lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
directions = {}
for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", open(lef).read(), re.M | re.S):
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(2), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        if direction and "USE SIGNAL" in pin.group(2):
            directions.setdefault(macro.group(1), {})[pin.group(1)] = direction.group(1)

definition = open(args.layout).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
components = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (\S+) (\S+) \)",
                                     definition, re.M):
    components[name] = (master, float(x), float(y))
if args.spare not in components:
    sys.exit(f"no cell {args.spare} in {args.layout}")
master, spare_x, spare_y = components[args.spare]
inputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "INPUT"]
outputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]
if len(inputs) != 1 or len(outputs) != 1:
    sys.exit(f"{args.spare} ({master}) has {len(inputs)} inputs and {len(outputs)} outputs, not one of each")
spare_in, spare_out = f"( {args.spare} {inputs[0]} )", f"( {args.spare} {outputs[0]} )"


def is_function(name):
    master = components.get(name, ("",))[0]
    return master.startswith("sg13g2_") and not name.startswith("spare_") and not re.match(r"sg13g2_tie(lo|hi)", master)


# NETS
start = definition.index("\nNETS ")
end = definition.index("\nEND NETS")
section = definition[start:end]
tie_net = None
best = None
for statement in re.finditer(r"^\s*- (\S+) (.*?);", section, re.M | re.S):
    connections = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement.group(2), maxsplit=1)[0])
    if spare_in in statement.group(0):
        tie_net = statement
        continue
    if "+ USE CLOCK" in statement.group(2):
        continue
    drivers = [name for name, pin in connections if directions.get(components.get(name, ("",))[0], {}).get(pin) == "OUTPUT"]
    loads = [(name, pin) for name, pin in connections
             if is_function(name) and directions.get(components[name][0], {}).get(pin) == "INPUT"]
    if len(drivers) == 1 and is_function(drivers[0]) and loads:
        distance = math.hypot(components[drivers[0]][1] - spare_x, components[drivers[0]][2] - spare_y)
        if best is None or distance < best[0]:
            best = (distance, statement, drivers[0], loads[0])
if tie_net is None or best is None:
    sys.exit(f"no tie net or no function net for {args.spare} in {args.layout}")
distance, target, driver, (load, load_pin) = best

# EDIT
# The two statements are rewritten from the later one back, so that the earlier one's place holds.
edits = {
    tie_net.start(): (tie_net.end(), tie_net.group(0).replace(" " + spare_in, "", 1)),
    target.start(): (target.end(), target.group(0).replace(f" ( {load} {load_pin} )", "", 1)
                     .replace(f"- {target.group(1)} ", f"- {target.group(1)} {spare_in} ", 1)),
}
for position in sorted(edits, reverse=True):
    stop, text = edits[position]
    section = section[:position] + text + section[stop:]
new_net = f"{args.spare}_out"
section += f"\n    - {new_net} {spare_out} ( {load} {load_pin} ) + USE SIGNAL ;"
count = int(re.match(r"\nNETS (\d+) ;", section).group(1))
section = re.sub(r"^\nNETS \d+ ;", f"\nNETS {count + 1} ;", section)

with open(args.out, "w") as handle:
    handle.write(definition[:start] + section + definition[end:])
print(f"{args.spare}/{inputs[0]} moved from {tie_net.group(1)} to {target.group(1)}, driven by {driver} "
      f"{distance / scale:.1f} um away; {load}/{load_pin} moved onto {new_net}, driven by {args.spare}/{outputs[0]}")
