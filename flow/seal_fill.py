import argparse
import math
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Put the seal ring and density fill into the top cell of the chip GDS.")
parser.add_argument("input", help="the routed GDS (6_final.gds)")
parser.add_argument("output", help="the GDS to hand off (7_chip.gds)")
parser.add_argument("--seal", required=True, help="seal ring written by the kit's sealring.py for the die size")
parser.add_argument("--top", default="archerfish_chip")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

start = time.time()


def log(text):
    print(f"[{time.time() - start:6.1f} s] {text}", flush=True)


def um(value):
    return round(value / layout.dbu)


layout = db.Layout()
layout.read(args.input)
if not layout.has_cell(args.top):
    sys.exit(f"{args.input} has no cell {args.top}")
top = layout.cell(args.top)
boundary = db.Region(top.shapes(layout.layer(189, 4)))
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
log(f"read {args.input}, die {die.to_dtype(layout.dbu)}")

# cell outlines by kind
# Vias of the supply grid come in as cells of their own and are left out.
pads, macros, rows = db.Region(), db.Region(), db.Region()
pad_cells, macro_cells = set(), set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if re.match(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_", name):
        pads.insert(instance.bbox())
        pad_cells.add(instance.cell_index)
    elif name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
        macro_cells.add(instance.cell_index)
    else:
        rows.insert(instance.bbox())
outlines = (pads + macros + rows).merged()
log(f"cells cover {100 * outlines.area() / die.area():.1f}% of the die")

# seal ring
# The kit's generator draws the ring from the origin and marks the die with
# EdgeSeal boundary (39/4), which must be the die of the database.
seal = db.Layout()
seal.read(args.seal)
if abs(seal.dbu - layout.dbu) > 1e-9:
    sys.exit("the seal ring and the chip differ in database unit")
top.copy_tree(seal.top_cell())
seal_boundary = db.Region(top.begin_shapes_rec(layout.layer(39, 4))).bbox()
if seal_boundary != die:
    sys.exit(f"the seal ring marks {seal_boundary.to_dtype(layout.dbu)}, not the die {die.to_dtype(layout.dbu)}")
edge_seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
frame = edge_seal.holes().sized(-um(2.0))
log(f"seal ring placed, fill inside {frame.bbox().to_dtype(layout.dbu)}")

added = {}


def share(area):
    return 100 * area / (die.area() * layout.dbu ** 2)


def fill(region, name, shapes, pitch_x, pitch_y, aligned=True):
    """Fill the region with a cell holding shapes [(layer, box in um)], and return what is left 0.8 um clear of them."""
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, 22)).insert(db.DBox(*box).to_itype(layout.dbu))
    left = db.Region()
    top.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                    db.Point(0, 0) if aligned else None, left, db.Vector(um(0.8), um(0.8)), None)
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    for number, box in shapes:
        added[number] = added.get(number, 0) + count * db.DBox(*box).area()
    log(f"{name}: {count} tiles")
    return left


# active and poly fill
# Neither is drawn over a cell, so the keep-out is each outline grown by the
# largest filler spacing to Activ, GatPoly, Cont, pSD and NWell (1.1 um).
# The Activ and poly strips of a tile stay 0.2 um apart: the LVS deck joins
# filler to drawn layers, so an overlap would extract as a transistor.
front = frame - outlines.sized(um(1.1))
left = fill(front, f"{args.top}_fill_active_long", [(1, (0.0, 0.0, 7.58, 2.4)), (5, (0.0, 2.6, 7.2, 4.8))], 8.0, 5.0)
fill(left, f"{args.top}_fill_active_short", [(1, (0.0, 0.0, 3.4, 2.4)), (5, (0.0, 2.6, 3.2, 4.8))], 4.0, 5.0,
     aligned=False)
log(f"active fill {share(added[1]):.2f}%, poly fill {share(added[5]):.2f}% of the die")


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, column, row, tile, value, dbu, clip):
        self.value += value


def drawn_share(number):
    """The layer's drawn area over the die, as the kit's density deck counts it."""
    tiles = db.TilingProcessor()
    tiles.threads, tiles.dbu = args.threads, layout.dbu
    tiles.tile_size(400.0, 400.0)
    tiles.input("drawn", top.begin_shapes_rec(layout.layer(number, 0)))
    total = Total()
    tiles.output("total", total)
    tiles.queue("_output(total, (drawn & _tile).area)")
    tiles.execute(f"area of layer {number}")
    return total.value / die.area()


# metal fill
# Macros are left alone on their own metals (Metal1 to Metal4), and pads on
# every metal. The large squares are sized so that a layer comes to about
# 45% with them, which keeps it clear of the 60% maximum once the small
# squares are added, and never above 73% where they lie.
target, pitch = 0.45, 4.2
for number in (8, 10, 30, 50, 67):
    drawn = db.Region()
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.layer == number and info.datatype not in (22, 25):
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(pad_cells | macro_cells))
            drawn.insert(shapes)
    blocked = pads + macros if number != 67 else pads
    region = frame - drawn.sized(um(1.0)) - blocked.sized(um(1.0))
    density, free = drawn_share(number), region.area() / die.area()
    ratio = min(max(target - density, 0.0) / max(free, 1e-9), 0.73)
    side = max(1.2, math.floor(pitch * math.sqrt(ratio) * 100) / 100)
    log(f"metal {number}: {100 * density:.1f}% drawn, {100 * free:.1f}% free, squares of {side:.2f} um")
    left = fill(region, f"{args.top}_fill_{number}_large", [(number, (0.0, 0.0, side, side))], pitch, pitch)
    fill(left, f"{args.top}_fill_{number}_small", [(number, (0.0, 0.0, 1.2, 1.2))], 2.0, 2.0, aligned=False)
    log(f"metal {number}: {share(added[number]):.1f}% fill")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
log(f"wrote {args.output}")
