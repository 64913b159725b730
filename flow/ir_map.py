"""Colour maps of the static drop on VDD and VSS over the die, side by side, for one mode."""

import csv
import math
import re
import sys

import pya

stem = globals().get("stem")
outline_file = globals().get("outline_file")
image_file = globals().get("image_file")
if not stem or not outline_file or not image_file:
    print("ir map: stem, outline_file and image_file must be given with -rd")
    sys.exit(1)

TILE_UM = 20.0
STEPS = 10
WIDTH_PX = 1200
HEIGHT_PX = 740

with open(stem + ".log") as handle:
    log = handle.read()
match = re.search(r"^ir: (\S+) (\S+) supply (\S+) V$", log, re.M)
activity = re.search(r"^ir: \S+ \S+ activity (\S+),", log, re.M)
if not match or not activity:
    print("ir map: %s.log has no supply or activity line" % stem)
    sys.exit(1)
mode, corner, volts = match.group(1), match.group(2), float(match.group(3))

# Die, SRAM and pad outlines
boxes = []
with open(outline_file) as handle:
    for row in csv.DictReader(handle):
        boxes.append((row["kind"], row["name"], *(float(row[k]) for k in ("x1", "y1", "x2", "y2"))))
die = next(box for box in boxes if box[0] == "die")
die_w, die_h = die[4] - die[2], die[5] - die[3]

# Worst drop in each tile, in mV
tiles = {}
worst = {}
for net in ("VDD", "VSS"):
    tiles[net] = {}
    worst[net] = (0.0, 0.0, 0.0)
    with open("%s_%s.csv" % (stem, net), newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = 1e3 * (volts - voltage if net == "VDD" else voltage)
            x, y = float(row["X location"]), float(row["Y location"])
            key = (int((x - die[2]) // TILE_UM), int((y - die[3]) // TILE_UM))
            tiles[net][key] = max(tiles[net].get(key, 0.0), drop)
            if drop > worst[net][0]:
                worst[net] = (drop, x, y)
    if not tiles[net]:
        print("ir map: no pins in %s_%s.csv" % (stem, net))
        sys.exit(1)

# One colour scale for both nets, from zero to a round step above the worst
top = max(worst["VDD"][0], worst["VSS"][0], 1e-3)
step = 10.0 ** math.floor(math.log10(top / STEPS))
for factor in (1, 2, 2.5, 5, 10):
    if factor * step * STEPS >= top:
        step *= factor
        break
scale = step * STEPS


def ramp(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (60, 190, 70)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("ir_map")
bin_layers = [layout.layer(100 + index, 0) for index in range(STEPS)]
frame_layer = layout.layer(1, 0)
source_layer = layout.layer(2, 0)
sram_layer = layout.layer(3, 0)
text_layer = layout.layer(5, 0)


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


def label(text, x, y, size):
    top_cell.shapes(text_layer).insert(pya.DText(text, pya.DTrans(x, y), size, -1))


gap = 0.12 * die_w
for panel, net in enumerate(("VDD", "VSS")):
    offset = panel * (die_w + gap)
    for (i, j), drop in tiles[net].items():
        index = min(STEPS - 1, int(drop / scale * STEPS))
        x = offset + i * TILE_UM
        y = j * TILE_UM
        top_cell.shapes(bin_layers[index]).insert(box(x, y, x + TILE_UM, y + TILE_UM))
    top_cell.shapes(frame_layer).insert(box(offset, 0, offset + die_w, die_h))
    for kind, name, x1, y1, x2, y2 in boxes:
        shifted = box(offset + x1 - die[2], y1 - die[3], offset + x2 - die[2], y2 - die[3])
        if kind == "sram":
            top_cell.shapes(sram_layer).insert(shifted)
        elif kind == "pad_" + net.capitalize():
            top_cell.shapes(source_layer).insert(shifted)
        elif kind.startswith("pad_"):
            top_cell.shapes(frame_layer).insert(shifted)
    drop, x, y = worst[net]
    label("%s  %.2f mV, %.2f%%" % (net, drop, 100.0 * drop / 1e3 / volts), offset, die_h + 0.07 * die_h, 0.045 * die_h)
    label("worst at %.0f, %.0f um" % (x, y), offset, die_h + 0.02 * die_h, 0.035 * die_h)

# Colour scale under the panels
bar_w = (2 * die_w + gap) / STEPS
for index in range(STEPS):
    x = index * bar_w
    top_cell.shapes(bin_layers[index]).insert(box(x, -0.10 * die_h, x + bar_w, -0.06 * die_h))
    label("%g" % (index * step), x, -0.14 * die_h, 0.03 * die_h)
label("%g mV" % scale, 2 * die_w + gap - 0.05 * die_w, -0.14 * die_h, 0.03 * die_h)
label("%s mode, %s corner, %.2f V, activity %s, black pads feed the net" % (mode, corner, volts, activity.group(1)),
      0, -0.22 * die_h, 0.035 * die_h)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "0.1")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "ir_map"


def style(layer_index, fill, frame, dither, width=1):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


for index, layer_index in enumerate(bin_layers):
    red, green, blue = ramp((index + 0.5) / STEPS)
    colour = (red << 16) | (green << 8) | blue
    style(layer_index, colour, colour, 0)
style(frame_layer, 0x808080, 0x606060, 1)
style(source_layer, 0x202020, 0x000000, 0)
style(sram_layer, 0x000000, 0x000000, 1, 2)
style(text_layer, 0x000000, 0x000000, 1)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, WIDTH_PX, HEIGHT_PX)
print("ir map: wrote %s, scale 0 to %g mV" % (image_file, scale))
