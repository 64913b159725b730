#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, with gated and ungated flops apart."""

import argparse
import re
import sys
from collections import defaultdict

# Units by instance name, first match wins
UNITS = [
    ("receive MACs", r"u_core\.g_port\[\d\]\.u_port\.u_rx_mac\."),
    ("receive FIFOs", r"u_core\.g_port\[\d\]\.u_port\.u_rx_fifo\."),
    ("port writers", r"u_core\.g_port\[\d\]\.u_port\.u_writer\."),
    ("descriptor tables", r"u_core\.g_port\[\d\]\.u_port\.u_desc\."),
    ("bank ports", r"u_core\.g_port\[\d\]\.u_port\.u_bank\."),
    ("guardians", r"u_core\.g_port\[\d\]\.u_port\.u_guardian\."),
    ("transmit FIFOs", r"u_core\.g_port\[\d\]\.u_port\.u_tx_fifo\."),
    ("transmit MACs", r"u_core\.g_port\[\d\]\.u_port\.u_tx_mac\."),
    ("port event synchronizers", r"u_core\.g_port\[\d\]\.u_port\.u_(abort|cut)_event\."),
    ("mover", r"u_core\.u_mover\."),
    ("crossbar", r"u_core\.u_crossbar\."),
    ("schedule engine", r"u_core\.u_sched\."),
    ("slot table", r"u_core\.u_slot_table\."),
    ("configuration", r"u_core\.u_cfg\."),
    ("status counters", r"u_core\.u_status\."),
    ("clock and reset control", r"u_core\.u_(reset|clock)\."),
    ("scan ends and hand-on", r"(scan_|u_core\.g_port\[\d\]\.u_scan_out\.)"),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]

FLOP = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp|dfrbp|dllrq|dlhq|dlhrq)")
GATE = re.compile(r"^sg13g2_s?lgcp")
PAD = re.compile(r"^sg13g2_IOPad")
MACRO = re.compile(r"^RM_IHPSG13")
# cells that pass a clock on: buffers, inverters, the hub muxes, the stagger
# delay cells and the gates
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|mux2|dlygate|s?lgcp)")
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain(name)
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power budget: {path}: header {header} is not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power budget: {path}:{number}: {len(fields)} fields, 6 expected")
            try:
                rows[plain(fields[0])] = (fields[1], float(fields[5]))
            except ValueError:
                sys.exit(f"power budget: {path}:{number}: unreadable power {fields[5]!r}")
    if not rows:
        sys.exit(f"power budget: {path} holds no instance")
    return rows


def read_netlist(path):
    """Each instance's cell and pin nets, and each net's driving instance."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in pins.items()})
    if not instances:
        sys.exit(f"power budget: {path} holds no cell instance")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "p2c"):
                drivers[net] = name
    return instances, drivers


def clock_cone(instances, drivers):
    """Clock-network cells, each flop's gate (or None), each clock cell's sinks."""
    clock_cells = set()
    flop_gate = {}
    sinks = defaultdict(set)

    def walk(net, sink):
        gate = None
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            driver = drivers[net]
            cell, pins = instances[driver]
            if not CLOCK_PASS.match(cell):
                break
            clock_cells.add(driver)
            sinks[driver].add(sink)
            if GATE.match(cell):
                if gate is None:
                    gate = driver
                net = pins.get("CLK")
            elif cell.startswith("sg13g2_mux2"):
                # the hub muxes: either input leads to a pad, follow A0
                net = pins.get("A0")
            else:
                net = pins.get("A")
        return gate

    for name, (cell, pins) in instances.items():
        if FLOP.match(cell):
            clock = pins.get("CLK") or pins.get("GATE_N") or pins.get("GATE")
            flop_gate[name] = walk(clock, name) if clock else None
        elif MACRO.match(cell) and "A_CLK" in pins:
            walk(pins["A_CLK"], name)
    return clock_cells, flop_gate, sinks


# Assumptions of the plan: a flop behind a gate keeps this share of its
# ungated power (release 1.1's FIFO entries keep about 1%, and the new gates
# open more often), and a gate with its enable costs about what release
# 1.1's 124 gates cost each (0.20 mW in all)
GATED_SHARE = 0.10
GATE_MW = 0.0017


def register_key(name):
    """A flop's register name without the cell-type suffix that synthesis adds."""
    return re.sub(r"\$_\w+_$", "", name)


def plan_lines(netlist, power, flop_gate, units, instances):
    gated_instances, gated_drivers = read_netlist(netlist)
    _, gated_flop_gate, _ = clock_cone(gated_instances, gated_drivers)
    gated_registers = {register_key(name) for name, gate in gated_flop_gate.items() if gate is not None}
    new_gates = defaultdict(int)
    for name, (cell, _) in gated_instances.items():
        if GATE.match(cell):
            new_gates[unit_of(name) or "top level"] += 1
    old_gates = defaultdict(int)
    for name, (cell, _) in instances.items():
        if GATE.match(cell):
            old_gates[unit_of(name) or "top level"] += 1

    plan = defaultdict(lambda: defaultdict(float))
    for name, (cell, watts) in power.items():
        if not FLOP.match(cell) or flop_gate.get(name) is not None:
            continue
        unit = unit_of(name) or "top level"
        plan[unit]["ungated"] += 1
        if register_key(name) in gated_registers:
            plan[unit]["count"] += 1
            plan[unit]["mw"] += watts * 1000.0

    lines = [
        ".. list-table:: Expected saving by unit",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Flops to gate",
        "     - Their power (mW)",
        "     - Flop saving (mW)",
        "     - Own clock tree saving (mW)",
        "     - New gates",
        "     - Gate cost (mW)",
        "     - Net saving (mW)",
    ]
    total = 0.0
    for name in [unit for unit, _ in UNITS] + ["top level"]:
        row = plan.get(name)
        if not row or row["count"] == 0:
            continue
        flop_saving = row["mw"] * (1.0 - GATED_SHARE)
        tree_saving = units[name]["tree_mw"] * row["count"] / row["ungated"] * (1.0 - GATED_SHARE)
        gates = new_gates[name] - old_gates[name]
        net = flop_saving + tree_saving - gates * GATE_MW
        total += net
        lines += [
            f"   * - {name}",
            f"     - {int(row['count']):,} of {int(row['ungated']):,}",
            f"     - {row['mw']:.2f}",
            f"     - {flop_saving:.2f}",
            f"     - {tree_saving:.2f}",
            f"     - {gates}",
            f"     - {gates * GATE_MW:.2f}",
            f"     - {net:.2f}",
        ]
    before = sum(watts for _, watts in power.values()) * 1000.0
    lines += ["   * - Total", "     -", "     -", "     -", "     -", "     -", "     -", f"     - {total:.2f}", ""]
    lines += [f"Expected power after gating: {before:.2f} - {total:.2f} = {before - total:.2f} mW "
              f"(a gated flop keeping {GATED_SHARE:.0%} of its power, {GATE_MW * 1000:.1f} uW a new gate).", ""]
    print(f"power budget: plan saves {total:.2f} mW, {before:.2f} mW to {before - total:.2f} mW")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the final netlist that the run read")
    parser.add_argument("--title", required=True, help="heading of the generated table")
    parser.add_argument("--source", required=True, help="run named in the generated header")
    parser.add_argument("--output", required=True)
    parser.add_argument("--plan", metavar="NETLIST",
                        help="a netlist of the gated design: adds the expected saving by unit from this run's figures")
    args = parser.parse_args()

    power = read_instances(args.instances)
    instances, drivers = read_netlist(args.netlist)
    # fill, pad ring fillers, corners and bond pads are physical cells only
    physical = ("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler", "sg13g2_Corner", "bondpad")
    missing = [name for name, (cell, _) in power.items() if name not in instances and not cell.startswith(physical)]
    if len(missing) > 0.001 * len(power):
        sys.exit(f"power budget: {len(missing)} instances of the table are not in the netlist, e.g. {missing[:3]}")
    clock_cells, flop_gate, sinks = clock_cone(instances, drivers)

    groups = defaultdict(float)
    group_count = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    for name, (cell, watts) in power.items():
        milliwatts = watts * 1000.0
        unit = unit_of(name)
        if FLOP.match(cell):
            gated = flop_gate.get(name) is not None
            group = "flops behind a gate" if gated else "flops, ungated"
            key = "gated" if gated else "ungated"
            units[unit or "top level"][key + "_mw"] += milliwatts
            units[unit or "top level"][key + "_count"] += 1
        elif GATE.match(cell):
            group = "clock gates"
            units[unit or "top level"]["gates_mw"] += milliwatts
            units[unit or "top level"]["gates_count"] += 1
        elif name in clock_cells:
            group = "clock tree"
            sink_units = {unit_of(sink) for sink in sinks[name]}
            owner = sink_units.pop() if len(sink_units) == 1 else None
            units[owner or "shared clock tree"]["tree_mw"] += milliwatts
        elif PAD.match(cell):
            group = "pads"
        elif MACRO.match(cell):
            group = "SRAMs"
        else:
            group = "other cells"
        groups[group] += milliwatts
        group_count[group] += 1

    total = sum(groups.values())
    lines = [
        f".. Generated by scripts/power_budget.py from {args.source}; do not edit.",
        "",
        args.title,
        "~" * len(args.title),
        "",
        ".. list-table:: Power by group",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Cells",
        "     - Power (mW)",
    ]
    order = ["flops, ungated", "flops behind a gate", "clock tree", "clock gates", "pads", "SRAMs", "other cells"]
    for group in order:
        lines += [f"   * - {group}", f"     - {group_count[group]:,}", f"     - {groups[group]:.2f}"]
    lines += ["   * - Total", f"     - {sum(group_count.values()):,}", f"     - {total:.2f}", ""]

    lines += [
        ".. list-table:: Flops, gates and leaf clock tree by unit",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Flops ungated",
        "     - mW",
        "     - Flops gated",
        "     - mW",
        "     - Gates",
        "     - mW",
        "     - Own clock tree (mW)",
    ]
    names = [name for name, _ in UNITS] + ["top level", "shared clock tree"]
    for name in names:
        row = units.get(name)
        if not row:
            continue
        lines += [
            f"   * - {name}",
            f"     - {int(row['ungated_count']):,}",
            f"     - {row['ungated_mw']:.2f}",
            f"     - {int(row['gated_count']):,}",
            f"     - {row['gated_mw']:.2f}",
            f"     - {int(row['gates_count'])}",
            f"     - {row['gates_mw']:.2f}",
            f"     - {row['tree_mw']:.2f}",
        ]
    lines.append("")
    if args.plan:
        lines += plan_lines(args.plan, power, flop_gate, units, instances)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"power budget: {total:.2f} mW, " + ", ".join(f"{group} {groups[group]:.2f}" for group in order))


if __name__ == "__main__":
    main()
