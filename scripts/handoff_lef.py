#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("out")
args = parser.parse_args()

with open(args.abstract) as file:
    lines = file.read().splitlines()

# OBSTRUCTIONS
# The abstract closes TopMetal1 over the whole block, on top of the supply pins. The block has nothing on that
# layer but its supply straps, which are pins, so the obstruction is dropped to leave the straps open to the chip.
kept = []
inside_obstruction = False
skipping = False
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        inside_obstruction = True
    elif inside_obstruction and stripped == "END":
        inside_obstruction = False
        skipping = False
    elif inside_obstruction and stripped.startswith("LAYER "):
        skipping = stripped.split()[1] == SUPPLY_LAYER
    if not skipping:
        kept.append(line)

# CHECKS
problems = []
text = "\n".join(kept) + "\n"
macros = re.findall(r"^MACRO (\S+)", text, re.M)
if len(macros) != 1:
    problems.append(f"{len(macros)} macros in the abstract")
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
if not size:
    problems.append("no SIZE")
if CHIP_LAYER in text:
    problems.append(f"{CHIP_LAYER} appears in the abstract")

pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    use = re.search(r"USE (\w+)", body)
    layers = set(re.findall(r"^\s+LAYER (\S+) ;", body, re.M))
    pins[name] = (use.group(1) if use else "", layers)
for name, use in SUPPLIES.items():
    if name not in pins:
        problems.append(f"no pin {name}")
    elif pins[name] != (use, {SUPPLY_LAYER}):
        problems.append(f"pin {name} is {pins[name][0]} on {sorted(pins[name][1])}, not {use} on {SUPPLY_LAYER} alone")
for name, (use, layers) in pins.items():
    if name in SUPPLIES:
        continue
    if use != "SIGNAL" and use != "CLOCK":
        problems.append(f"pin {name} has use {use or 'none'}")
    if not layers or not layers <= set(SIGNAL_LAYERS):
        problems.append(f"pin {name} lies on {sorted(layers)}")

obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
blocked = {}
for layer, rects in re.findall(r"^\s+LAYER (\S+) ;\n((?:\s+RECT .*\n)*)", obstruction.group(1) if obstruction else "", re.M):
    blocked[layer] = [tuple(float(value) for value in rect.split()) for rect in re.findall(r"RECT (.*) ;", rects)]
if sorted(blocked) != SIGNAL_LAYERS:
    problems.append(f"obstructions on {sorted(blocked)}, not on {SIGNAL_LAYERS}")
whole = (0.0, 0.0, float(size.group(1)), float(size.group(2))) if size else None
for layer, rects in blocked.items():
    if whole not in rects:
        problems.append(f"the {layer} obstruction does not cover the whole block")

for problem in problems:
    print(f"FAIL  {problem}")
if problems:
    print(f"LEF FAIL: {len(problems)} problems in {args.abstract}")
    sys.exit(1)

with open(args.out, "w") as file:
    file.write(text)
signals = len(pins) - len(SUPPLIES)
print(f"LEF PASS: {macros[0]}, {signals} signal pins, VDD and VSS on {SUPPLY_LAYER}, obstructions on {', '.join(blocked)}")
