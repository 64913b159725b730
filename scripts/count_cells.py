#!/usr/bin/env python3
"""Count the standard cells of the flat gate netlist by design unit.

Registers, macros and cells that the RTL places keep their instance path in
the flat netlist, so their unit follows from the RTL's instance tree. Logic
cells have made-up names. Each one is counted with the nearest named cell
that it feeds, found by a breadth-first walk back from all named cells.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

# RTL module -> unit. A cell belongs to the unit of the innermost module on
# its instance path that this table names.
UNITS = {
    "rx_mac": "rx_mac",
    "rx_fifo": "rx FIFO + bank_writer",
    "bank_writer": "rx FIFO + bank_writer",
    "desc_table": "rx FIFO + bank_writer",
    "bank_port": "bank_port",
    "guardian": "guardian",
    "crossbar": "crossbar",
    "mover": "mover",
    "tx_fifo": "tx FIFO + tx_mac",
    "tx_mac": "tx FIFO + tx_mac",
    "sched_engine": "sched_engine + voter",
    "voter": "sched_engine + voter",
    "slot_table": "sched_engine + voter",
    "cfg_engine": "cfg_engine + counters",
    "cfg_registers": "cfg_engine + counters",
    "status_counters": "cfg_engine + counters",
    "clock_ctrl": "clock, reset and test",
    "reset_ctrl": "clock, reset and test",
    "scan_out_stage": "clock, reset and test",
}
UNIT_ORDER = [
    "rx_mac",
    "rx FIFO + bank_writer",
    "bank_port",
    "guardian",
    "crossbar",
    "mover",
    "tx FIFO + tx_mac",
    "sched_engine + voter",
    "cfg_engine + counters",
    "clock, reset and test",
    "core glue",
]
GLUE = "core glue"
COLUMNS = ["cells", "logic", "flops", "gates", "area"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_rtl(paths):
    """Return {module: {instance: module}} from the RTL sources."""
    bodies = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[found.group(1)] = found.group(2)
    params = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
    pattern = re.compile(r"\b(\w+)\s*" + params + r"(\w+)\s*(?:\[[^\]]*\]\s*)?\(")
    tree = {}
    for module, body in bodies.items():
        tree[module] = {}
        for found in pattern.finditer(body):
            kind, name = found.group(1), found.group(2)
            if kind in bodies:
                tree[module][name] = kind
    return tree


def read_liberty(paths):
    """Return ({cell: area}, {cell: set of output pins})."""
    areas, outputs = {}, defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and pin is None and cell not in areas:
                    areas[cell] = float(found.group(1))
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return areas, outputs


def read_netlist(path):
    """Return the top module's name and its cells as (type, name, {pin: [nets]})."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    top = re.search(r"\bmodule\s+(\\\S+|\w+)", text)
    if not top:
        raise ValueError(f"no module in {path}")
    cells = []
    ident = r"(?:\\\S+|[\w$]+)"
    statement = re.compile(r"^\s*(" + ident + r")\s+(" + ident + r")\s*\((.*?)\)\s*;", re.S | re.M)
    for found in statement.finditer(text):
        kind, name, body = found.groups()
        if kind in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", connection.group(2))
            pins[connection.group(1)] = [re.sub(r"\s+", "", n).lstrip("\\") for n in nets]
        cells.append((kind, name.lstrip("\\"), pins))
    return top.group(1).lstrip("\\"), cells


def unit_of(path, tree, top):
    """Unit of a named cell from its flat instance path, or None."""
    module, unit = top, None
    for part in path.split(".")[:-1]:
        child = tree.get(module, {}).get(re.sub(r"\[.*$", "", part))
        if child is None:
            if part.startswith("u_"):
                raise ValueError(f"{path}: no instance {part} in module {module} of the RTL")
            continue
        module = child
        unit = UNITS.get(module, unit)
    return unit


def is_named(name):
    return not name.split(".")[-1].startswith("_")


def classify(kind):
    if kind.startswith("sg13g2_IOPad"):
        return "pad"
    if kind.startswith("RM_IHPSG13"):
        return "macro"
    return "std"


def count(cells, tree, top, areas, outputs):
    driver = {}
    for index, (kind, _name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in outputs.get(kind, ()):
                for net in nets:
                    driver[net] = index

    unit = [None] * len(cells)
    queue = deque()
    for index, (kind, name, _pins) in enumerate(cells):
        if classify(kind) != "std" or is_named(name):
            unit[index] = unit_of(name, tree, top) or GLUE
            queue.append(index)
    while queue:
        index = queue.popleft()
        kind, _name, pins = cells[index]
        for pin, nets in pins.items():
            if pin in outputs.get(kind, ()):
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and unit[source] is None:
                    unit[source] = unit[index]
                    queue.append(source)

    totals = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(int)
    missing = set()
    for index, (kind, _name, _pins) in enumerate(cells):
        if classify(kind) != "std":
            kinds[classify(kind)] += 1
            continue
        if kind not in areas:
            missing.add(kind)
        row = totals[unit[index] or GLUE]
        row["cells"] += 1
        row["area"] += areas.get(kind, 0.0)
        if not (kind.startswith("sg13g2_buf_") or kind.startswith("sg13g2_tie")):
            row["logic"] += 1
        if re.match(r"sg13g2_s?df", kind):
            row["flops"] += 1
        if kind.startswith("sg13g2_slgcp") or kind.startswith("sg13g2_lgcp"):
            row["gates"] += 1
    return totals, kinds, missing


def table(totals, fmt):
    rows = []
    for name in UNIT_ORDER + sorted(set(totals) - set(UNIT_ORDER)):
        if name in totals:
            rows.append([name] + [f"{totals[name][c]:.0f}" for c in COLUMNS])
    overall = {c: sum(totals[u][c] for u in totals) for c in COLUMNS}
    rows.append(["total"] + [f"{overall[c]:.0f}" for c in COLUMNS])
    head = ["unit", "cells", "logic cells", "flops", "clock gates", "area um2"]
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    lines = []
    rule = "  ".join("=" * w for w in widths)
    if fmt == "rst":
        lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    if fmt == "rst":
        lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    if fmt == "rst":
        lines.append(rule)
    return "\n".join(lines), overall


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, for the instance tree")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, for areas and pin directions")
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    args = parser.parse_args()

    tree = read_rtl(args.rtl)
    areas, outputs = read_liberty(args.lib)
    top, cells = read_netlist(args.netlist)
    if top not in tree:
        sys.exit(f"count_cells: the netlist's top {top} is no module of the RTL")
    try:
        totals, kinds, missing = count(cells, tree, top, areas, outputs)
    except ValueError as error:
        sys.exit(f"count_cells: {error}")
    if not totals:
        sys.exit(f"count_cells: no standard cells in {args.netlist}")
    if missing:
        sys.exit("count_cells: cells without a Liberty view: " + " ".join(sorted(missing)))

    text, overall = table(totals, args.format)
    print(text)
    print()
    print(f"logic_cells {overall['logic']:.0f}")
    print(f"std_cells {overall['cells']:.0f}")
    print(f"macros {kinds['macro']}")
    print(f"pads {kinds['pad']}")


if __name__ == "__main__":
    main()
