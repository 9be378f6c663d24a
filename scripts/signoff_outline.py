#!/usr/bin/env python3
"""Utilization and aspect of the routed outline, from the DEF."""

import argparse
import sys

from signoff_def import Unreadable, lef_masters, placed_box, read_def, row_boxes

UTILIZATION_PCT = 56.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005

# The core is sized at the floorplan from the synthesized area and the growth measured
# on the routed block, so the routed figure moves only with what repair adds. We hold
# it to half a point either way, about 12,000 um2 of cells on this core.
UTILIZATION_TOLERANCE_PCT = 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        masters = lef_masters(arguments.lef)
        design = read_def(arguments.def_file)
        scale = design["units"]

        # core: the hull of the rows and the macros that cut them
        cell_area = macro_area = 0.0
        cells = macros = 0
        hull = row_boxes(design, masters)
        for name, entry in design["components"].items():
            master = masters.get(entry["master"])
            if master is None or master["size"] is None:
                raise Unreadable(f"no LEF size for {entry['master']} ({name})")
            if entry["place"] is None:
                raise Unreadable(f"{name} is not placed")
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                macro_area += width * height
                macros += 1
                hull.append(placed_box(design, entry, master["size"]))
            elif master["class"] != "CORE SPACER":
                cell_area += width * height
                cells += 1
        core = (min(b[0] for b in hull), min(b[1] for b in hull), max(b[2] for b in hull), max(b[3] for b in hull))
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        die_width = (design["die"][2] - design["die"][0]) / scale
        die_height = (design["die"][3] - design["die"][1]) / scale
    except (OSError, ValueError, IndexError, Unreadable) as problem:
        print(f"outline: FAIL {problem}")
        return 1

    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    print(f"outline: {cells} cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2, "
          f"core {core_width * core_height:.0f} um2")
    problems = []
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"utilization {utilization:.2f}%, not {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}")
    if abs(die_width / die_height - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        problems.append(f"die aspect {die_width / die_height:.4f}, not {ASPECT} within {100 * ASPECT_TOLERANCE:g}%")
    figures = (f"utilization {utilization:.2f}%, aspect {die_width / die_height:.4f} (die) "
               f"{core_width / core_height:.4f} (core)")
    if problems:
        print(f"outline: FAIL {figures}: {'; '.join(problems)}")
        return 1
    print(f"outline: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
