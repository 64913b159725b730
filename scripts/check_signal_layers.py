#!/usr/bin/env python3
"""No signal wire of the routed DEF above the specification's top signal layer."""
import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        print("signal layers: cannot read %s: %s" % (args.def_file, error))
        return 1
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        print("signal layers: FAIL no NETS section in %s" % args.def_file)
        return 1

    # one statement a net, from '-' to ';'
    statements = re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(2), re.M | re.S)
    if len(statements) != int(section.group(1)):
        print("signal layers: FAIL %d nets read, the section says %s" % (len(statements), section.group(1)))
        return 1
    # signal nets among the special nets: the pad nets to the bond pads
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        print("signal layers: FAIL no SPECIALNETS section in %s" % args.def_file)
        return 1
    special_statements = re.findall(r"^\s*- (\S+)(.*?);\s*$", special.group(2), re.M | re.S)
    if len(special_statements) != int(special.group(1)):
        print("signal layers: FAIL %d special nets read, the section says %s"
              % (len(special_statements), special.group(1)))
        return 1
    statements += [(name, body) for name, body in special_statements if "USE SIGNAL" in body]

    wired = 0
    over = []
    for name, body in statements:
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        if layers:
            wired += 1
        unknown = layers - set(SIGNAL_LAYERS)
        if unknown:
            over.append("%s on %s" % (name, ", ".join(sorted(unknown))))
    print("signal layers: %d nets, %d with wires, %d above %s" % (len(statements), wired, len(over), SIGNAL_LAYERS[-1]))
    for item in over[:20]:
        print("signal layers: FAIL %s" % item)
    return 1 if over or wired == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
