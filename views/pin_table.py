#!/usr/bin/env python3
"""Pin table of a routed block, by edge and in order along each edge, from its DEF."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER_RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    return turns[orientation]


def read_pins(path):
    """Name, direction, use and rectangles (layer, x0, y0, x1, y1 in um) of every pin."""
    units = 1000
    die = None
    pins = []
    pin = None
    shapes = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("PINS"):
                break
        for line in lines:
            if line.startswith("END PINS"):
                break
            start = PIN_START.match(line)
            if start:
                pin = {"name": start.group(1), "net": start.group(2), "rects": []}
                rest = start.group(3)
                direction = re.search(r"DIRECTION\s+(\S+)", rest)
                use = re.search(r"USE\s+(\S+)", rest)
                pin["direction"] = direction.group(1) if direction else "INOUT"
                pin["use"] = use.group(1) if use else "SIGNAL"
                pins.append(pin)
                shapes = []
            for match in LAYER_RECT.finditer(line):
                shapes.append((match.group(1), *(int(n) for n in match.groups()[1:])))
            place = PLACEMENT.search(line)
            if place:
                px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, x0, y0, x1, y1 in shapes:
                    ax, ay = orient(x0, y0, orientation)
                    bx, by = orient(x1, y1, orientation)
                    pin["rects"].append((layer,
                                         (px + min(ax, bx)) / units, (py + min(ay, by)) / units,
                                         (px + max(ax, bx)) / units, (py + max(ay, by)) / units))
                shapes = []
    if die is None:
        sys.exit(f"pin_table: no DIEAREA in {path}")
    return die, pins


def edge_of(rect, die):
    """Edge that a pin rectangle touches, and its position along that edge."""
    _, x0, y0, x1, y1 = rect
    if x0 <= die[0]:
        return "west", (y0 + y1) / 2
    if x1 >= die[2]:
        return "east", (y0 + y1) / 2
    if y0 <= die[1]:
        return "south", (x0 + x1) / 2
    if y1 >= die[3]:
        return "north", (x0 + x1) / 2
    return None, None


def signal_groups(pins, die):
    """Signal pins of each bus or single port, by edge, with their span along it."""
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            sys.exit(f"pin_table: {pin['name']} has {len(pin['rects'])} shapes, expected one")
        edge, position = edge_of(pin["rects"][0], die)
        if edge is None:
            sys.exit(f"pin_table: {pin['name']} is not on the die edge")
        bit = BIT.match(pin["name"])
        base = bit.group(1) if bit else pin["name"]
        group = groups.setdefault((edge, base), {"edge": edge, "base": base, "bits": [],
                                                 "layers": set(), "positions": []})
        if bit:
            group["bits"].append(int(bit.group(2)))
        group["layers"].add(pin["rects"][0][0])
        group["positions"].append(position)
        pin["edge"], pin["position"] = edge, position
    return groups


def supply_straps(pins):
    """Shape count, widths, first and last centre and usual pitch of each supply pin."""
    straps = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        centres = sorted((x0 + x1) / 2 for _, x0, _, x1, _ in pin["rects"])
        widths = sorted({round(x1 - x0, 3) for _, x0, _, x1, _ in pin["rects"]})
        steps = [round(b - a, 2) for a, b in zip(centres, centres[1:])]
        pitch = max(set(steps), key=steps.count) if steps else 0.0
        layers = sorted({rect[0] for rect in pin["rects"]})
        straps.append((pin["name"], layers, len(centres), widths, centres[0], centres[-1], pitch))
    return straps


EDGE_ORDER = ["west", "south", "east", "north"]


def print_summary(die, pins):
    groups = signal_groups(pins, die)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("edge", "pins", "count", "layer", "from (um)", "to (um)"):
        print(f"   {'* -' if heading == 'edge' else '  -'} {heading}")
    ordered = sorted(groups.values(), key=lambda g: (EDGE_ORDER.index(g["edge"]), min(g["positions"])))
    for group in ordered:
        name = group["base"]
        if group["bits"]:
            name += f"[{max(group['bits'])}:{min(group['bits'])}]"
        print(f"   * - {group['edge']}")
        print(f"     - ``{name}``")
        print(f"     - {len(group['positions'])}")
        print(f"     - {', '.join(sorted(group['layers']))}")
        print(f"     - {min(group['positions']):.2f}")
        print(f"     - {max(group['positions']):.2f}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("supply", "layer", "shapes", "width (um)", "first x (um)", "last x (um)", "pitch (um)"):
        print(f"   {'* -' if heading == 'supply' else '  -'} {heading}")
    for name, layers, count, widths, first, last, pitch in supply_straps(pins):
        print(f"   * - {name}")
        print(f"     - {', '.join(layers)}")
        print(f"     - {count}")
        print(f"     - {', '.join(f'{w:.2f}' for w in widths)}")
        print(f"     - {first:.2f}")
        print(f"     - {last:.2f}")
        print(f"     - {pitch:.2f}")


def print_list(die, pins):
    signal_groups(pins, die)
    print("edge,position_um,pin,direction,layer")
    placed = [pin for pin in pins if "edge" in pin]
    for pin in sorted(placed, key=lambda p: (EDGE_ORDER.index(p["edge"]), p["position"])):
        print(f"{pin['edge']},{pin['position']:.3f},{pin['name']},{pin['direction'].lower()},{pin['rects'][0][0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--list", action="store_true", help="every signal pin in order along its edge, as CSV")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    if args.list:
        print_list(die, pins)
    else:
        print_summary(die, pins)


if __name__ == "__main__":
    main()
