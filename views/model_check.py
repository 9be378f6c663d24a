#!/usr/bin/env python3
"""Timing models against flat timing: worst port slacks side by side, from the sessions' tables."""

import argparse
import csv
import os
import sys

HEADER = ["group", "direction", "clock", "check", "inputs", "slack_ns"]
INPUTS = ("ideal", "driven")


def read_table(path, faults):
    """{(group, direction, clock, check, inputs): slack in ns or None} of one session's table."""
    if not os.path.isfile(path):
        faults.append(f"{path} is missing")
        return {}
    rows = {}
    with open(path, newline="") as source:
        lines = list(csv.reader(source))
    if not lines or lines[0] != HEADER:
        faults.append(f"{path} has no header {','.join(HEADER)}")
        return {}
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != len(HEADER):
            faults.append(f"{path}:{number} unparsed: {','.join(line)}")
            continue
        key = tuple(line[:5])
        if key in rows:
            faults.append(f"{path}:{number} repeats {' '.join(key)}")
        if line[5] == "none":
            rows[key] = None
            continue
        try:
            rows[key] = float(line[5])
        except ValueError:
            faults.append(f"{path}:{number} unparsed slack {line[5]}")
    if not rows:
        faults.append(f"{path} holds no figure")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="one folder per revision, mode and corner, named REVISION_MODE_CORNER")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--limit-ps", type=float, default=20.0)
    args = parser.parse_args()

    faults = []
    table = []
    for folder in args.folders:
        revision, mode, corner = os.path.basename(folder.rstrip("/")).rsplit("_", 2)
        flat = read_table(os.path.join(folder, "flat.csv"), faults)
        model = {}
        for inputs in INPUTS:
            model.update(read_table(os.path.join(folder, f"model_{inputs}.csv"), faults))
        if not flat or not model:
            continue
        for key in sorted(set(flat) | set(model), key=lambda k: (k[1] == "output", k)):
            label = f"{revision} {mode} {corner} {' '.join(key)}"
            if key not in flat or key not in model:
                faults.append(f"{label}: only in the {'flat' if key in flat else 'model'} table")
                continue
            if flat[key] is None or model[key] is None:
                faults.append(f"{label}: no path in the {'flat' if flat[key] is None else 'model'} session")
                continue
            difference = (model[key] - flat[key]) * 1000
            table.append([revision, mode, corner, *key, f"{flat[key]:.4f}", f"{model[key]:.4f}", f"{difference:.1f}"])
            if abs(difference) > args.limit_ps:
                faults.append(f"{label}: model {model[key]:.4f} ns against flat {flat[key]:.4f} ns")

    with open(args.output, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["revision", "mode", "corner", "group", "direction", "clock", "check", "inputs",
                         "flat_slack_ns", "model_slack_ns", "difference_ps"])
        writer.writerows(table)

    for folder in args.folders:
        name = os.path.basename(folder.rstrip("/"))
        rows = [row for row in table if "_".join(row[:3]) == name]
        if rows:
            worst = max(rows, key=lambda row: abs(float(row[10])))
            print(f"model_check: {name} {len(rows)} figures, largest difference {worst[10]} ps "
                  f"({worst[3]} {worst[5]} {worst[6]} {worst[7]} inputs)")
    if faults:
        for fault in faults:
            print(f"model_check: {fault}", file=sys.stderr)
        print(f"model_check: FAIL {len(faults)} faults")
        sys.exit(1)
    print(f"model_check: PASS {len(table)} figures within {args.limit_ps:g} ps")


if __name__ == "__main__":
    main()
