#!/usr/bin/env python3
"""Hand-off and timing-model constraints from the constraints that the layout tool wrote out."""

import argparse
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


def commands(text):
    """Commands with their continuation lines joined, comments kept as they are."""
    return text.replace("\\\n", " ").splitlines()


def handoff(text):
    # The written driving cells name the library of the first corner read, which a
    # session at another corner does not have. Without it, each corner finds its own.
    kept = []
    for line in text.splitlines():
        if line.startswith("set_driving_cell"):
            line = re.sub(r"\s-library\s+\S+", "", line)
        kept.append(line)
    return kept


def model(lines):
    kept = []
    for line in lines:
        command = line.split(maxsplit=1)[0] if line.strip() else ""

        # The driving cells name the slow library, and the model is the same without them.
        if command == "set_driving_cell":
            continue

        # The model keeps nominal delays, and the chip adds its own derate and uncertainty.
        if command in ("set_timing_derate", "set_clock_uncertainty"):
            continue

        # Bounds between clocks cover only paths inside the block, which the model
        # leaves out. Without them every arc stays the same and the writer does not warn.
        if command in EXCEPTIONS and re.search(r"\s-to\s", line):
            continue

        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--model", required=True)
    args = parser.parse_args()

    with open(args.written) as source:
        text = source.read()
    lines = commands(text)
    if not any(line.startswith("create_clock") for line in lines):
        sys.exit(f"handoff_sdc: no clock in {args.written}")
    if any("at_mean_arrival" in line or line.startswith("source") for line in lines):
        sys.exit(f"handoff_sdc: {args.written} still calls a helper")

    for path, kept in ((args.handoff, handoff(text)), (args.model, model(lines))):
        with open(path, "w") as target:
            target.write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
