#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
parser.add_argument("--spef", required=True, help="sign-off's typical SPEF of the same layout")
parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
parser.add_argument("--horizontal", default="Metal1,Metal3,Metal5")
parser.add_argument("--least-length", type=float, default=20.0, help="um of wire below which a net is left out")
parser.add_argument("--out", help="Tcl file of the fitted values")
args = parser.parse_args()
layers = args.layers.split(",")
horizontal = args.horizontal.split(",")


def plain(name):
    return name.replace("\\", "")


# DRAWN WIRE BY LAYER
# Paths of each routed net, from the DEF. Patches (RECT) and vias add no length.
drawn = {}
clocks = set()
with open(args.layout) as layout:
    scale = None
    inside = False
    net = None
    for line in layout:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "NETS":
            inside = True
        elif words[:2] == ["END", "NETS"]:
            break
        if not inside:
            continue
        if words[0] == "-":
            net = plain(words[1])
            drawn[net] = dict.fromkeys(layers, 0.0)
        if net is not None and "+ USE CLOCK" in line:
            clocks.add(net)
        match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)(.*)", line)
        if net is None or not match:
            continue
        layer, rest = match.groups()
        if "RECT" in rest or layer not in layers:
            continue
        x, y = None, None
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            nx = x if px == "*" else float(px)
            ny = y if py == "*" else float(py)
            if x is not None:
                drawn[net][layer] += (abs(nx - x) + abs(ny - y)) / scale
            x, y = nx, ny

# CAPACITANCE BY NET
capacitance = {}
names = {}
with open(args.spef) as spef:
    mapping = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            mapping = True
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            mapping = False
        if line.startswith("*D_NET"):
            words = line.split()
            capacitance[plain(names.get(words[1], words[1]))] = float(words[2])
        elif mapping and line.startswith("*") and len(line.split()) == 2:
            key, name = line.split()
            names[key] = name
if not capacitance:
    sys.exit(f"{args.spef}: no nets")


# FIT
# Each net's capacitance from sign-off against its drawn length on each layer, by least squares, so that long nets
# weigh most. Pins' landing shapes and vias fall to the layers.
def fit(lengths, label):
    nets = [net for net in lengths if net in capacitance and sum(lengths[net].values()) >= args.least_length]
    matrix = numpy.array([[lengths[net][layer] for layer in layers] for net in nets])
    target = numpy.array([capacitance[net] for net in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    error = numpy.abs(matrix @ solution - target) / target
    print(f"{label}: {len(nets)} nets of {args.least_length:g} um or more, net error median "
          f"{numpy.median(error):.1%}, 90th percentile {numpy.percentile(error, 90):.1%}, total "
          f"{(matrix @ solution).sum() / target.sum() - 1:+.2%}")
    for index, layer in enumerate(layers):
        print(f"  {layer:8} {matrix[:, index].sum():10.0f} um {solution[index] * 1000:8.4f} fF/um")
    if any(value <= 0 for value in solution):
        sys.exit(f"{label}: a layer came out without capacitance")
    return {layer: solution[index] * 1000 for index, layer in enumerate(layers)}


# Estimates before routing take one value a direction, the layers weighted by the length that each kind of net has on
# them.
by_layer = fit(drawn, "drawn wire")
kinds = {}
for kind, members in (("signal", [net for net in drawn if net not in clocks]), ("clock", sorted(clocks))):
    for direction in ("horizontal", "vertical"):
        chosen = [layer for layer in layers if (layer in horizontal) == (direction == "horizontal")]
        share = {layer: sum(drawn[net][layer] for net in members) for layer in chosen}
        total = sum(share.values())
        kinds[(kind, direction)] = sum(share[layer] * by_layer[layer] for layer in chosen) / total
        print(f"{kind:6} {direction:10} " + ", ".join(f"{layer} {share[layer] / total:.0%}" for layer in chosen)
              + f": {kinds[(kind, direction)]:.4f} fF/um")

if args.out:
    with open(args.out, "w") as out:
        out.write("set wire_capacitance {" + " ".join(f"{layer} {by_layer[layer]:.4f}" for layer in layers) + "}\n")
        for kind in ("signal", "clock"):
            out.write(f"set {kind}_capacitance {{horizontal {kinds[(kind, 'horizontal')]:.4f} "
                      f"vertical {kinds[(kind, 'vertical')]:.4f}}}\n")
