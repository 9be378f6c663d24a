#!/usr/bin/env python3
"""Free share of the rows in the SRAM channels A to D, or the level's own, from the DEF."""

import argparse
import sys

from signoff_def import Unreadable, lef_masters, placed_box, read_def, row_boxes

# channel: the pair of SRAMs that face across it
CHANNELS = {
    "A": ("u_sb0", "u_sb1"),
    "B": ("u_sb2", "u_sb3"),
    "C": ("u_se0", "u_se1"),
    "D": ("u_pm0", "u_pm1"),
}
FREE_SHARE = 0.15


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def find_macro(design, masters, unit):
    found = [(name, entry) for name, entry in design["components"].items()
             if f".{unit}." in f".{name}." and masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")]
    if len(found) != 1:
        raise Unreadable(f"{len(found)} SRAMs in {unit}")
    name, entry = found[0]
    if entry["place"] is None:
        raise Unreadable(f"{name} is not placed")
    return placed_box(design, entry, masters[entry["master"]]["size"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--free", type=float, default=FREE_SHARE, help="least free share of each channel's rows")
    parser.add_argument("--channels", nargs="+", choices=sorted(CHANNELS), default=sorted(CHANNELS),
                        help="the level's channels")
    arguments = parser.parse_args()

    try:
        masters = lef_masters(arguments.lef)
        design = read_def(arguments.def_file)
        rows = row_boxes(design, masters)
        cells = []
        for name, entry in design["components"].items():
            master = masters.get(entry["master"])
            if master is None or master["size"] is None:
                raise Unreadable(f"no LEF size for {entry['master']} ({name})")
            if master["class"].startswith("BLOCK") or master["class"] == "CORE SPACER":
                continue
            if entry["place"] is None:
                raise Unreadable(f"{name} is not placed")
            cells.append(placed_box(design, entry, master["size"]))

        results = {}
        for channel in arguments.channels:
            upper_unit, lower_unit = CHANNELS[channel]
            upper = find_macro(design, masters, upper_unit)
            lower = find_macro(design, masters, lower_unit)
            if upper[1] < lower[1]:
                upper, lower = lower, upper
            box = (max(upper[0], lower[0]), lower[3], min(upper[2], lower[2]), upper[1])
            if box[2] <= box[0] or box[3] <= box[1]:
                raise Unreadable(f"channel {channel}: {upper_unit} and {lower_unit} do not face each other")
            row_area = sum(overlap(row, box) for row in rows)
            if row_area == 0:
                raise Unreadable(f"channel {channel} holds no rows")
            cell_area = sum(overlap(cell, box) for cell in cells)
            results[channel] = (box, row_area, cell_area, 1 - cell_area / row_area)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as problem:
        print(f"channels: FAIL {problem}")
        return 1

    short = []
    for channel, (box, row_area, cell_area, free) in results.items():
        print(f"channels: {channel} {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, rows {row_area:.0f} um2, "
              f"cells {cell_area:.0f} um2, free {100 * free:.1f}%")
        if free < arguments.free:
            short.append(f"{channel} {100 * free:.1f}%")
    if short:
        print(f"channels: FAIL under {100 * arguments.free:g}% free: {', '.join(short)}")
        return 1
    print(f"channels: PASS every channel at least {100 * arguments.free:g}% free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
