"""Command line: run a scenario file and print the frames that leave each port."""

import argparse
import json
import sys

from . import scenario


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model", description=__doc__)
    parser.add_argument("scenario", help="scenario file (JSON)")
    parser.add_argument("--json", action="store_true", help="print the results as JSON")
    parser.add_argument("--bytes", action="store_true", help="print each frame's bytes in hex")
    parser.add_argument("--trace", action="store_true", help="print the model's event trace as well")
    arguments = parser.parse_args(argv)

    try:
        loaded = scenario.load(arguments.scenario)
        switch = scenario.run(loaded)
    except (OSError, ValueError, KeyError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    if arguments.json:
        print(json.dumps(scenario.results(switch), indent=1))
    else:
        print(scenario.report(switch, loaded.get("title", ""), arguments.bytes))
    if arguments.trace:
        print()
        for at, text in switch.trace:
            print("%10d  %s" % (at, text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
