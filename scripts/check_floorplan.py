#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# The placed design carries the placement repairs on top of the netlist
# that sized the core, so utilization may sit a little above the target.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 4.0
SQUARE_TOLERANCE_UM = 4.0
CHAIN_SPREAD = 0.05
GROUP_SHARE = 0.30
TM2_WIDE_UM = 5.0
TM2_SPACING_UM = 5.0
TM2_RUN_UM = 50.0
STRAP_MIN_UM = 20.0
# the macro grids reach past their halo by a strap end
SRAM_GRID_MARGIN_UM = 10.0

BANK_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TABLE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK_ORIENT = {"west": "W", "north": "N", "east": "E", "south": "FS"}
PIN_SIDE = {"N": "south", "FN": "south", "FS": "north", "S": "north", "W": "east", "FE": "east", "E": "west", "FW": "west"}

failures = []


def fail(rule, message):
    failures.append((rule, message))
    print("FAIL %s: %s" % (rule, message))


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def lef_files(path):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    files = []
    with open(path) as handle:
        for match in re.finditer(r"\$(kit|platform)(/\S+\.lef)", handle.read()):
            files.append((kit if match.group(1) == "kit" else platform) + match.group(2))
    return files


def lef_sizes(files):
    sizes = {}
    classes = {}
    for name in files:
        macro = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    design = {"components": {}, "nets": defaultdict(list), "rows": [], "blockages": [], "regions": {},
              "special": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4] if len(numbers) == 4 else [numbers[0], numbers[1], numbers[4], numbers[5]]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
                section = words[0]
                statement = ""
            elif words[0] == "END":
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, float(x), float(y), orient)
        else:
            name, master = text.split()[1:3]
            design["components"][name] = (master, None, None, None)
    elif section == "NETS":
        name = text.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
            design["nets"][name].append((inst, pin))
    elif section == "BLOCKAGES":
        numbers = [float(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for n in n]
        if "PLACEMENT" in text and "SOFT" in text:
            design["blockages"].append(numbers[:4])
    elif section == "REGIONS":
        name = text.split()[1]
        numbers = [float(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for n in n]
        design["regions"][name] = numbers[:4]
    elif section == "SPECIALNETS":
        net = text.split()[1]
        for part in re.split(r"\+ ROUTED|NEW", text)[1:]:
            match = re.match(r"\s*(\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", part)
            if match:
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                design["special"].append((net, layer, float(width), float(x1), float(y1), float(x2), float(y2)))


def box_of(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    dbu = design["dbu"]
    return [x / dbu, y / dbu, x / dbu + width, y / dbu + height]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed-def", help="placed design whose cells count for utilization when --def is "
                        "a routed one (the revision stamp has no placement of its own: its placement is the "
                        "release's, and the cells that the tree, routing and the stamp add are reported beside)")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="chain order written by the flow, compared with the traced chains")
    parser.add_argument("--inject", metavar="FAULTS",
                        help="check a copy of the design with these faults put in; exit 1 only if each one is reported")
    args = parser.parse_args()
    if args.inject:
        return check_faults(args)
    check(args, [])
    return finish()


# With injected faults the exit code is turned around for CI, which expects
# this run to fail: a run that cannot read its inputs, or lets a fault
# through, exits 0 so that the inverted test fails.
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
    print("check_floorplan: %d failures, every one of the %d injected faults reported" % (len(failures), len(faults)))
    return 1


FAULT_RULES = {"pad": "pads", "orient": "macros", "chain": "chains", "setting": "layers"}


def read_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in FAULT_RULES:
                raise ValueError("unknown fault '%s' in %s" % (line.strip(), path))
            faults.append((FAULT_RULES[words[0]], words))
    return faults


def inject(design, values, sizes, faults):
    """Puts each fault into the parsed design or settings; returns the registers removed."""
    components = design["components"]
    dbu = design["dbu"]
    removed = set()
    for rule, words in faults:
        if words[0] == "pad":
            # the pad goes to the mirror place across the die centre
            master, x, y, orient = components[words[1]]
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            die = design["die"]
            components[words[1]] = (master, die[2] + die[0] - x - width * dbu, die[3] + die[1] - y - height * dbu, orient)
        elif words[0] == "orient":
            banks = sorted((n for n, c in components.items() if c[0] == BANK_MASTER), key=natural)
            name = banks[int(words[2])]
            master, x, y, orient = components[name]
            components[name] = (master, x, y, words[3])
        elif words[0] == "chain":
            removed |= cut_chain(design, int(words[1]), int(words[2]))
        elif words[0] == "setting":
            values[words[1]] = " ".join(words[2:])
    return removed


def cut_chain(design, chain, count):
    """Removes the last registers of a chain and moves its scan-out stage up to the new end."""
    registers, stage = trace_chains(design)[0][chain]
    if stage is None or len(registers) <= count:
        raise ValueError("chain %d cannot lose %d registers" % (chain, count))
    cut = set(registers[-count:])
    new_end = registers[-count - 1]
    for net, pins in design["nets"].items():
        pins[:] = [(inst, pin) for inst, pin in pins if inst not in cut and (inst, pin) != (stage, "SCD")]
        if (new_end, "Q") in pins:
            pins.append((stage, "SCD"))
    for name in cut:
        del design["components"][name]
    return cut


def check(args, faults):
    values = settings(args.settings)
    sizes, classes = lef_sizes(lef_files(args.settings))
    design = read_def(args.def_file)
    removed = inject(design, values, sizes, faults)
    dbu = design["dbu"]
    components = design["components"]

    # Core: the outline of the placement rows
    xs = [x / dbu for x, y, count, step in design["rows"]] + [(x + count * step) / dbu for x, y, count, step in design["rows"]]
    ys = [y / dbu for x, y, count, step in design["rows"]]
    row_height = float(values["row_height"])
    core = [min(xs), min(ys), max(xs), max(ys) + row_height]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    print("core %.2f x %.2f um, die %.0f x %.0f um" % (core_w, core_h, (design["die"][2] - design["die"][0]) / dbu,
                                                      (design["die"][3] - design["die"][1]) / dbu))
    if abs(core_w - core_h) > SQUARE_TOLERANCE_UM:
        fail("core", "core is %.2f x %.2f um, not square within %.1f um" % (core_w, core_h, SQUARE_TOLERANCE_UM))

    # Utilization of cells and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail("cells", "%s: master %s has no LEF" % (name, master))
            continue
        size = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macro_area += size
        elif classes.get(master) == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += size
        if x is None:
            fail("cells", "%s is not placed" % name)
    utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h)
    if args.placed_def:
        print("utilization of %s %.1f%% (cells %.0f um2), counted below from the placed design %s"
              % (args.def_file, utilization, cell_area, args.placed_def))
        cell_area = 0.0
        for name, (master, x, y, orient) in read_def(args.placed_def)["components"].items():
            if master not in sizes:
                fail("cells", "%s in the placed design: master %s has no LEF" % (name, master))
            elif classes.get(master) == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                cell_area += sizes[master][0] * sizes[master][1]
        utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h)
    target = 100.0 * float(values["target_utilization"])
    print("utilization %.1f%% (cells %.0f um2, macros %.0f um2), target %.1f%%" % (utilization, cell_area, macro_area, target))
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        fail("cells", "utilization %.1f%% is outside %.1f%% -%.0f/+%.0f" % (utilization, target, UTILIZATION_BELOW, UTILIZATION_ABOVE))

    # Pads: side and order from the pad table
    die = [v / dbu for v in design["die"]]
    band = float(values["bondpad_size"]) + float(values["sealring_space"]) + float(values["pad_length"])
    by_side = defaultdict(list)
    with open(args.pads) as handle:
        for row in csv.DictReader(handle):
            name = row["instance"]
            if name not in components or components[name][1] is None:
                fail("pads", "pad %s is missing or unplaced" % name)
                continue
            master, x, y, orient = components[name]
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            centre_x = x / dbu + width / 2.0
            centre_y = y / dbu + height / 2.0
            side = ("west" if centre_x < die[0] + band else "east" if centre_x > die[2] - band
                    else "south" if centre_y < die[1] + band else "north" if centre_y > die[3] - band else "core")
            if side != row["side"]:
                fail("pads", "pad %s is on the %s side, the pad table says %s" % (name, side, row["side"]))
            by_side[row["side"]].append((int(row["slot"]), centre_y if side in ("west", "east") else centre_x, name))
    for side, pads in by_side.items():
        along = [place for slot, place, name in sorted(pads)]
        if along != sorted(along):
            fail("pads", "pads on the %s side are not in slot order" % side)

    # Macros: banks by port, on their port's side, turned as the plan says
    banks = sorted((n for n, c in components.items() if c[0] == BANK_MASTER), key=natural)
    tables = sorted((n for n, c in components.items() if c[0] == TABLE_MASTER), key=natural)
    if len(banks) != 8 or len(tables) != 3:
        fail("macros", "%d banks and %d slot-table copies, 8 and 3 expected" % (len(banks), len(tables)))
        return
    port_side = {}
    with open(args.pads) as handle:
        for row in csv.DictReader(handle):
            match = re.match(r"rmii(\d)_", row["signal"])
            if match:
                port_side[int(match.group(1))] = row["side"]
    boxes = {name: box_of(design, sizes, name) for name in banks + tables}
    for port, name in enumerate(banks):
        side = port_side[port]
        box = boxes[name]
        orient = components[name][3]
        gap = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}[side]
        if abs(gap) > 0.01:
            fail("macros", "bank of port %d is %.2f um off the %s core edge" % (port, gap, side))
        if orient != BANK_ORIENT[side]:
            fail("macros", "bank of port %d is %s, the %s side wants %s" % (port, orient, side, BANK_ORIENT[side]))
    for name in tables:
        if components[name][3] != "N":
            fail("macros", "slot-table copy %s is %s, pins down (N) expected" % (name, components[name][3]))
        box = boxes[name]
        if core[2] - box[2] > 0.01 or box[3] < core[1] + core_h / 2 or box[0] < core[0] + core_w / 2 - 400:
            fail("macros", "slot-table copy %s is not in the north-east corner" % name)
    if abs(core[3] - boxes[tables[0]][3]) > 0.01:
        fail("macros", "copy A is not against the north edge")

    # Channels between macro neighbours: a pin edge faces its own channel
    # free of blockage, every other gap is wide enough and softly blocked
    free_channel = float(values["free_channel"])
    table_channel = float(values["table_channel"])
    names = banks + tables
    soft = [[v / dbu for v in b] for b in design["blockages"]]
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail("channels", "%s overlaps %s" % (first, second))
                continue
            for axis in (0, 1):
                other = 1 - axis
                if not (a[other] < b[other + 2] and b[other] < a[other + 2]):
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                if gap > 300.0:
                    continue
                low_name, high_name = (first, second) if low is a else (second, first)
                faces = ((PIN_SIDE[components[low_name][3]] == ("east" if axis == 0 else "north"))
                         or (PIN_SIDE[components[high_name][3]] == ("west" if axis == 0 else "south")))
                span = [max(a[other], b[other]), min(a[other + 2], b[other + 2])]
                region = [0.0] * 4
                region[axis], region[axis + 2] = low[axis + 2], high[axis]
                region[other], region[other + 2] = span
                blocked = any(overlap(region, box) > 0.5 * max(area(region), 1e-9) for box in soft)
                need = table_channel if faces and TABLE_MASTER in (components[low_name][0], components[high_name][0]) else free_channel
                if gap < need - 0.01:
                    fail("channels", "gap of %.1f um between %s and %s, %.0f needed" % (gap, low_name, high_name, need))
                if faces and any(overlap(region, box) > 0 for box in soft):
                    fail("channels", "a blockage lies in the pin channel between %s and %s" % (low_name, high_name))
                if not faces and not blocked:
                    fail("channels", "the gap between %s and %s faces no pins and has no soft blockage" % (low_name, high_name))

    # Capture regions sit at the pin edges
    regions = [[v / dbu for v in r] for r in design["regions"].values()]
    for name in names:
        box = boxes[name]
        side = PIN_SIDE[components[name][3]]
        edge = {"south": [box[0], box[1] - 1, box[2], box[1]], "north": [box[0], box[3], box[2], box[3] + 1],
                "west": [box[0] - 1, box[1], box[0], box[3]], "east": [box[2], box[1], box[2] + 1, box[3]]}[side]
        if not any(overlap(edge, region) > 0 for region in regions):
            fail("regions", "no capture region in front of the pins of %s" % name)

    # Supply wires: Metal5 only over the SRAMs, TopMetal2 spacing (TM2.bR)
    tm2 = []
    for net, layer, width, x1, y1, x2, y2 in design["special"]:
        if width == 0:
            continue
        half = width / 2.0 / dbu
        x1, y1, x2, y2 = x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu
        if y1 == y2:
            rect = [min(x1, x2), y1 - half, max(x1, x2), y1 + half]
        else:
            rect = [x1 - half, min(y1, y2), x1 + half, max(y1, y2)]
        # via stacks leave short landing shapes on the middle layers
        if max(rect[2] - rect[0], rect[3] - rect[1]) < STRAP_MIN_UM:
            continue
        if layer == "Metal5" and not any(overlap(rect, grow(boxes[n], SRAM_GRID_MARGIN_UM)) >= area(rect) - 1e-6 for n in names):
            fail("supplies", "supply wire of %s on Metal5 outside the SRAMs at (%.1f, %.1f)" % (net, rect[0], rect[1]))
        if layer in ("Metal2", "Metal3", "Metal4"):
            fail("supplies", "supply wire of %s on %s at (%.1f, %.1f)" % (net, layer, rect[0], rect[1]))
        if layer == "TopMetal2":
            tm2.append((net, rect))
    for i, (net_a, a) in enumerate(tm2):
        for net_b, b in tm2[i + 1:]:
            wide = min(a[3] - a[1], a[2] - a[0]) > TM2_WIDE_UM or min(b[3] - b[1], b[2] - b[0]) > TM2_WIDE_UM
            if not wide:
                continue
            for axis in (0, 1):
                other = 1 - axis
                run = min(a[axis + 2], b[axis + 2]) - max(a[axis], b[axis])
                spacing = max(a[other], b[other]) - min(a[other + 2], b[other + 2])
                if run > TM2_RUN_UM and 0 < spacing < TM2_SPACING_UM - 1e-6:
                    fail("supplies", "TopMetal2 lines of %s and %s run %.0f um side by side %.2f um apart" % (net_a, net_b, run, spacing))

    # Signal layers, and only Metal5 across the SRAMs
    low = values.get("min_signal_layer")
    high = values.get("max_signal_layer")
    if high != "Metal5" or low not in ("Metal1", "Metal2"):
        fail("layers", "signal layers are %s to %s, Metal1 to Metal5 allowed" % (low, high))
    over_macros = values.get("macro_signal_layers")
    if over_macros is None:
        fail("layers", "the settings do not say which layers may cross the SRAMs (macro_signal_layers)")
    elif over_macros.split() != ["Metal5"]:
        fail("layers", "signals may cross the SRAMs on %s, only Metal5 allowed" % over_macros)

    check_chains(design, args.chains, removed)


def trace_chains(design):
    """Follows each chain from its scan-in pad: registers in order, the scan-out stage, and faults met."""
    components = design["components"]
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    scan_cells = {n for n, c in components.items() if c[0].startswith("sg13g2_sdf")}
    seen = set()
    chains = []
    problems = []
    for chain in range(8):
        net = pin_net.get(("u_pad_rmii%d_rxd_0" % chain, "p2c"))
        stage_candidates = scan_out_stages(design, pin_net, chain, scan_cells)
        registers = []
        stage = None
        while net is not None:
            following, stages = scan_sinks(design, pin_net, net, scan_cells, stage_candidates)
            if registers and len(following) > 1:
                problems.append("chain %d forks after %d registers" % (chain, len(registers)))
            if not following:
                if registers and not stages:
                    problems.append("chain %d ends after %d registers on no scan-out stage" % (chain, len(registers)))
                stage = stages[0] if stages else None
                if stage is not None:
                    seen.add(stage)
                break
            inst = following[0]
            if inst.startswith("inverted scan path"):
                problems.append("chain %d: %s after %d registers" % (chain, inst, len(registers)))
                break
            if inst in seen:
                problems.append("chain %d meets %s twice" % (chain, inst))
                break
            seen.add(inst)
            registers.append(inst)
            net = pin_net.get((inst, "Q"))
        chains.append((registers, stage))
    missing = scan_cells - seen
    if missing:
        problems.append("%d scan registers are in no chain, first %s" % (len(missing), sorted(missing)[0]))
    return chains, problems, len(scan_cells)


# Lock-up latches between shift groups pass the scan path from D to Q
LOCKUP_LATCH = "sg13g2_dllrq_"

# Cells that pass a net on unchanged in value, or inverted
REPEATERS = (("sg13g2_buf_", "X", 0), ("sg13g2_dlygate", "X", 0), ("sg13g2_inv_", "Y", 1))


def repeater(master):
    """Output pin and inversion of a buffer, delay cell or inverter, else None."""
    for prefix, output, inverts in REPEATERS:
        if master.startswith(prefix):
            return output, inverts
    return None


def scan_out_stages(design, pin_net, chain, scan_cells):
    """Scan registers whose D reads the chain's scan-in pad and whose Q reaches its scan-out pad's test mux."""
    components = design["components"]
    drivers = {}
    pins_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("X", "Y", "Q", "p2c"):
                drivers[net] = inst
            else:
                pins_of[inst].append(net)

    # the scan-out pad's fan-in, a few gates deep, since the test-mode select
    # may be a mux or and-or gates
    mux_nets = set()
    nets = [pin_net.get(("u_pad_rmii%d_txd_0" % chain, "c2p"))]
    for level in range(4):
        inputs = []
        for current in nets:
            driver = drivers.get(current)
            if current is None or driver is None:
                continue
            mux_nets.add(current)
            if driver in scan_cells:
                continue
            inputs += [net for net in pins_of[driver] if net != current]
        nets = inputs
    scan_in = pin_net.get(("u_pad_rmii%d_rxd_0" % chain, "p2c"))
    stages = set()
    todo = [(scan_in, 0)] if scan_in is not None else []
    while todo:
        current, inverted = todo.pop()
        for inst, pin in design["nets"][current]:
            passes = repeater(components[inst][0])
            if pin == "D" and not inverted and inst in scan_cells and pin_net.get((inst, "Q")) in mux_nets:
                stages.add(inst)
            elif pin == "A" and passes and (inst, passes[0]) in pin_net:
                todo.append((pin_net[(inst, passes[0])], inverted ^ passes[1]))
    return stages


def check_chains(design, chain_file, removed):
    chains, problems, scan_count = trace_chains(design)
    for problem in problems:
        fail("chains", problem)
    lengths = [len(registers) for registers, stage in chains]
    print("chain lengths %s, %d scan registers" % (lengths, scan_count))
    if min(lengths) == 0 or max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        fail("chains", "chain lengths %d to %d differ by more than 5%%" % (min(lengths), max(lengths)))
    groups = [lengths[2 * g] + lengths[2 * g + 1] for g in range(4)]
    total = max(sum(groups), 1)
    if max(groups) > GROUP_SHARE * total:
        fail("chains", "a shift group holds %.1f%% of the scan registers" % (100.0 * max(groups) / total))
    if chain_file:
        with open(chain_file) as handle:
            written = defaultdict(int)
            for line in handle:
                words = line.split()
                if words[3] not in removed:
                    written[int(words[0])] += 1
        if [written[c] for c in range(8)] != lengths:
            fail("chains", "the flow's chain list %s differs from the traced chains" % [written[c] for c in range(8)])


def scan_sinks(design, pin_net, net, scan_cells, stage_candidates):
    """Scan inputs that a net reaches, through buffers, with the scan-out stage apart."""
    components = design["components"]
    following = []
    stages = []
    todo = [(net, 0)]
    while todo:
        current, inverted = todo.pop()
        for inst, pin in design["nets"][current]:
            passes = repeater(components[inst][0])
            if pin == "SCD" and inverted:
                following.append("inverted scan path into %s" % inst)
            elif pin == "SCD" and inst in stage_candidates:
                stages.append(inst)
            elif pin == "SCD":
                following.append(inst)
            elif pin == "A" and passes and (inst, passes[0]) in pin_net:
                todo.append((pin_net[(inst, passes[0])], inverted ^ passes[1]))
            elif pin == "D" and components[inst][0].startswith(LOCKUP_LATCH) and (inst, "Q") in pin_net:
                todo.append((pin_net[(inst, "Q")], inverted))
    return following, stages


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area([max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])])


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def finish():
    if failures:
        print("check_floorplan: %d failures" % len(failures))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
