import argparse
import os
import sys

import klayout.db as db

# TopMetal2 drawing, as in the kit's layer map (TopMetal2 NET,SPNET,PIN,LEFPIN,VIA 134 0)
TOP_METAL2 = (134, 0)

# TM2.bR in um
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

parser = argparse.ArgumentParser(description="TopMetal2 spacing next to wide lines (TM2.bR) in a GDS.")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell; by default the only one in the file")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    print(f"FAIL tm2_spacing: no file {args.gds}")
    sys.exit(2)

layout = db.Layout()
layout.read(args.gds)
if args.top:
    if not layout.has_cell(args.top):
        print(f"FAIL tm2_spacing: {args.gds} has no cell {args.top}")
        sys.exit(2)
    top = layout.cell(args.top)
elif len(layout.top_cells()) == 1:
    top = layout.top_cell()
else:
    print(f"FAIL tm2_spacing: {args.gds} has several top cells, name one with --top")
    sys.exit(2)

dbu = layout.dbu
index = layout.find_layer(*TOP_METAL2)
metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
if metal.is_empty():
    print(f"FAIL tm2_spacing: {args.gds} has no TopMetal2 ({TOP_METAL2[0]}/{TOP_METAL2[1]}) in {top.name}")
    sys.exit(2)

# wide parts and their neighbours
# Opening by half the width keeps the parts of a line that are wider than
# 5 um. Each of their edges is held against every TopMetal2 edge that faces
# it, including the other side of a notch in the same shape. The check runs
# unshielded because the wide parts lie on the same edges as the metal, which
# would otherwise hide every neighbour.
half = round(WIDTH / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
pairs = wide.separation_check(metal, round(SPACE / dbu), False, db.Metrics.Projection, None,
                              round(RUN / dbu) + 1, None, False)

found, seen = [], set()
for pair in pairs.each():
    key = frozenset(str(edge if edge.p1 < edge.p2 else edge.swapped_points()) for edge in (pair.first, pair.second))
    if key in seen:
        continue
    seen.add(key)
    run = min(pair.first.length(), pair.second.length()) * dbu
    found.append((pair.distance() * dbu, run, pair.bbox().to_dtype(dbu)))

found.sort(key=lambda item: (item[2].left, item[2].bottom))
print(f"tm2_spacing: {args.gds}, cell {top.name}: {metal.count()} TopMetal2 shapes, "
      f"{wide.count()} parts wider than {WIDTH:g} um")
for space, run, box in found:
    print(f"FAIL TM2.bR space {space:.3f} um over {run:.3f} um at "
          f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
if found:
    print(f"FAIL tm2_spacing: {len(found)} places under {SPACE:g} um beside a line wider than {WIDTH:g} um "
          f"over more than {RUN:g} um")
    sys.exit(1)
print(f"PASS tm2_spacing: every line wider than {WIDTH:g} um keeps {SPACE:g} um over runs longer than {RUN:g} um")
