import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Put the seal ring and density fill into the top cell of the chip GDS.")
parser.add_argument("input", help="the routed GDS (6_final.gds)")
parser.add_argument("output", help="the GDS to hand off (7_chip.gds)")
parser.add_argument("--seal", required=True, help="seal ring written by the kit's sealring.py for the die size")
parser.add_argument("--top", default="archerfish_chip")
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


def fill(region, name, shapes, pitch_x, pitch_y, origin=(0.0, 0.0)):
    """Fill the region with a cell holding shapes [(layer, box in um)], and return what is left 0.8 um clear of them."""
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, 22)).insert(db.DBox(*box).to_itype(layout.dbu))
    top.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                    db.Point(um(origin[0]), um(origin[1])), None, db.Vector(), None)
    placed = db.Region()
    for parent in cell.each_parent_inst():
        for trans in parent.child_inst().cell_inst.each_trans():
            placed.insert(cell.bbox().transformed(trans))
    for number, box in shapes:
        added[number] = added.get(number, 0) + placed.count() * db.DBox(*box).area()
    log(f"{name}: {placed.count()} tiles")
    return region - placed.sized(um(0.8))


# active and poly fill
# Neither is drawn over a cell, so the keep-out is each outline grown by the
# largest filler spacing to Activ, GatPoly, Cont, pSD and NWell (1.1 um).
# The Activ and poly strips of a tile stay 0.2 um apart: the LVS deck joins
# filler to drawn layers, so an overlap would extract as a transistor.
front = frame - outlines.sized(um(1.1))
left = fill(front, f"{args.top}_fill_active_long", [(1, (0.0, 0.0, 7.58, 2.4)), (5, (0.0, 2.6, 7.2, 4.8))], 8.0, 5.0)

# The short tiles go on four rasters shifted by 1 um, one after another,
# because a raster chosen per polygon can put tiles of neighbouring polygons
# closer than AFil.b allows.
for shift in range(4):
    left = fill(left, f"{args.top}_fill_active_short_{shift}", [(1, (0.0, 0.0, 3.4, 2.4)), (5, (0.0, 2.6, 3.2, 4.8))],
                4.0, 5.0, (float(shift), 0.0))
log(f"active fill {share(added[1]):.2f}%, poly fill {share(added[5]):.2f}% of the die")


# metal fill
# The fill is sized for each 400 um cell, the step of the kit's 800 um density
# windows, so that cells crowded with wiring get the densest fill. Macros are
# left alone on their own metals (Metal1 to Metal4), and pads on every metal.
step = um(400.0)


def spans(low, high):
    corners = [low + step * index for index in range(max(1, (high - low) // step))] + [high]
    return list(zip(corners[:-1], corners[1:]))


x_spans, y_spans = spans(die.left, die.right), spans(die.bottom, die.top)
cells = {(column, row): db.Box(x[0], y[0], x[1], y[1])
         for column, x in enumerate(x_spans) for row, y in enumerate(y_spans)}
reach_x, reach_y = min(2, len(x_spans)), min(2, len(y_spans))
windows = [[(column + x, row + y) for x in range(reach_x) for y in range(reach_y)]
           for column in range(len(x_spans) - reach_x + 1) for row in range(len(y_spans) - reach_y + 1)]

# squares
# Each size sits on one raster from the die corner, and cells are filled
# 0.25 um inside their borders. A raster chosen per polygon put squares closer
# than the 0.42 um of MnFil.b. What is left for the pieces is cut from the
# placed squares, because fill_region hands back whole the polygons that took
# no square.
keep_out, margin = 0.5, 0.5
pitch, sides = 4.2, (1.2, 1.6, 2.0, 2.4, 2.8, 3.2, 3.6)
squares = {}


def square(number, side):
    if (number, side) not in squares:
        cell = layout.create_cell(f"{args.top}_fill_{number}_{round(side * 1000)}")
        cell.shapes(layout.layer(number, 22)).insert(db.DBox(0, 0, side, side).to_itype(layout.dbu))
        squares[(number, side)] = cell
    return squares[(number, side)]


def square_fill(holder, number, region, side):
    holder.clear()
    cell = square(number, side)
    holder.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(um(pitch), 0), db.Vector(0, um(pitch)),
                       db.Point(0, 0), None, db.Vector(), None)


# pieces
# Between routed wires the room is too narrow and broken for squares on a
# raster, so the free region itself is cut into pieces of 4.5 um at most
# (MFil.a2) and opened by the 1 um minimum width. Pieces left too narrow, too
# close or not orthogonal (at the chamfers of the seal ring) are dropped.
tile, tile_pitch = 4.5, 5.0


def piece_fill(holder, number, region):
    box = region.bbox()
    tiles = db.Region()
    first_x, first_y = box.left // um(tile_pitch), box.bottom // um(tile_pitch)
    for column in range(first_x, box.right // um(tile_pitch) + 1):
        for row in range(first_y, box.top // um(tile_pitch) + 1):
            corner = db.Point(column * um(tile_pitch), row * um(tile_pitch))
            tiles.insert(db.Box(corner, corner + db.Vector(um(tile), um(tile))))
    pieces = (region & tiles).sized(-um(0.5)).sized(um(0.5)).rectilinear()
    faults = pieces.space_check(um(0.45)).polygons(1) + pieces.width_check(um(1.0)).polygons(1)
    pieces -= pieces.interacting(faults)
    holder.shapes(layout.layer(number, 22)).insert(pieces)


def placed(holder, number):
    return db.Region(holder.begin_shapes_rec(layout.layer(number, 22)))


def settle(holder, number, region, need):
    """Fill with the smallest squares that cover the need, or densely, and say whether that was the densest."""
    holder.clear()
    if need <= 0:
        return 0, False
    square_fill(holder, number, region, sides[-1])
    if placed(holder, number).area() < need:
        piece_fill(holder, number, region - placed(holder, number).sized(um(margin)))
        return placed(holder, number).area(), True
    low, high = 0, len(sides) - 1
    while low < high:
        middle = (low + high) // 2
        square_fill(holder, number, region, sides[middle])
        if placed(holder, number).area() >= need:
            high = middle
        else:
            low = middle + 1
    square_fill(holder, number, region, sides[high])
    return placed(holder, number).area(), False


# targets
# Cells start at the target, and the cells of a window under the floor are
# raised in steps. The ceiling keeps windows clear of the 75% of MnFil.k and
# the layer clear of the 60% of Mn.k.
target, floor, ceiling, global_floor = 0.45, 0.30, 0.62, 0.38
for number in (8, 10, 30, 50, 67):
    skipped = list(pad_cells if number == 67 else pad_cells | macro_cells)
    blocked = (pads if number == 67 else pads + macros).sized(um(1.0))
    metal, free, holders = {}, {}, {}
    for key, box in cells.items():
        drawn = db.Region()
        for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
            if info.layer == number and info.datatype not in (22, 25):
                shapes = top.begin_shapes_rec_touching(index, box.enlarged(db.Vector(um(2.0), um(2.0))))
                shapes.unselect_cells(skipped)
                drawn.insert(shapes)
        inside = db.Region(box.enlarged(db.Vector(-um(0.25), -um(0.25))))
        free[key] = (frame & inside) - drawn.sized(um(keep_out)) - blocked
        metal[key] = (db.Region(top.begin_shapes_rec_touching(layout.layer(number, 0), box)) & db.Region(box)).area()
        holders[key] = layout.create_cell(f"{args.top}_fill_{number}_{key[0]}_{key[1]}")
        top.insert(db.CellInstArray(holders[key].cell_index(), db.Trans()))
    log(f"metal {number}: {100 * sum(metal.values()) / die.area():.1f}% drawn, "
        f"{100 * sum(region.area() for region in free.values()) / die.area():.1f}% free")

    goal, done, full, filled = dict.fromkeys(cells, target), {}, set(), dict.fromkeys(cells, 0)
    for attempt in range(8):
        for key, box in cells.items():
            if done.get(key) != goal[key] and key not in full:
                filled[key], dense = settle(holders[key], number, free[key], goal[key] * box.area() - metal[key])
                done[key] = goal[key]
                if dense:
                    full.add(key)
        coverage = [sum(metal[key] + filled[key] for key in window) / sum(cells[key].area() for key in window)
                    for window in windows]
        low = {key for window, part in zip(windows, coverage) if part < floor for key in window} - full
        overall = (sum(metal.values()) + sum(filled.values())) / die.area()
        if overall < global_floor:
            low = set(cells) - full
        elif not low:
            break
        for key in low:
            goal[key] = min(goal[key] + 0.05, ceiling)
    log(f"metal {number}: {100 * overall:.1f}% with fill, windows from {100 * min(coverage):.1f}% "
        f"to {100 * max(coverage):.1f}%, {len(full)} cells filled densely")

# unused fill cells
for cell in [cell for cell in layout.each_cell() if cell.name.startswith(f"{args.top}_fill_")]:
    if cell.is_empty() or cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
log(f"wrote {args.output}")
