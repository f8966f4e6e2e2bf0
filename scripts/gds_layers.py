#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS of the base layout")
parser.add_argument("eco", help="GDS of the ECO")
parser.add_argument("--top", default="gudgeon")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                                     "klayout", "tech", "sg13g2.lyp"),
                    help="the kit's layer properties, which name the layers")
parser.add_argument("--out", help="file for the layer table")
args = parser.parse_args()

# Only the layers of these families may change in a metal-only ECO, every datatype of them (drawing, pin, text, fill).
ECO_FAMILIES = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
# The kit's SRAM layouts draw 235/4 in two cells, a boundary layer that the kit's layer properties leave unnamed.
EXTRA_NAMES = {(235, 4): "Layer235.boundary"}
LISTED = 12

start = time.time()
failures = []
lines = []


def check(ok, text):
    lines.append(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def finish(rows=()):
    text = ""
    if rows:
        text += f"{'layer':<24} {'gds':>7} {'kind':<6} {'base shapes':>12} {'ECO shapes':>12}  {'change':<26} {'XOR um2':>10}\n"
        for row in rows:
            text += f"{row[0]:<24} {row[1]:>7} {row[2]:<6} {row[3]:>12} {row[4]:>12}  {row[5]:<26} {row[6]:>10}\n"
        text += "\n"
    text += "\n".join(lines) + "\n"
    changed = [row[0] for row in rows if row[5] != "same"]
    text += (f"{len(rows)} layers, {len(changed)} changed ({', '.join(changed) or 'none'}), {len(failures)} failures, "
             f"{time.time() - start:.0f} s\n")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


# LAYER NAMES
names = dict(EXTRA_NAMES)
try:
    for entry in ElementTree.parse(args.layers).getroot().iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name")
except (OSError, ElementTree.ParseError) as error:
    check(False, f"layer properties {args.layers} read: {error}")
    finish()

# LAYOUTS
layouts = {}
for side, path in (("base", args.base), ("ECO", args.eco)):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check(False, f"{side} GDS {path} read: {str(error).splitlines()[0]}")
        continue
    tops = sorted(cell.name for cell in layout.top_cells())
    check(tops == [args.top], f"{side} GDS {os.path.basename(path)}: top cell {args.top}"
          + ("" if tops == [args.top] else f", found {', '.join(tops[:5]) or 'none'}"))
    if layout.cell(args.top) is not None:
        layouts[side] = layout
if failures:
    finish()
base, eco = layouts["base"], layouts["ECO"]
check(abs(base.dbu - eco.dbu) < 1e-12, f"database unit {base.dbu} um in the base, {eco.dbu} um in the ECO")
if failures:
    finish()
dbu = base.dbu


def instance_key(layout, array):
    transformation = array.cplx_trans if array.is_complex() else array.trans
    key = (layout.cell(array.cell_index).name, str(transformation))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


# HIERARCHY
# Placements of every cell in the flattened top, and the top's own instances by cell.
hierarchy = {}
for side, layout in layouts.items():
    top = layout.cell(args.top)
    placements = collections.Counter({top.cell_index(): 1})
    direct = collections.Counter()
    for instance in top.each_inst():
        direct[instance.cell_index] += instance.cell_inst.size()
    placements.update(direct)
    for index in layout.each_cell_top_down():
        if index == top.cell_index() or not placements[index]:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.cell_inst.size()
    layer_of = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    shapes = collections.Counter()
    for index, count in placements.items():
        cell = layout.cell(index)
        for layer, number in layer_of.items():
            size = cell.shapes(layer).size()
            if size:
                shapes[number] += size * count
    hierarchy[side] = {"top": top, "placements": placements, "direct": direct, "layer_of": layer_of, "shapes": shapes}

numbers = sorted(set(hierarchy["base"]["shapes"]) | set(hierarchy["ECO"]["shapes"]))
unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in names]
check(not unnamed, f"every layer with shapes is named by the kit's layer properties ({len(numbers)} layers)"
      + (f", not so: {', '.join(unnamed)}" if unnamed else ""))


def layer_name(number):
    return names.get(number, f"{number[0]}/{number[1]}")


def frozen(number):
    return layer_name(number).split(".")[0] not in ECO_FAMILIES


# COMPARISON
# The layouts are compared cell by cell under the same names: each cell's own shapes layer by layer and its instances
# (cell and transformation), duplicates included. Boxes and paths are taken as the polygons they draw, and
# properties (instance and net names) are left out because no mask carries them.
difference = db.LayoutDiff()
current = {"cell": None, "layer": None}
own_differences = collections.defaultdict(set)      # cell: layers or "instances"
only = {"base": set(), "ECO": set()}
top_shapes = {"base": collections.defaultdict(collections.Counter), "ECO": collections.defaultdict(collections.Counter)}
top_instances = {"base": collections.Counter(), "ECO": collections.Counter()}


def on_begin_cell(cell_a, cell_b):
    current["cell"] = cell_a.name if cell_a is not None else cell_b.name


def on_begin_layer(info, index_a, index_b):
    current["layer"] = (info.layer, info.datatype)


def shape_event(side, convert):
    def handler(shape, *_):
        if current["cell"] == args.top:
            top_shapes[side][current["layer"]][convert(shape)] += 1
        else:
            own_differences[current["cell"]].add(current["layer"])
    return handler


def instance_event(side, layout):
    def handler(array, *_):
        if current["cell"] == args.top:
            top_instances[side][instance_key(layout, array)] += 1
        else:
            own_differences[current["cell"]].add("instances")
    return handler


def text_string(text):
    return f"text {text.to_s()} size {text.size}"


for side, suffix in (("base", "a_only"), ("ECO", "b_only")):
    getattr(difference, f"on_polygon_in_{suffix}")(shape_event(side, lambda polygon: polygon.to_s()))
    getattr(difference, f"on_box_in_{suffix}")(shape_event(side, lambda box: db.Polygon(box).to_s()))
    getattr(difference, f"on_path_in_{suffix}")(shape_event(side, lambda path: path.polygon().to_s()))
    getattr(difference, f"on_text_in_{suffix}")(shape_event(side, text_string))
    getattr(difference, f"on_edge_in_{suffix}")(shape_event(side, lambda edge: "edge " + edge.to_s()))
    getattr(difference, f"on_edge_pair_in_{suffix}")(shape_event(side, lambda pair: "edge pair " + pair.to_s()))
    getattr(difference, f"on_instance_in_{suffix}")(instance_event(side, layouts[side]))
    getattr(difference, f"on_cell_in_{suffix}")(lambda cell, side=side: only[side].add(cell.name))
difference.on_begin_cell(on_begin_cell)
difference.on_begin_layer(on_begin_layer)
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.BoxesAsPolygons
         | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
difference.compare(base, eco, flags)
compared = time.time() - start

# CHILD CELLS
# The router's vias are cells that the top alone places, named as the DEF reader names them. The kit's SRAM layouts
# hold via cells of the same kind of name, which belong to the SRAMs and must stay alike.
nested = {layout.cell(child).name for side, layout in layouts.items() for index in hierarchy[side]["placements"]
          if index != hierarchy[side]["top"].cell_index() for child in layout.cell(index).each_child_cell()}


def is_wiring(name):
    return name.startswith("VIA_") and name not in nested


# A cell is unlike its namesake when its own shapes or instances differ, when the other layout lacks it, or when a
# cell below it is unlike. Via cells may change; every other cell below the top must be alike.
unlike = {}
for side, layout in layouts.items():
    marks = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if cell.name in own_differences or cell.name in only[side] \
                or any(layout.cell(child).name in marks for child in cell.each_child_cell()):
            marks.add(cell.name)
    unlike[side] = marks
cells_below = {name for side, layout in layouts.items() for index in hierarchy[side]["placements"]
               if index != hierarchy[side]["top"].cell_index() for name in [layout.cell(index).name]}
differing_cells = sorted(name for name in own_differences if name in cells_below and not is_wiring(name))
for name in differing_cells[:LISTED]:
    layers = sorted(layer_name(item) if item != "instances" else "instances" for item in own_differences[name])
    check(False, f"cell {name}: its own content differs ({', '.join(layers)})")
check(not differing_cells, f"{len([name for name in cells_below if not is_wiring(name)])} cells below the top "
      f"alike in content" + (f", {len(differing_cells)} not" if differing_cells else ""))

# CELL INSTANCES
# The instances that LayoutDiff found in one layout only, and every instance of a via cell that is unlike its
# namesake, are taken apart below. Every other instance of the top stands in both layouts with the same cell,
# transformation and content, so its shapes are alike in the flattened layouts.
loose = {}
for side, layout in layouts.items():
    top = hierarchy[side]["top"]
    wanted = collections.Counter(top_instances[side])
    loose[side] = []
    interesting = {name for name, *_ in wanted} | unlike[side]
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in interesting:
            continue
        key = instance_key(layout, instance.cell_inst)
        if wanted[key]:
            wanted[key] -= 1
        elif name not in unlike[side] or not is_wiring(name):
            continue
        loose[side].append(instance)
    missing = sum(wanted.values())
    check(not missing, f"{sum(top_instances[side].values())} instances of the top found in the {side} alone, each found "
          f"again by cell and transformation" + (f" ({missing} not)" if missing else ""))

cell_instances = {side: sum(count for index, count in hierarchy[side]["direct"].items()
                             if not is_wiring(layouts[side].cell(index).name)) for side in layouts}

# Cell instances are paired by their instance names as well, so that two cells of one master that trade places
# count as moved although the masks stay alike.
found = {side: collections.defaultdict(list) for side in layouts}
for side, layout in layouts.items():
    wiring = {index for index in hierarchy[side]["direct"] if is_wiring(layout.cell(index).name)}
    for instance in hierarchy[side]["top"].each_inst():
        if instance.cell_index not in wiring:
            name = instance.property(1) or f"<unnamed {instance.cell.name}>"
            found[side][name].append((instance_key(layout, instance.cell_inst), side, instance))


def describe(transformation):
    orientation = transformation.s_trans().to_s().split()[0]
    return f"({transformation.disp.x:.3f}, {transformation.disp.y:.3f}) {orientation}"


changes = []
for name in sorted(set(found["base"]) | set(found["ECO"])):
    before, after = found["base"].get(name, []), found["ECO"].get(name, [])
    common = collections.Counter(key for key, *_ in before) & collections.Counter(key for key, *_ in after)
    if sum(common.values()) == len(before) == len(after):
        continue
    if len(before) == 1 and len(after) == 1:
        old, new = before[0][2], after[0][2]
        was, now = old.dcplx_trans, new.dcplx_trans
        if old.cell.name != new.cell.name:
            what = f"changed master to {new.cell.name} at {describe(now)}"
        elif was.angle != now.angle or was.is_mirror() != now.is_mirror():
            what = f"turned or flipped from {describe(was)} to {describe(now)}"
        else:
            what = (f"moved by ({now.disp.x - was.disp.x:.3f}, {now.disp.y - was.disp.y:.3f}) um from {describe(was)} "
                    f"to {describe(now)}")
        changes.append((name, old.cell.name, what, [before[0][1:], after[0][1:]]))
        continue
    for entries, verb in ((before, "removed from"), (after, "added at")):
        left = collections.Counter(common)
        for key, side, instance in entries:
            if left[key]:
                left[key] -= 1
            else:
                changes.append((name, instance.cell.name, f"{verb} {describe(instance.dcplx_trans)}", [(side, instance)]))

# LAYERS
# Per layer, the shapes that the comparison found in the top cell of one layout alone, and the flattened shapes of
# the instances taken apart, are set against each other; shapes found on both sides cancel. Together with the
# instances and cells found alike, this accounts for every shape of the flattened layouts.
contents = {}


def content(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in contents:
        layers = {}
        for index in layout.layer_indexes():
            if cell.bbox(index).empty():
                continue
            iterator = db.RecursiveShapeIterator(layout, cell, index)
            iterator.shape_flags = db.Shapes.SRegions
            polygons = list(db.Region(iterator).each())
            iterator = db.RecursiveShapeIterator(layout, cell, index)
            iterator.shape_flags = db.Shapes.STexts
            texts = list(db.Texts(iterator).each())
            if polygons or texts:
                info = layout.get_info(index)
                layers[(info.layer, info.datatype)] = (polygons, texts)
        contents[key] = layers
    return contents[key]


spread = {side: collections.defaultdict(collections.Counter) for side in layouts}
for side, layout in layouts.items():
    for number, counter in top_shapes[side].items():
        spread[side][number].update(counter)
    for instance in loose[side]:
        layers = content(layout, instance.cell)
        for transformation in instance.cell_inst.each_cplx_trans():
            for number, (polygons, texts) in layers.items():
                counter = spread[side][number]
                for polygon in polygons:
                    counter[polygon.transformed(transformation).to_s()] += 1
                for text in texts:
                    counter[text_string(text.transformed(transformation))] += 1


def polygons_of(counter):
    region = db.Region()
    for text, count in counter.items():
        if not text.startswith(("text ", "edge ")):
            region.insert(db.Polygon.from_s(text))
    return region


rows = []
changed_frozen = []
for number in numbers:
    before = spread["base"][number] - spread["ECO"][number]
    after = spread["ECO"][number] - spread["base"][number]
    in_cells = any(number in own_differences[name] for name in differing_cells)
    change, area = "same", ""
    if before or after or in_cells:
        change = f"changed (-{sum(before.values())} +{sum(after.values())})"
        if in_cells:
            change = "changed in a cell"
            area = "-"
        else:
            # The flattened layers agree outside the XOR of the loose shapes, so the masks' XOR lies in it.
            window = (polygons_of(before) ^ polygons_of(after)).merged()
            masks = []
            for layout in (base, eco):
                index = layout.find_layer(*number)
                region = db.Region()
                if index is not None and not window.is_empty():
                    iterator = db.RecursiveShapeIterator(layout, layout.cell(args.top), index, window, True)
                    iterator.shape_flags = db.Shapes.SRegions
                    region = db.Region(iterator) & window
                masks.append(region)
            texts_only = all(text.startswith("text ") for text in list(before) + list(after))
            area = "-" if texts_only else f"{(masks[0] ^ masks[1]).area() * dbu * dbu:.3f}"
        if frozen(number):
            changed_frozen.append(number)
    rows.append((layer_name(number), f"{number[0]}/{number[1]}", "base" if frozen(number) else "metal",
                 hierarchy["base"]["shapes"][number], hierarchy["ECO"]["shapes"][number], change, area))

for number in changed_frozen:
    row = next(row for row in rows if row[1] == f"{number[0]}/{number[1]}")
    label = row[0] if row[0] == row[1] else f"{row[0]} ({row[1]})"
    check(False, f"base layer {label} differs: {row[5]}, XOR {row[6] or '-'} um2")
frozen_count = len([number for number in numbers if frozen(number)])
check(not changed_frozen, f"{frozen_count} base layers (below Metal1, TopVia1 and above) identical in the flattened layouts"
      + (f", {len(changed_frozen)} not" if changed_frozen else ""))

for name, master, what, instances in changes[:LISTED]:
    layers = sorted({layer_name(number) for side, instance in instances
                     for number in content(layouts[side], instance.cell) if number in changed_frozen})
    check(False, f"instance {name} ({master}) {what}; base layers that differ: {', '.join(layers) or 'none'}")
check(not changes, f"cell instances of the top: {cell_instances['base']} in the base, {cell_instances['ECO']} in the ECO, "
      + ("every one with the same cell, place and orientation" if not changes else f"{len(changes)} not alike"))
lines.append(f"      compared in {compared:.0f} s; {len(loose['base'])} instances of the base and "
             f"{len(loose['ECO'])} of the ECO taken apart")
finish(rows)
