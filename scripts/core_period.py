#!/usr/bin/env python3
"""Print clk_core's period in ns from a design file, for the checks that run the bench."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: core_period.py DESIGN_FILE")
    with open(sys.argv[1]) as design_file:
        clocks = json.load(design_file).get("clocks", [])
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == "clk_core"]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        sys.exit(f"core_period.py: {sys.argv[1]} gives no single clk_core period")
    print(periods[0])


if __name__ == "__main__":
    main()
