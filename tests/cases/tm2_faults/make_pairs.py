"""Writes tm2_pairs.gds: TopMetal2 line pairs on both sides of the TM2.bR rule.

Run from the repository root: klayout -b -r tests/cases/tm2_faults/make_pairs.py
The spacing check must report exactly the two pairs marked as breaking it.
"""

import pya

DRAWING = (134, 0)
FILL = (134, 22)

# first line, second line, as (x1, y1, x2, y2) in um, and the layer of the second
PAIRS = [
    # breaks it: 6 um next to 2 um, 4 um apart over 60 um
    ((0, 0, 100, 6), (20, 10, 80, 12), DRAWING),
    # breaks it: a 10 um fill line next to a 3 um line, 4.5 um apart over 80 um
    ((0, 100, 100, 103), (10, 107.5, 90, 117.5), FILL),
    # keeps it: 4 um apart but side by side for only 40 um
    ((0, 200, 100, 206), (30, 210, 70, 212), DRAWING),
    # keeps it: two 6 um lines exactly 5 um apart
    ((0, 300, 100, 306), (0, 311, 100, 317), DRAWING),
    # keeps it: neither line wider than 5 um, 3 um apart over 100 um
    ((0, 400, 100, 404), (0, 407, 100, 411), DRAWING),
    # keeps it: a line exactly 5 um wide is not wider than 5 um
    ((0, 500, 100, 505), (0, 509, 100, 511), DRAWING),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pairs")
drawing = layout.layer(*DRAWING)
for first, second, layer in PAIRS:
    top.shapes(drawing).insert(pya.DBox(*first))
    top.shapes(layout.layer(*layer)).insert(pya.DBox(*second))
layout.write("tests/cases/tm2_faults/tm2_pairs.gds")
print("wrote tests/cases/tm2_faults/tm2_pairs.gds")
