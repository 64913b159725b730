#!/usr/bin/env python3
"""Shift-mode pad budgets of constraints/shift.sdc, against scan_clk at its pad."""
import argparse
import re
import sys

# port pattern: (input or output, min, max) as the specification budgets them
BUDGETS = {
    "rmii*_rxd[0]": ("input", 16.0, 16.0),
    "rmii*_txd[0]": ("output", 0.0, 16.0),
}
PAD_CLOCK = "scan_clk"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="?", default="constraints/shift.sdc")
    args = parser.parse_args()
    try:
        text = open(args.sdc).read()
    except OSError as error:
        print("shift pads: cannot read %s: %s" % (args.sdc, error))
        return 1

    # port variables, then each delay command that names one
    variables = {}
    for name, pattern in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M):
        variables[name] = pattern.split()
    found = {}
    problems = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        match = re.match(r"set_(input|output)_delay -clock (\S+) (?:-(min|max) )?(\S+) \$(\w+)$", line.strip())
        if not match:
            problems.append("unparsed line: %s" % line.strip())
            continue
        direction, clock, edge, value, variable = match.groups()
        for pattern in variables.get(variable, []):
            for side in ([edge] if edge else ["min", "max"]):
                found[(pattern, direction, side)] = (clock, float(value))

    for pattern, (direction, low, high) in BUDGETS.items():
        for side, wanted in (("min", low), ("max", high)):
            entry = found.get((pattern, direction, side))
            if entry is None:
                problems.append("%s has no %s %s delay" % (pattern, side, direction))
                continue
            clock, value = entry
            if clock != PAD_CLOCK:
                problems.append("%s %s delay is against %s, not %s at its pad" % (pattern, side, clock, PAD_CLOCK))
            elif side == "min" and value > wanted or side == "max" and value < wanted:
                problems.append("%s %s %s delay %.2f ns, budget %.2f ns" % (pattern, side, direction, value, wanted))
            else:
                print("shift pads: %s %s %s delay %.2f ns against %s" % (pattern, side, direction, value, clock))
    for problem in problems:
        print("shift pads: FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
