#!/usr/bin/env python3
"""Standard-cell area of a routed DEF by class, for the area budget and its records.

usage: area_classes.py LAYOUT.def [BEFORE.def] --lef CELLS.lef

Classes go by cell and instance name as the flow gives them: scan flops, clock
gates, the clock tree, the scan-enable tree, hold buffers, repair buffers by the
step's prefix, port buffers, antenna diodes, spares, ties and the revision field.
Fill, decap and tap cells are left out, as in the outline check. Every cell falls into exactly one class, and the total is
checked against the sum of the masters' areas.
"""
import argparse
import collections
import re
import sys

CLASSES = [
    ("scan flops", lambda name, master: "sdfrbp" in master and not name.startswith("spare_")),
    ("clock gates", lambda name, master: "lgcp" in master),
    ("spares", lambda name, master: name.startswith("spare_")),
    ("revision field ties", lambda name, master: ".u_rev." in name),
    ("ties", lambda name, master: master.startswith("sg13g2_tie")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clknet", "clkload", "clock_root"))),
    ("scan-enable tree", lambda name, master: name.startswith("scan_en")),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("timing repair buffers", lambda name, master: name.startswith(("rebuffer", "split", "gate_clone"))),
    ("slew and fanout repair buffers", lambda name, master: name.startswith(("fanout", "load_slew", "wire", "max_length", "max_cap"))),
    ("port buffers", lambda name, master: name.startswith(("input", "output"))),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("other logic", lambda name, master: True),
]
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for block in re.split(r"^MACRO ", text, flags=re.M)[1:]:
            master = block.split()[0]
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", block, re.M)
            if size:
                sizes[master] = float(size.group(1)) * float(size.group(2))
    return sizes


def classes_of(def_path, sizes):
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    area = collections.Counter()
    count = collections.Counter()
    total = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (sg13g2_\w+)", components, re.M):
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            sys.exit(f"area_classes: no size for {master}")
        size = sizes[master]
        total += size
        for label, test in CLASSES:
            if test(name, master):
                area[label] += size
                count[label] += 1
                break
    if abs(sum(area.values()) - total) > 0.5:
        sys.exit("area_classes: classes do not add up to the total")
    return area, count, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = cell_sizes(args.lef)
    results = [classes_of(path, sizes) for path in args.layouts]
    header = "class".ljust(32) + "".join(f"{'cells':>8}{'um2':>11}" for _ in results)
    if len(results) == 2:
        header += f"{'change':>11}"
    print(header)
    for label, _ in CLASSES:
        line = label.ljust(32)
        for area, count, _ in results:
            line += f"{count[label]:>8}{area[label]:>11.0f}"
        if len(results) == 2:
            line += f"{results[1][0][label] - results[0][0][label]:>+11.0f}"
        print(line)
    line = "total".ljust(32)
    for area, count, total in results:
        line += f"{sum(count.values()):>8}{total:>11.0f}"
    if len(results) == 2:
        line += f"{results[1][2] - results[0][2]:>+11.0f}"
    print(line)


if __name__ == "__main__":
    main()
