#!/usr/bin/env python3
"""A revision change is metal-only: two routed DEFs agree in every section
but the nets, and differ only in the revision nets, each of which the new
netlist drives from the tie cell of its bit's new value."""
import argparse
import hashlib
import re
import sys

REVISION_NET = re.compile(r"^u_core\.u_cfg\.design_revision_(\d+)$")


def sections(path):
    """The DEF before its NETS section, the NETS section, and the DEF after it."""
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise ValueError("%s: no NETS section" % path)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if not re.search(r"^%s \d+ ;$" % name, text, re.M):
            raise ValueError("%s: no %s section" % (path, name))
    return text[:match.start()], (int(match.group(1)), match.group(2)), groups_in_order(text[match.end():])


def groups_in_order(text):
    """The DEF writer lists a group's members in no fixed order: each group's
    statement is compared as the sorted list of its words."""
    match = re.search(r"^GROUPS (\d+) ;\n(.*?)^END GROUPS$", text, re.M | re.S)
    if not match:
        return text
    statements = re.findall(r"^\s*- (.*?);\s*$", match.group(2), re.M | re.S)
    if len(statements) != int(match.group(1)):
        raise ValueError("%d groups read, the section says %s" % (len(statements), match.group(1)))
    groups = "\n".join(" ".join(sorted(statement.split())) for statement in statements)
    return text[:match.start()] + "GROUPS\n" + groups + "\n" + text[match.end():]


def net_statements(count, body, path):
    statements = re.findall(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S)
    if len(statements) != count:
        raise ValueError("%s: %d nets read, the section says %d" % (path, len(statements), count))
    return {name: hashlib.sha256(text.encode()).hexdigest() for name, text in statements}


def tie_drivers(netlist):
    """Revision bit -> the tie cell whose output drives its net."""
    drivers = {}
    pattern = re.compile(r"^\s*(sg13g2_tie(?:hi|lo))\s+\\u_core\.u_cfg\.revision_tie_(?:high|low)_(\d+)\s+"
                         r"\(\.L_(?:HI|LO)\(\\u_core\.u_cfg\.design_revision_(\d+)\s*\)\);", re.M)
    for cell, tie_bit, net_bit in pattern.findall(open(netlist).read()):
        if tie_bit != net_bit:
            raise ValueError("tie cell of bit %s drives design_revision_%s" % (tie_bit, net_bit))
        if int(net_bit) in drivers:
            raise ValueError("design_revision_%s has two tie drivers" % net_bit)
        drivers[int(net_bit)] = cell
    return drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("trial_def")
    parser.add_argument("trial_netlist")
    parser.add_argument("value", help="revision of the trial, such as 0x21")
    args = parser.parse_args()
    failures = []
    try:
        base_head, base_body, base_tail = sections(args.base_def)
        trial_head, trial_body, trial_tail = sections(args.trial_def)
        value = int(args.value, 0)
        if not 0 <= value <= 0xFF:
            raise ValueError("revision %s does not fit in 8 bits" % args.value)
        drivers = tie_drivers(args.trial_netlist)
        base_nets = net_statements(*base_body, args.base_def)
        trial_nets = net_statements(*trial_body, args.trial_def)
    except (OSError, ValueError) as error:
        print("metal-only: FAIL %s" % error)
        return 1

    # Base layers come only from the cells: the same cells at the same
    # places, the same pins and supply wiring
    if base_head != trial_head:
        failures.append("section before the nets differs (cells, pins or supply wiring)")
    if base_tail != trial_tail:
        failures.append("section after the nets differs")
    if set(base_nets) != set(trial_nets):
        failures.append("nets added or removed: %s" % sorted(set(base_nets) ^ set(trial_nets))[:5])
    changed = sorted(name for name in base_nets if name in trial_nets and base_nets[name] != trial_nets[name])
    for name in changed:
        if not REVISION_NET.match(name):
            failures.append("net %s rerouted, which is not a revision net" % name)
    for bit in range(24, 32):
        want = "sg13g2_tiehi" if (value >> (bit - 24)) & 1 else "sg13g2_tielo"
        if drivers.get(bit) != want:
            failures.append("design_revision_%d driven by %s, not %s" % (bit, drivers.get(bit), want))
    print("metal-only: cells, pins and supply wiring %s; %d nets rerouted (%s); revision 0x%02x in the tie cells %s"
          % ("identical" if base_head == trial_head and base_tail == trial_tail else "DIFFER",
             len(changed), ", ".join(changed) or "none", value,
             "as expected" if not any(f.startswith("design_revision") for f in failures) else "WRONG"))
    for failure in failures:
        print("metal-only: FAIL %s" % failure)
    if not changed:
        print("metal-only: FAIL no net changed")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
