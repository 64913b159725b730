"""Activ, GatPoly and metal fill for the reims_tts GDS, placed in its top cell."""

import argparse
import math
import multiprocessing
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input_gds")
parser.add_argument("output_gds")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--leave-out", metavar="FILE",
                    help="layers to leave unfilled, one a line, to see the density check fail")
arguments = parser.parse_args()
left_out = set()
if arguments.leave_out:
    with open(arguments.leave_out) as faults:
        left_out = {line.split("#")[0].strip() for line in faults} - {""}

started = time.time()
layout = db.Layout()
layout.read(arguments.input_gds)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


# Density is counted over the seal ring's boundary, as the kit's deck does
boundary = db.Region(top.begin_shapes_rec(layer_index(39, 4)))
chip = boundary.bbox() if not boundary.is_empty() else top.bbox()

# Fill stays 10 um inside the seal ring's inner edge, twice the Seal.b space
seal = db.Region(top.begin_shapes_rec(layer_index(39, 0)))
seal.merge()
opening = seal.holes()
if opening.count() != 1:
    print(f"fill: expected one seal ring with one opening, found {opening.count()}")
    sys.exit(1)
inner = opening.hulls().sized(-to_dbu(10.0))

# Cells of each kind
known = {"macro": ("RM_IHPSG13",), "pad": ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_"),
         "cell": ("sg13g2_",), "none": ("VIA_", "sealring")}
kinds = {}
for cell in top.each_child_cell():
    name = layout.cell(cell).name
    kinds[cell] = next((kind for kind, prefixes in known.items() if name.startswith(prefixes)), None)
unknown = sorted(layout.cell(cell).name for cell, kind in kinds.items() if kind is None)
if unknown:
    print(f"fill: cells of unknown kind in the top cell: {' '.join(unknown)}")
    sys.exit(1)
for kind in ("macro", "pad", "cell"):
    if kind not in kinds.values():
        print(f"fill: no {kind} instance in the top cell")
        sys.exit(1)

# Outlines by kind, in a layout of their own for quick look-up by area
outlines = db.Layout()
outlines.dbu = dbu
outline_cell = outlines.create_cell("outlines")
outline_layer = {kind: outlines.layer(number, 0) for number, kind in enumerate(("macro", "pad", "cell"))}
for inst in top.each_inst():
    kind = kinds[inst.cell_index]
    if kind in outline_layer:
        outline_cell.shapes(outline_layer[kind]).insert(inst.bbox())


# Fill patterns live in a layout of their own, since any change to the
# design's layout makes KLayout update its whole hierarchy
patterns = db.Layout()
patterns.dbu = dbu
scratch = patterns.create_cell("scratch")


def box_cell(name, boxes):
    cell = patterns.create_cell(name)
    for (layer, datatype), (left, bottom, right, top_edge) in boxes:
        cell.shapes(patterns.layer(layer, datatype)).insert(
            db.Box(to_dbu(left), to_dbu(bottom), to_dbu(right), to_dbu(top_edge)))
    return cell


# Each front-end pattern cell holds an Activ square and a GatPoly bar beside
# it, so that the two fills never cross and form no device. Sizes in um:
# Activ square, bar width, step in x and y. The drawn cells leave GatPoly
# near 14%, so the bar is wide enough to bring it to 16% with Activ still
# above 36%. Square and bar keep 0.3 um apart, well over Gat.d (0.07 um),
# and rows step by the bar height plus GFil.c (0.8 um).
FRONT_END = []
FRONT_GAP = 0.3
for number, (square, bar, step_x, step_y) in enumerate([(4.2, 2.0, 6.8, 5.0), (1.6, 1.0, 3.2, 2.4)]):
    bar_left = square + FRONT_GAP
    cell = box_cell(f"fill_activ_poly_{number}", [((1, 22), (0.0, 0.0, square, square)),
                                                  ((5, 22), (bar_left, 0.0, bar_left + bar, square))])
    FRONT_END.append((cell.cell_index(), bar_left + bar, square, step_x, step_y, 0.0, 0.0))

# Metal fill keeps 0.45 um from drawn metal (MnFil.c asks 0.42) and 0.42 um
# from other fill (MnFil.b). Squares go on the die's grid. Bars and the
# smallest squares follow the layer's routing direction and are centred
# between two routing tracks, one pass for each track of the step across,
# because a gap of four free tracks holds a 1 um bar in that position only.
# Sizes in um for a layer routed in x: length, width, step along and
# across, origin along and across.
METALS = [("Metal1", 8, "x"), ("Metal2", 10, "y"), ("Metal3", 30, "x"), ("Metal4", 50, "y"), ("Metal5", 67, "x")]
METAL_SPACE = 0.45
FILL_SPACE = 0.42
TRACK_PITCH = {"x": 0.42, "y": 0.48}


def metal_shapes(direction):
    pitch = TRACK_PITCH[direction]
    tracks = math.ceil((1.0 + FILL_SPACE) / pitch - 1e-9)
    between = [round(pitch * (track + 0.5) - 0.5, 3) for track in range(tracks)]
    shapes = [(4.8, 4.8, 5.6, 5.6, 0.0, 0.0)]
    shapes += [(4.8, 1.0, 4.8 + FILL_SPACE, pitch * tracks, 0.0, origin) for origin in between]
    shapes += [(2.0, 2.0, 2.0 + FILL_SPACE, 2.0 + FILL_SPACE, 0.0, 0.0)]
    for length in (2.4, 1.0):
        step = length + FILL_SPACE
        shapes += [(length, 1.0, step, pitch * tracks, along, origin)
                   for along in (0.0, round(step / 2, 2)) for origin in between]
    return shapes


METAL_PATTERNS = {}
for name, number, direction in METALS:
    METAL_PATTERNS[name] = []
    size_cells = {}
    for length, width, step_along, step_across, origin_along, origin_across in metal_shapes(direction):
        size = (length, width) if direction == "x" else (width, length)
        if size not in size_cells:
            cell_name = f"fill_{name.lower()}_{size[0]:g}x{size[1]:g}".replace(".", "p")
            size_cells[size] = box_cell(cell_name, [((number, 22), (0.0, 0.0) + size)]).cell_index()
        if direction == "x":
            steps = (step_along, step_across, origin_along, origin_across)
        else:
            steps = (step_across, step_along, origin_across, origin_along)
        METAL_PATTERNS[name].append((size_cells[size], *size, *steps))

# Layers whose density the kit's deck checks, with any fill already drawn
DENSITY_LAYERS = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)]}
for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
                     ("TopMetal1", 126), ("TopMetal2", 134)]:
    DENSITY_LAYERS[name] = [(number, 0), (number, 22)]
for layers in DENSITY_LAYERS.values():
    for layer, datatype in layers:
        layer_index(layer, datatype)
for layer in (8, 10, 30, 50, 67):
    layer_index(layer, 2)
for layer in (6, 26, 31):
    layer_index(layer, 0)
no_fill = layer_index(160, 0)

# Tiles end on every edge of the deck's 800 um windows, which step by 400 um
# from the boundary's corner, with a last row and column that end on its far edge
WINDOW = to_dbu(800.0)
WINDOW_STEP = to_dbu(400.0)
TILE = to_dbu(100.0)


def window_starts(low, high):
    starts = list(range(low, high - WINDOW + 1, WINDOW_STEP))
    if starts[-1] + WINDOW < high:
        starts.append(high - WINDOW)
    return starts


starts_x = window_starts(chip.left, chip.right)
starts_y = window_starts(chip.bottom, chip.top)
cuts_x = sorted(set(range(chip.left, chip.right, TILE)) | set(starts_x) | {x + WINDOW for x in starts_x} | {chip.right})
cuts_y = sorted(set(range(chip.bottom, chip.top, TILE)) | set(starts_y) | {y + WINDOW for y in starts_y} | {chip.top})
tiles = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]


def place(region, pattern, margin, placed):
    """Fill region on the die's own grid, and return what stays margin away from the fill."""
    cell, width, height, step_x, step_y, origin_x, origin_y = pattern
    parts = db.Region()
    unfilled = db.Region()
    scratch.clear_insts()
    scratch.fill_region(region, cell, db.Box(0, 0, to_dbu(width), to_dbu(height)),
                        db.Vector(to_dbu(step_x), 0), db.Vector(0, to_dbu(step_y)),
                        db.Point(to_dbu(origin_x), to_dbu(origin_y)),
                        parts, db.Vector(to_dbu(margin), to_dbu(margin)), unfilled)
    halos = db.Region()
    for inst in scratch.each_inst():
        for trans in inst.cell_inst.each_trans():
            placed.append((cell, trans.disp.x, trans.disp.y))
            halos.insert(db.Box(0, 0, to_dbu(width), to_dbu(height)).moved(trans.disp)
                         .enlarged(to_dbu(margin), to_dbu(margin)))
    # The polygons that took no fill come back whole, and one of them may lie
    # within the margin of fill placed in another part of the region, so the
    # halos of this pattern's fill come off them too.
    return (parts + unfilled) - halos


def flat(tile, layer, datatype):
    region = db.Region(top.begin_shapes_rec_overlapping(layer_index(layer, datatype), tile))
    return region & db.Region(tile)


def fill_tile(tile):
    """Fill one tile; return its placements and the area of each density layer in it."""
    placed = []
    area = {}
    halo = tile.enlarged(to_dbu(6.0), to_dbu(6.0))
    macros, pads, cells = [db.Region(outline_cell.begin_shapes_rec_overlapping(outline_layer[kind], halo))
                           for kind in ("macro", "pad", "cell")]

    # Fill from two tiles keeps its spacing across their common edge, which
    # is 0.8 um for GatPoly fill
    inside = inner & db.Region(tile.enlarged(-to_dbu(0.3), -to_dbu(0.3)))
    front_inside = inner & db.Region(tile.enlarged(-to_dbu(0.4), -to_dbu(0.4)))
    blocked = pads.sized(to_dbu(3.0)) + macros.sized(to_dbu(3.0))

    front = db.Region()
    if "Activ" not in left_out and not front_inside.is_empty():
        front = front_inside - blocked - cells.sized(to_dbu(1.2))
        for layer in (1, 5, 6, 26, 31):
            front -= db.Region(top.shapes(layer_index(layer, 0))).sized(to_dbu(1.2))
        for pattern in FRONT_END:
            if front.is_empty():
                break
            front = place(front, pattern, 0.8, placed)

    for name, number, _ in METALS:
        if name in left_out or inside.is_empty():
            continue
        drawn = db.Region(top.begin_shapes_rec_overlapping(layer_index(number, 0), halo))
        drawn += db.Region(top.begin_shapes_rec_overlapping(layer_index(number, 2), halo))
        drawn += db.Region(top.begin_shapes_rec_overlapping(no_fill, halo))
        free = inside - drawn.sized(to_dbu(METAL_SPACE)) - pads.sized(to_dbu(3.0)) - macros.sized(to_dbu(3.0))
        for pattern in METAL_PATTERNS[name]:
            if free.is_empty():
                break
            free = place(free, pattern, FILL_SPACE, placed)

    for name, layers in DENSITY_LAYERS.items():
        material = db.Region()
        for layer, datatype in layers:
            material += flat(tile, layer, datatype)
        material.merge()
        area[name] = material.area()
    return (tile.left, tile.bottom, tile.right, tile.top), placed, area


def fill_tile_number(number):
    return fill_tile(tiles[number])


results = []
threads = max(1, arguments.threads)
with multiprocessing.get_context("fork").Pool(threads) as pool:
    for result in pool.imap_unordered(fill_tile_number, range(len(tiles)), chunksize=4):
        results.append(result)
        if len(results) % 100 == 0:
            print(f"fill: {len(results)} of {len(tiles)} tiles after {time.time() - started:.0f} s", flush=True)
print(f"fill: {len(tiles)} tiles filled after {time.time() - started:.0f} s")

# Fill goes into the top cell as plain shapes, since sign-off allows no
# other new cell
pattern_shapes = {}
all_patterns = FRONT_END + [pattern for name in METAL_PATTERNS for pattern in METAL_PATTERNS[name]]
for cell in {pattern[0] for pattern in all_patterns}:
    pattern_shapes[cell] = []
    for index in patterns.layer_indexes():
        info = patterns.get_info(index)
        for shape in patterns.cell(cell).shapes(index).each():
            pattern_shapes[cell].append((layer_index(info.layer, info.datatype), shape.box))
counts = {}
tile_area = {}
for corners, placed, area in results:
    for cell, x, y in placed:
        for index, box in pattern_shapes[cell]:
            top.shapes(index).insert(box.moved(x, y))
        counts[cell] = counts.get(cell, 0) + 1
    tile_area[corners[:2]] = (db.Box(*corners), area)
areas = {}
for cell, width, height, *_ in FRONT_END:
    bar = to_dbu(width) - to_dbu(height) - to_dbu(FRONT_GAP)
    areas[cell] = {"Activ": to_dbu(height) ** 2, "GatPoly": bar * to_dbu(height)}
for name, _, _ in METALS:
    for cell, width, height, *_ in METAL_PATTERNS[name]:
        areas[cell] = {name: to_dbu(width) * to_dbu(height)}
# Fill placed in a tile lies inside it, so tile sums give every window
fill_in_tile = {}
for corners, placed, _ in results:
    sums = {}
    for cell, _, _ in placed:
        for name, value in areas[cell].items():
            sums[name] = sums.get(name, 0) + value
    fill_in_tile[corners[:2]] = sums


def density(name, box):
    material = 0
    for (left, bottom), (tile, area) in tile_area.items():
        if box.contains(tile.p1) and box.contains(tile.p2):
            material += area[name] + fill_in_tile[(left, bottom)].get(name, 0)
    return material / box.area()


GLOBAL_LIMITS = {"Activ": (0.35, 0.55), "GatPoly": (0.15, 1.0), "Metal1": (0.35, 0.60), "Metal2": (0.35, 0.60),
                 "Metal3": (0.35, 0.60), "Metal4": (0.35, 0.60), "Metal5": (0.35, 0.60),
                 "TopMetal1": (0.25, 0.70), "TopMetal2": (0.25, 0.70)}
WINDOW_LIMITS = {"Activ": (0.25, 0.65), "Metal1": (0.25, 0.75), "Metal2": (0.25, 0.75),
                 "Metal3": (0.25, 0.75), "Metal4": (0.25, 0.75), "Metal5": (0.25, 0.75)}

# Every metal stays off the SRAMs in the first pass. A window whose Metal5
# then comes within a point of its minimum gets sparse Metal5 squares over
# the macros inside it (2 um on an 8 um grid, 6% where the straps leave room).
MACRO_MARGIN = 0.01
macro_square = next(pattern for pattern in METAL_PATTERNS["Metal5"] if pattern[1:3] == (2.0, 2.0))
MACRO_PATTERN = (macro_square[0], 2.0, 2.0, 8.0, 8.0, 0.0, 0.0)


def fill_over_macros(tile):
    placed = []
    macros = db.Region(outline_cell.begin_shapes_rec_overlapping(outline_layer["macro"], tile))
    free = inner & db.Region(tile.enlarged(-to_dbu(0.3), -to_dbu(0.3))) & macros
    if free.is_empty():
        return placed
    halo = tile.enlarged(to_dbu(6.0), to_dbu(6.0))
    drawn = db.Region()
    for layer, datatype in ((67, 0), (67, 2), (160, 0)):
        drawn += db.Region(top.begin_shapes_rec_overlapping(layer_index(layer, datatype), halo))
    place(free - drawn.sized(to_dbu(METAL_SPACE)), MACRO_PATTERN, FILL_SPACE, placed)
    return placed


short = set()
for x in starts_x:
    for y in starts_y:
        window = db.Box(x, y, x + WINDOW, y + WINDOW)
        ratio = density("Metal5", window)
        if "Metal5" not in left_out and ratio < WINDOW_LIMITS["Metal5"][0] + MACRO_MARGIN:
            print(f"fill: Metal5 {100 * ratio:.2f}% in the window at ({x * dbu:.0f}, {y * dbu:.0f}) um "
                  f"before fill over its macros")
            short |= {corner for corner, (tile, _) in tile_area.items()
                      if window.contains(tile.p1) and window.contains(tile.p2)}
over_macros = 0
for corner in sorted(short):
    for cell, x, y in fill_over_macros(tile_area[corner][0]):
        for index, box in pattern_shapes[cell]:
            top.shapes(index).insert(box.moved(x, y))
        counts[cell] = counts.get(cell, 0) + 1
        fill_in_tile[corner]["Metal5"] = fill_in_tile[corner].get("Metal5", 0) + areas[cell]["Metal5"]
        over_macros += 1
if short:
    print(f"fill: {over_macros} Metal5 squares over macros in {len(short)} tiles")

for cell, count in sorted(counts.items(), key=lambda item: patterns.cell(item[0]).name):
    print(f"fill: {count} x {patterns.cell(cell).name}")
if not counts:
    print("fill: no fill was placed")

missed = []
for name, (low, high) in GLOBAL_LIMITS.items():
    ratio = density(name, chip)
    line = f"fill: {name} {100 * ratio:.2f}%"
    if not low <= ratio <= high:
        missed.append(f"{name} {100 * ratio:.2f}% over the die")
    if name in WINDOW_LIMITS:
        low, high = WINDOW_LIMITS[name]
        ratios = []
        for x in starts_x:
            for y in starts_y:
                ratios.append((density(name, db.Box(x, y, x + WINDOW, y + WINDOW)), x * dbu, y * dbu))
        line += f", windows {100 * min(ratios)[0]:.2f}% to {100 * max(ratios)[0]:.2f}%"
        for ratio, x, y in ratios:
            if not low <= ratio <= high:
                missed.append(f"{name} {100 * ratio:.2f}% in the window at ({x:.0f}, {y:.0f}) um")
    print(line)

if len(list(layout.each_top_cell())) != 1:
    print("fill: the layout has more than one top cell")
    sys.exit(1)
layout.write(arguments.output_gds)
print(f"fill: wrote {arguments.output_gds} after {time.time() - started:.0f} s")
if missed:
    print(f"fill: {len(missed)} density limits missed: {'; '.join(missed[:12])}")
    sys.exit(1)
