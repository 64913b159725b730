#!/usr/bin/env python3
"""Holds the routed DEF to the square core, its utilization and the pad table."""

import argparse
import csv
import re
import sys
from collections import defaultdict

import check_floorplan as floorplan

SLOTS = 21
SIDES = ("west", "north", "east", "south")
# inward direction of each side, and the direction in which its slots count
INWARD = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}
ALONG = {"west": 1, "east": 1, "south": 0, "north": 0}
# where each orientation sends a cell's own +x and +y axes
AXES = {
    "N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "W": ((0, 1), (-1, 0)), "E": ((0, -1), (1, 0)),
    "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0)),
}
CORNER_MASTER = "sg13g2_Corner"
FILLER_PREFIX = "sg13g2_Filler"
PAD_PREFIX = "sg13g2_IOPad"
# placement rounds each slot's start to a whole micron
SLOT_TOLERANCE_UM = 1.0
EDGE_TOLERANCE_UM = 0.01

failures = []


def fail(rule, message):
    failures.append((rule, message))
    print("FAIL %s: %s" % (rule, message))


def lef_subclasses(files):
    """CLASS line of every macro, for instance ('CORE', 'ANTENNACELL')."""
    subclasses = {}
    macro = None
    for name in files:
        with open(name) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    subclasses[macro] = tuple(words[1:])
    return subclasses


def macro_halo(path):
    """The halo that the flow cuts the rows back by around every macro."""
    with open(path) as handle:
        match = re.search(r"^\s*cut_rows\s+-halo_width_x\s+(\S+)\s+-halo_width_y\s+(\S+)", handle.read(), re.M)
    if not match:
        raise ValueError("%s has no cut_rows -halo_width_x X -halo_width_y Y" % path)
    return float(match.group(1)), float(match.group(2))


def read_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "slot" and len(words) == 3:
                faults.append(("pads", words))
            elif words[0] == "core" and len(words) == 2:
                faults.append(("core", words))
            else:
                raise ValueError("unknown fault '%s' in %s" % (line.strip(), path))
    return faults


def inject(design, faults, pitch_of):
    """Puts each fault into the parsed design."""
    dbu = design["dbu"]
    for rule, words in faults:
        if words[0] == "slot":
            # the pad moves along its side by a whole number of slots
            master, x, y, orient = design["components"][words[1]]
            side, step = pitch_of(words[1])
            shift = int(words[2]) * step * dbu
            if ALONG[side] == 0:
                x += shift
            else:
                y += shift
            design["components"][words[1]] = (master, x, y, orient)
        elif words[0] == "core":
            # every row loses sites at its east end, so the core narrows
            cut = float(words[1]) * dbu
            design["rows"] = [(x, y, count - int(round(cut / site)), site) for x, y, count, site in design["rows"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", required=True, help="the flow's macro script, which sets the row halo")
    parser.add_argument("--inject", metavar="FAULTS",
                        help="check a copy of the design with these faults put in; exit 1 only if each one is reported")
    args = parser.parse_args()
    if args.inject:
        return check_faults(args)
    try:
        check(args, [])
    except (OSError, ValueError, KeyError) as error:
        fail("input", "the check could not run: %s: %s" % (type(error).__name__, error))
    if failures:
        print("check_outline: %d failures" % len(failures))
        return 1
    print("check_outline: pass")
    return 0


# With injected faults the exit code is turned around, as for the floorplan
# check: a run that cannot read its inputs, or lets a fault through, exits 0
def check_faults(args):
    try:
        faults = read_faults(args.inject)
        check(args, faults)
    except Exception as error:
        print("inject: the check did not run: %s: %s" % (type(error).__name__, error))
        return 0
    reported = {rule for rule, message in failures}
    missed = [fault for fault in faults if fault[0] not in reported]
    for fault in missed:
        print("inject: fault '%s' was not reported" % " ".join(fault[1]))
    if not faults or missed:
        return 0
    print("check_outline: %d failures, every one of the %d injected faults reported" % (len(failures), len(faults)))
    return 1


def check(args, faults):
    values = floorplan.settings(args.settings)
    files = floorplan.lef_files(args.settings)
    sizes, classes = floorplan.lef_sizes(files)
    subclasses = lef_subclasses(files)
    halo_x, halo_y = macro_halo(args.macros)
    design = floorplan.read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    die = [v / dbu for v in design["die"]]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    ring_offset = float(values["bondpad_size"]) + float(values["sealring_space"])
    pad_length = float(values["pad_length"])
    row_start = ring_offset + pad_length
    pitch = {"west": (die_h - 2 * row_start) / SLOTS, "east": (die_h - 2 * row_start) / SLOTS,
             "north": (die_w - 2 * row_start) / SLOTS, "south": (die_w - 2 * row_start) / SLOTS}

    with open(args.pads) as handle:
        table = list(csv.DictReader(handle))
    side_of = {row["instance"]: row["side"] for row in table}
    inject(design, faults, lambda name: (side_of[name], pitch[side_of[name]]))

    # Core: the outline of the placement rows
    row_height = float(values["row_height"])
    site_width = float(values["site_width"])
    rows = design["rows"]
    if not rows:
        raise ValueError("%s has no rows" % args.def_file)
    xs = [x / dbu for x, y, count, step in rows] + [(x + count * step) / dbu for x, y, count, step in rows]
    ys = [y / dbu for x, y, count, step in rows]
    core = [min(xs), min(ys), max(xs), max(ys) + row_height]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    core_area = core_w * core_h
    print("die %.2f x %.2f um, %.4f mm2; core %.2f x %.2f um, %.4f mm2"
          % (die_w, die_h, die_w * die_h / 1e6, core_w, core_h, core_area / 1e6))
    if abs(core_w - core_h) > max(row_height, site_width) + 1e-6:
        fail("core", "core is %.2f x %.2f um, not square within one row (%.2f um)" % (core_w, core_h, row_height))

    # Utilization
    cell_area = 0.0
    antenna_area = 0.0
    cell_count = 0
    left_out = defaultdict(int)
    macro_area = 0.0
    blocked_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail("cells", "%s: master %s has no LEF" % (name, master))
            continue
        width, height = sizes[master]
        kind = subclasses.get(master, ())
        if kind[:1] == ("BLOCK",):
            box = floorplan.box_of(design, sizes, name)
            macro_area += width * height
            blocked_area += floorplan.area([max(core[0], box[0] - halo_x), max(core[1], box[1] - halo_y),
                                            min(core[2], box[2] + halo_x), min(core[3], box[3] + halo_y)])
        elif kind[:1] == ("CORE",):
            if master.startswith(("sg13g2_fill", "sg13g2_decap")) or kind[1:2] in (("WELLTAP",), ("SPACER",)):
                left_out[master.rsplit("_", 1)[0]] += 1
                continue
            cell_area += width * height
            cell_count += 1
            if kind[1:2] == ("ANTENNACELL",):
                antenna_area += width * height
    free_area = core_area - blocked_area
    utilization = 100.0 * cell_area / free_area
    planned = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * float(values["target_utilization"])
    print("cells %d, %.0f um2 (antenna diodes %.0f um2 included; left out: %s)"
          % (cell_count, cell_area, antenna_area, ", ".join("%s %d" % item for item in sorted(left_out.items())) or "none"))
    print("SRAMs %.0f um2, with their %.1f x %.1f um halos inside the core %.0f um2" % (macro_area, halo_x, halo_y, blocked_area))
    print("standard-cell utilization = cells / (core - SRAMs with halos) = %.0f / (%.0f - %.0f) = %.1f%%"
          % (cell_area, core_area, blocked_area, utilization))
    print("cells and SRAMs over the core = (%.0f + %.0f) / %.0f = %.1f%%, the specification plans %.0f%%"
          % (cell_area, macro_area, core_area, planned, target))
    if not target - floorplan.UTILIZATION_BELOW <= planned <= target + floorplan.UTILIZATION_ABOVE:
        fail("cells", "cells and SRAMs fill %.1f%% of the core, outside %.0f%% -%.0f/+%.0f"
             % (planned, target, floorplan.UTILIZATION_BELOW, floorplan.UTILIZATION_ABOVE))

    check_pads(design, sizes, table, die, ring_offset, pad_length, pitch)


def placed_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    if x is None:
        return None
    return floorplan.box_of(design, sizes, name)


def check_pads(design, sizes, table, die, ring_offset, pad_length, pitch):
    components = design["components"]
    row_start = ring_offset + pad_length

    # Pad table itself: 21 slots a side, each once
    slots = defaultdict(list)
    for row in table:
        slots[row["side"]].append(int(row["slot"]))
    for side in SIDES:
        if sorted(slots[side]) != list(range(1, SLOTS + 1)):
            fail("pads", "the pad table's %s side does not hold slots 1 to %d once each" % (side, SLOTS))
    listed = {row["instance"] for row in table}
    for name, (master, x, y, orient) in components.items():
        if master.startswith(PAD_PREFIX) and name not in listed:
            fail("pads", "pad %s (%s) is not in the pad table" % (name, master))

    # Each pad: its cell, side, slot and a face towards the core
    ring = defaultdict(list)
    for row in table:
        name = row["instance"]
        if name not in components:
            fail("pads", "pad %s (%s) is not in the DEF" % (name, row["signal"]))
            continue
        master, x, y, orient = components[name]
        if master != row["cell"]:
            fail("pads", "pad %s is %s, the pad table says %s" % (name, master, row["cell"]))
        box = placed_box(design, sizes, name)
        if box is None:
            fail("pads", "pad %s is not placed" % name)
            continue
        side = row["side"]
        outer = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        depth = {"west": box[2] - box[0], "east": box[2] - box[0], "south": box[3] - box[1], "north": box[3] - box[1]}
        if abs(outer[side] - ring_offset) > EDGE_TOLERANCE_UM or abs(depth[side] - pad_length) > EDGE_TOLERANCE_UM:
            fail("pads", "pad %s is not in the %s pad row" % (name, side))
            continue
        axis = ALONG[side]
        low, high = box[axis] - die[axis], box[axis + 2] - die[axis]
        slot = int(((low + high) / 2.0 - row_start) // pitch[side]) + 1
        slot_low = row_start + (slot - 1) * pitch[side]
        inside = low >= slot_low - SLOT_TOLERANCE_UM and high <= slot_low + pitch[side] + SLOT_TOLERANCE_UM
        if slot != int(row["slot"]) or not inside:
            fail("pads", "pad %s (%s) is in slot %d of the %s side, the pad table says %s"
                 % (name, row["signal"], slot, side, row["slot"]))
        if AXES[orient][1] != INWARD[side]:
            fail("pads", "pad %s is %s and faces away from the core on the %s side" % (name, orient, side))
        ring[side].append((low, high, name))

    # Corners: one in each corner square, its inner corner towards the die centre
    corners = [name for name, component in components.items() if component[0] == CORNER_MASTER]
    seen = set()
    for name in corners:
        master, x, y, orient = components[name]
        box = placed_box(design, sizes, name)
        if box is None:
            fail("corners", "corner %s is not placed" % name)
            continue
        east = box[0] - die[0] > (die[2] - die[0]) / 2
        north = box[1] - die[1] > (die[3] - die[1]) / 2
        expected = [die[2] - row_start if east else die[0] + ring_offset, die[3] - row_start if north else die[1] + ring_offset]
        if abs(box[0] - expected[0]) > EDGE_TOLERANCE_UM or abs(box[1] - expected[1]) > EDGE_TOLERANCE_UM:
            fail("corners", "corner %s at (%.2f, %.2f) is not in its corner square" % (name, box[0], box[1]))
        x_axis, y_axis = AXES[orient]
        diagonal = (x_axis[0] + y_axis[0], x_axis[1] + y_axis[1])
        if diagonal != (-1 if east else 1, -1 if north else 1):
            fail("corners", "corner %s is %s and does not face the die centre" % (name, orient))
        seen.add((east, north))
    if len(corners) != 4 or len(seen) != 4:
        fail("corners", "%d corner cells in %d corners, one in each of the four expected" % (len(corners), len(seen)))

    # Fillers close every side from corner to corner without overlap
    fillers = 0
    for name, (master, x, y, orient) in components.items():
        if not master.startswith(FILLER_PREFIX):
            continue
        fillers += 1
        box = placed_box(design, sizes, name)
        if box is None:
            fail("fillers", "filler %s is not placed" % name)
            continue
        distance = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(distance, key=distance.get)
        axis = ALONG[side]
        ring[side].append((box[axis] - die[axis], box[axis + 2] - die[axis], name))
    for side in SIDES:
        cells = sorted(ring[side])
        position = row_start
        for low, high, name in cells:
            if low > position + EDGE_TOLERANCE_UM:
                fail("fillers", "the %s pad row has a gap of %.3f um before %s" % (side, low - position, name))
            elif low < position - EDGE_TOLERANCE_UM:
                fail("fillers", "%s overlaps its neighbour in the %s pad row by %.3f um" % (name, side, position - low))
            position = max(position, high)
        end = {"west": die[3] - die[1], "east": die[3] - die[1], "south": die[2] - die[0], "north": die[2] - die[0]}[side] - row_start
        if abs(position - end) > EDGE_TOLERANCE_UM:
            fail("fillers", "the %s pad row ends at %.3f um, the corner starts at %.3f um" % (side, position, end))
    print("pads %d on %d slots a side, %d corners, %d fillers"
          % (sum(1 for row in table if row["instance"] in components), SLOTS, len(corners), fillers))


if __name__ == "__main__":
    sys.exit(main())
