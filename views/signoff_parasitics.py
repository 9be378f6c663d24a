#!/usr/bin/env python3
"""Prints the sign-off's parasitics folder if that run read exactly this DEF, and fails otherwise."""

import argparse
import hashlib
import json
import os
import sys

CORNER_FILES = ("slow_1p08V_125C.spef", "fast_1p32V_m40C.spef")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_folder")
    parser.add_argument("def_file")
    args = parser.parse_args()

    report = os.path.join(args.run_folder, "report.json")
    if not os.path.exists(report):
        sys.exit(f"signoff_parasitics: no sign-off run in {args.run_folder} (no report.json)")

    digest = hashlib.sha256()
    with open(args.def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)

    with open(report) as source:
        inputs = json.load(source).get("inputs", {})
    # An ECO run also reads the base DEF as its frozen reference, so the digest
    # must stand under this DEF's own path.
    name = os.path.relpath(os.path.abspath(args.def_file))
    if inputs.get(name) != digest.hexdigest():
        sys.exit(f"signoff_parasitics: the run in {args.run_folder} did not read {name} as it stands")

    folder = os.path.join(args.run_folder, "parasitics")
    missing = [name for name in CORNER_FILES if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        sys.exit(f"signoff_parasitics: {folder} lacks {' '.join(missing)}")
    print(os.path.abspath(folder))


if __name__ == "__main__":
    main()
