#!/usr/bin/env python3
"""Prints the sign-off's parasitics folder if that run read exactly this DEF, else nothing."""

import hashlib
import json
import os
import sys


def main():
    run_folder, def_file = sys.argv[1], sys.argv[2]
    report = os.path.join(run_folder, "report.json")
    if not os.path.exists(report):
        return

    digest = hashlib.sha256()
    with open(def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)

    with open(report) as source:
        inputs = json.load(source).get("inputs", {})
    read_defs = {value for key, value in inputs.items() if key.endswith(".def")}
    folder = os.path.join(run_folder, "parasitics")
    if digest.hexdigest() in read_defs and os.path.isdir(folder):
        print(folder)


if __name__ == "__main__":
    main()
