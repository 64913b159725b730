#!/usr/bin/env python3
"""Fill-to-fill spacing of the filled GDS, by the kit's filler rules."""
import argparse
import sys

import klayout.db as db

# Rule, layer (fill on datatype 22) and least space in um, from the kit's
# filler rules (AFil.b, GFil.c, MnFil.b)
RULES = [("AFil.b", 1, 0.42), ("GFil.c", 5, 0.80), ("M1Fil.b", 8, 0.42), ("M2Fil.b", 10, 0.42),
         ("M3Fil.b", 30, 0.42), ("M4Fil.b", 50, 0.42), ("M5Fil.b", 67, 0.42)]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--show", type=int, default=5, help="markers listed for each rule")
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"fill space: cannot read {arguments.gds}: {error}")
    sys.exit(1)
tops = list(layout.each_top_cell())
if len(tops) != 1:
    print(f"fill space: {arguments.gds} has {len(tops)} top cells, one expected")
    sys.exit(1)
top = layout.cell(tops[0])

total = 0
filled = 0
for name, layer, space in RULES:
    region = db.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
    region.merge()
    filled += region.count()
    markers = region.space_check(int(round(space / layout.dbu)))
    print(f"fill space: {name} ({space:.2f} um): {markers.count()} markers")
    for pair in list(markers.each())[:arguments.show]:
        print(f"  {pair.to_dtype(layout.dbu)}")
    total += markers.count()

if filled == 0:
    print("fill space: FAIL, no fill shape on any checked layer")
    sys.exit(1)
if total:
    print(f"fill space: FAIL, {total} markers")
    sys.exit(1)
print("fill space: pass")
