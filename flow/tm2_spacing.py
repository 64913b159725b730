"""TopMetal2 spacing of wide lines over long parallel runs (the kit's TM2.bR) on a GDS."""

import sys

import pya

gds_file = globals().get("gds_file")
report_file = globals().get("report_file")
if not gds_file:
    print("tm2 spacing: gds_file must be given with -rd")
    sys.exit(1)

WIDE_UM = 5.0
SPACING_UM = 5.0
RUN_UM = 50.0
SHOWN = 20

# TopMetal2 drawing and metal fill are both on the mask. The pin purpose
# only marks pins and is not manufactured, so it is counted apart.
DRAWING = (134, 0)
FILL = (134, 22)
PIN = (134, 2)

layout = pya.Layout()
layout.read(gds_file)
if len(layout.top_cells()) != 1:
    print("tm2 spacing: %s has %d top cells, one expected" % (gds_file, len(layout.top_cells())))
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


drawn = region(*DRAWING)
fill = region(*FILL)
pins = region(*PIN)
metal = (drawn + fill).merged()
if metal.is_empty():
    print("tm2 spacing: no TopMetal2 in %s" % gds_file)
    sys.exit(1)

# Parts of lines wider than 5 um: an opening by half that width removes
# every part that is 5 um wide or less
half = int(round(WIDE_UM / 2.0 / dbu))
wide = metal.sized(-half).sized(half) & metal
print("tm2 spacing: %s, %d drawn and %d fill shapes, %d wide parts, %d pin shapes (%d outside the metal)"
      % (top.name, drawn.count(), fill.count(), wide.count(), pins.count(), (pins - metal).count()))
if wide.is_empty():
    print("tm2 spacing: no TopMetal2 line is wider than %.1f um, so the check saw nothing it could judge" % WIDE_UM)
    sys.exit(1)

# Every line against every wide part, facing edges closer than 5 um whose
# projections overlap by more than 50 um
violations = metal.separation_check(
    wide,
    int(round(SPACING_UM / dbu)),
    False,
    pya.Region.Projection,
    None,
    int(round(RUN_UM / dbu)) + 1,
    None,
)


def owners(box):
    """Cells whose own TopMetal2 touches the box, the top cell's wires as 'top'."""
    names = set()
    for layer, datatype in (DRAWING, FILL):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            path = shapes.path()
            names.add(layout.cell(path[0].cell_inst().cell_index).name if path else "top")
            shapes.next()
    return sorted(names)


def place(pair):
    box = pair.bbox()
    cells = owners(box)
    run = min(pair.first.length(), pair.second.length()) * dbu
    return "(%.2f, %.2f) to (%.2f, %.2f) um, %.2f um apart over %.1f um, in %s" % (
        box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, pair.distance() * dbu, run,
        ", ".join(cells[:3]))


pairs = sorted(violations.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))
lines = [place(pair) for pair in pairs]
if report_file:
    with open(report_file, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
for line in lines[:SHOWN]:
    print("FAIL TM2.bR: " + line)
if lines:
    print("tm2 spacing: %d violations of %.1f um between TopMetal2 lines wider than %.1f um over more than %.0f um"
          % (len(lines), SPACING_UM, WIDE_UM, RUN_UM))
    sys.exit(1)
print("tm2 spacing: pass")
