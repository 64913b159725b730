#!/usr/bin/env python3
"""Writes the small layouts that the fill spacing check must reject."""
import sys

import klayout.db as db

# Name, layer, and two fill boxes in um. The first has the corners of the
# release run of 3e2f801, 0.30 um across and 0.26 um up (0.40 um apart).
FAULTS = [
    ("m3_corner", 30, (2175.44, 1268.11, 2176.44, 1269.11), (2176.74, 1266.85, 2181.54, 1267.85)),
    ("m1_edge", 8, (0.0, 0.0, 1.0, 1.0), (1.40, 0.0, 2.40, 1.0)),
    ("gatpoly_edge", 5, (0.0, 0.0, 1.0, 1.0), (1.70, 0.0, 2.70, 1.0)),
]

folder = sys.argv[1]
for name, layer, first, second in FAULTS:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fault")
    index = layout.layer(layer, 22)
    for box in (first, second):
        top.shapes(index).insert(db.DBox(*box))
    layout.write(f"{folder}/{name}.gds")
    print(f"{folder}/{name}.gds")
