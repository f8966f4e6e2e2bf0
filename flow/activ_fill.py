import time

import pya

# KIT RULES
# SG13G2 Layout Rules, section 5.6 Activ:filler. Every value is in um.
WIDTH_MAX = 5.0                      # AFil.a
WIDTH_MIN = 1.0                      # AFil.a1
SPACE = 0.42                         # AFil.b
KEEP_OUT = {                         # layer: least space from Activ:filler
    (1, 0): 0.42,                    # AFil.c1 Activ
    (1, 20): 0.42,                   # Activ:mask, held like Activ
    (1, 22): 0.42,                   # AFil.b earlier filler
    (1, 23): 0.0,                    # Activ:nofill
    (5, 0): 1.1,                     # AFil.c GatPoly
    (6, 0): 1.1,                     # AFil.c Cont
    (31, 0): 1.0,                    # AFil.d NWell
    (32, 0): 1.0,                    # AFil.d nBuLay
    (26, 0): 1.0,                    # AFil.e TRANS
    (46, 21): 1.5,                   # AFil.i PWell:block
    # The kit's LVS deck reads Activ:filler as Activ, and filler under pSD would become a substrate tie there, so
    # the filler also keeps out of the implant and salicide layers, which no AFil rule asks.
    (14, 0): 0.0,                    # pSD
    (7, 21): 0.0,                    # nSD:block
    (28, 0): 0.0,                    # SalBlock
}
FILLER = (1, 22)
GRID = 0.005

# The rules name no distance to the die edge. The filler keeps the largest of the distances above, so that no shape
# the chip draws against the block's edge can come too close to it.
EDGE = max(KEEP_OUT.values())

# Tile sizes, largest first. Each pass fills what the passes before it left.
TILES = [WIDTH_MAX, 2.0, WIDTH_MIN]

start = time.time()
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


grid = units(GRID)
die = top.bbox()

# FREE AREA
# No filler lies over a cell or a macro. Vias are the only other instances in the top cell.
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
free = pya.Region(die.enlarged(-units(EDGE), -units(EDGE))) - cells
print("free area %.0f um2, %d cells and macros" % (free.area() * dbu * dbu, cells.count()))

# KEEP-OUTS
# Only the shapes near the free area are read, which spares flattening the whole block.
reach = free.sized(units(max(KEEP_OUT.values())) + grid)
blocked = pya.Region()
for (layer, datatype), space in KEEP_OUT.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, index, reach, True))
    blocked += shapes.sized(units(space), units(space), 4) if space else shapes
allowed = (free - blocked).merged()
print("allowed area %.0f um2" % (allowed.area() * dbu * dbu))


# TILING
def snap_in(box):
    left = -(-box.left // grid) * grid
    bottom = -(-box.bottom // grid) * grid
    right = box.right // grid * grid
    top_edge = box.top // grid * grid
    return pya.Box(left, bottom, right, top_edge)


def fill_pass(room, size):
    tile = units(size)
    pitch = tile + units(SPACE)
    least = units(WIDTH_MIN)

    # Candidates on one grid over the die, only where the room is
    candidates = pya.Region()
    for polygon in room.each():
        for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            box = part.bbox()
            for row in range(box.bottom // pitch, (box.top - 1) // pitch + 1):
                for column in range(box.left // pitch, (box.right - 1) // pitch + 1):
                    candidates.insert(pya.Box(column * pitch, row * pitch, column * pitch + tile, row * pitch + tile))
    candidates.merge()
    whole = candidates.inside(room)

    # A candidate that crosses the edge of the room keeps its largest rectangle inside, if that is wide enough.
    best = {}
    for polygon in (candidates.not_inside(room) & room).each():
        center = polygon.bbox().center()
        key = (center.x // pitch, center.y // pitch)
        for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if not part.is_box():
                continue
            box = snap_in(part.bbox())
            if box.width() >= least and box.height() >= least and (key not in best or box.area() > best[key].area()):
                best[key] = box
    for box in best.values():
        whole.insert(box)
    return whole


placed = pya.Region()
room = allowed
for size in TILES:
    new = fill_pass(room, size)
    placed += new
    room = room - new.sized(units(SPACE), units(SPACE), 4)
    print("tiles of %.1f um: %d, %.0f um2" % (size, new.count(), new.area() * dbu * dbu))

# OUTPUT
filler = layout.layer(*FILLER)
top.shapes(filler).insert(placed)
print("Activ filler %.0f um2 in %d shapes, %.1f s" % (placed.area() * dbu * dbu, placed.count(), time.time() - start))
layout.write(out)
print("wrote %s, %.1f s" % (out, time.time() - start))
