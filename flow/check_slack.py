#!/usr/bin/env python3
"""Reads the flow's final timing report and lists setup and hold misses and limit violations.

The report must hold every section that is read; a missing section or an unparsed figure fails.
"""
import argparse
import re
import sys

FIGURES = {
    "worst_slack_max": r"^worst slack max (\S+)$",
    "tns_max": r"^tns max (\S+)$",
    "setup_violations": r"^setup violation count (\S+)$",
    "hold_violations": r"^hold violation count (\S+)$",
    "slew_violations": r"^max slew violation count (\S+)$",
    "cap_violations": r"^max cap violation count (\S+)$",
}


def fail(message):
    print(f"check_slack: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the flow's final report")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))

    figures = {}
    for name, pattern in FIGURES.items():
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            fail(f"{len(found)} lines for {name} in {arguments.report}, one expected")
        try:
            figures[name] = float(found[0])
        except ValueError:
            fail(f"unparsed {name} '{found[0]}' in {arguments.report}")
        print(f"FIGURE {name} {figures[name]:g}")

    misses = 0
    if figures["worst_slack_max"] < 0 or figures["setup_violations"] > 0:
        print(f"MISS setup: worst slack {figures['worst_slack_max']:g} ps, TNS {figures['tns_max']:g} ps, "
              f"{figures['setup_violations']:g} endpoints")
        misses += 1
    if figures["hold_violations"] > 0:
        print(f"MISS hold: {figures['hold_violations']:g} endpoints")
        misses += 1
    if figures["slew_violations"] > 0 or figures["cap_violations"] > 0:
        print(f"MISS electrical: {figures['slew_violations']:g} slew and {figures['cap_violations']:g} capacitance violations")
        misses += 1
    if misses:
        print(f"check_slack: {misses} misses in {arguments.report}")
        sys.exit(1)
    print(f"check_slack: no setup, hold, slew or capacitance miss in {arguments.report}")


if __name__ == "__main__":
    main()
