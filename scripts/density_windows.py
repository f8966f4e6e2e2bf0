#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="gudgeon")
parser.add_argument("--window", type=float, default=800.0, help="window side, um")
parser.add_argument("--step", type=float, default=400.0, help="window step, um")
args = parser.parse_args()

# LAYERS
# Drawn and filler datatypes of the layers that the block fills, as the kit's density deck joins them.
LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")
box = top.bbox()
dbu = layout.dbu
window = int(round(args.window / dbu))
step = int(round(args.step / dbu))


# Windows of the kit's grid from the lower left corner, with one more at the upper and right edges where the
# steps do not reach them.
def starts(low, high):
    values = list(range(low, max(low, high - window) + 1, step))
    if values[-1] + window < high:
        values.append(high - window)
    return values


windows = [db.Box(x, y, min(x + window, box.right), min(y + window, box.top))
           for x in starts(box.left, box.right) for y in starts(box.bottom, box.top)]

print(f"{'layer':<8} {'global':>8} {'window min':>11} {'window max':>11}  ({len(windows)} windows of "
      f"{args.window:.0f} um, step {args.step:.0f} um)")
for name, number in LAYERS:
    region = db.Region()
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    total = 100.0 * region.area() / box.area()
    ratios = [100.0 * (region & db.Region(w)).area() / w.area() for w in windows]
    print(f"{name:<8} {total:7.2f}% {min(ratios):10.2f}% {max(ratios):10.2f}%", flush=True)
