#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source", help="GDS to copy")
parser.add_argument("out", help="GDS to write")
parser.add_argument("--top", default="gudgeon")
parser.add_argument("--move", metavar="INSTANCE", help="instance to move to the right by one site")
parser.add_argument("--site", type=float, default=0.48, help="width of the kit's core site, um")
parser.add_argument("--add", metavar="LAYER/DATATYPE", help="layer that gets one more shape in the top cell")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.source}")

# MOVED INSTANCE
if args.move:
    found = [instance for instance in top.each_inst() if instance.property(1) == args.move]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {args.move} in {args.source}")
    step = db.DCplxTrans(db.DVector(args.site, 0))
    found[0].transform(step)
    print(f"moved {args.move} ({found[0].cell.name}) by {args.site} um to {found[0].dcplx_trans}")

# ADDED SHAPE
# A minimum-width strip at the middle of the block
if args.add:
    layer, datatype = (int(value) for value in args.add.split("/"))
    center = top.bbox().center()
    width = int(round(0.2 / layout.dbu))
    length = int(round(2.0 / layout.dbu))
    box = db.Box(center.x, center.y, center.x + width, center.y + length)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    print(f"added {box.to_dtype(layout.dbu)} on {layer}/{datatype}")

layout.write(args.out)
print(f"wrote {args.out}")
