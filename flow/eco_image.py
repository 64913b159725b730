"""Close-up of an ECO's new cells in its streamed GDS, each outlined."""

import os
import pathlib
import re
import sys

import pya

gds_file = globals().get("gds_file")
changes_file = globals().get("changes_file")
image_file = globals().get("image_file")
if not gds_file or not changes_file or not image_file:
    print("eco image: gds_file, changes_file and image_file must be given with -rd")
    sys.exit(1)

# new cells and their widths, from the ECO's change list
placed = []
masters = {}
for line in open(changes_file):
    cell = re.match(r"cell (\S+) (\S+)", line)
    if cell:
        masters[cell.group(1)] = cell.group(2)
    place = re.match(r"placed (\S+) at (\S+) (\S+)", line)
    if place:
        placed.append((place.group(1), float(place.group(2)), float(place.group(3))))
if not placed:
    print(f"eco image: no placed cell in {changes_file}")
    sys.exit(1)

platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
lef_widths = {}
for line in open(platform / "lef" / "sg13g2_stdcell.lef"):
    name = re.match(r"MACRO (\S+)", line)
    if name:
        current = name.group(1)
    size = re.match(r"\s*SIZE (\S+) BY (\S+)", line)
    if size:
        lef_widths[current] = (float(size.group(1)), float(size.group(2)))

margin = 15.0
left = min(x for _, x, _ in placed) - margin
bottom = min(y for _, _, y in placed) - margin
right = max(x for _, x, _ in placed) + margin
top_edge = max(y for _, _, y in placed) + margin

# Each new cell filled on a layer of its own, with a frame wide enough to
# show at the picture's scale
marks = layout.layer(pya.LayerInfo(1000, 0, "eco_cells"))
frame_width = max(0.4, (right - left) / 250.0)
for name, x, y in placed:
    width, height = lef_widths[masters[name]]
    box = pya.DBox(x, y, x + width, y + height)
    top.shapes(marks).insert(box)
    top.shapes(marks).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                        pya.DPoint(box.right, box.bottom), box.p1], frame_width))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.load_layer_props(str(platform / "sg13g2.lyp"))

# Only the cells' own layers are shown. The signal wires above Metal1 cover
# the rows at this scale and hide the new cells.
shown = {(1, 0), (5, 0), (6, 0), (8, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()
props = pya.LayerPropertiesNode()
props.source = "1000/0"
props.fill_color = 0x00ff00
props.frame_color = 0x00ff00
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
view.max_hier()

view.zoom_box(pya.DBox(left, bottom, right, top_edge))
view.set_config("background-color", "#ffffff")
view.save_image(image_file, 1200, 1200)
print(f"eco image: {len(placed)} cells outlined in {left:.0f} {bottom:.0f} {right:.0f} {top_edge:.0f} um, wrote {image_file}")
