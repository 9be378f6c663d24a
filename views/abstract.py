#!/usr/bin/env python3
"""Checks the written LEF abstract against the routed DEF and opens TopMetal1 over the supply pins."""

import argparse
import re
import sys

from pin_table import read_pins

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
TOLERANCE = 0.0015


def read_abstract(text):
    """Macro name, size, pins and obstructions of a one-macro LEF."""
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not macro or not size:
        sys.exit("abstract: no MACRO with a SIZE in the written LEF")

    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = block.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        pins[block.group(1)] = {
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "rects": layer_rects(body),
        }

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructions = layer_rects(obstruction.group(1)) if obstruction else []
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            layer = named.group(1)
            continue
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect:
            rects.append((layer, *(float(value) for value in rect.groups())))
    return rects


def same_rects(first, second):
    if len(first) != len(second):
        return False
    for a, b in zip(sorted(first), sorted(second)):
        if a[0] != b[0] or any(abs(p - q) > TOLERANCE for p, q in zip(a[1:], b[1:])):
            return False
    return True


def open_over(pin_rects, width, height):
    """Rectangles that cover the die but for the given ones, in vertical strips."""
    edges = sorted({0.0, width, *(r[1] for r in pin_rects), *(r[3] for r in pin_rects)})
    strips = []
    for left, right in zip(edges, edges[1:]):
        if right - left <= 0:
            continue
        spans = sorted((r[2], r[4]) for r in pin_rects if r[1] <= left and r[3] >= right)
        free = []
        bottom = 0.0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if strips and strips[-1][2] == free and abs(strips[-1][1] - left) < 1e-9:
            strips[-1][1] = right
        else:
            strips.append([left, right, free])
    return [(left, low, right, high) for left, right, free in strips for low, high in free]


def lef_pin(name, pin):
    lines = [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;",
             "    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
    lines += [f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for _, x0, y0, x1, y1 in pin["rects"]]
    lines += ["    END", f"  END {name}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.written) as source:
        text = source.read()
    die, def_pins = read_pins(args.def_file)
    faults = []

    # outline
    name, size, pins, obstructions = read_abstract(text)
    width, height = die[2] - die[0], die[3] - die[1]
    if die[0] != 0 or die[1] != 0:
        faults.append(f"die starts at {die[0]}, {die[1]}, not at the origin")
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        faults.append(f"SIZE {size[0]} BY {size[1]} against a die of {width} x {height}")

    # supply pins, added from the DEF where the writer left them out
    supplies = [pin for pin in def_pins if pin["use"] in ("POWER", "GROUND")]
    if {pin["use"] for pin in supplies} != {"POWER", "GROUND"}:
        faults.append("the DEF has no power and ground pin pair")
    added = []
    for pin in supplies:
        if any(rect[0] != SUPPLY_LAYER for rect in pin["rects"]):
            faults.append(f"supply pin {pin['name']} has shapes off {SUPPLY_LAYER}")
        if pin["name"] not in pins:
            pins[pin["name"]] = {"direction": "INOUT", "use": pin["use"], "rects": pin["rects"]}
            added.append(pin["name"])

    # every pin as in the DEF
    for pin in def_pins:
        written = pins.get(pin["name"])
        if written is None:
            faults.append(f"pin {pin['name']} is missing")
            continue
        if written["use"] != pin["use"] or written["direction"] != pin["direction"]:
            faults.append(f"pin {pin['name']} is {written['direction']} {written['use']}, "
                          f"the DEF has {pin['direction']} {pin['use']}")
        if not same_rects(written["rects"], pin["rects"]):
            faults.append(f"pin {pin['name']} has other shapes than in the DEF")
    extra = set(pins) - {pin["name"] for pin in def_pins}
    if extra:
        faults.append(f"pins not in the DEF: {' '.join(sorted(extra))}")

    # signal layers closed over the whole die
    for layer in BLOCKED_LAYERS:
        whole = [r for r in obstructions if r[0] == layer and r[1] <= 0 and r[2] <= 0
                 and r[3] >= width - TOLERANCE and r[4] >= height - TOLERANCE]
        if not whole:
            faults.append(f"{layer} is not blocked over the whole block")

    if faults:
        for fault in faults:
            print(f"abstract: {fault}", file=sys.stderr)
        sys.exit(1)

    # TopMetal1 closed everywhere but over the supply pins, which the chip's vias reach
    supply_rects = [rect for pin in supplies for rect in pin["rects"]]
    kept = [r for r in obstructions if r[0] != SUPPLY_LAYER]
    opened = [(SUPPLY_LAYER, *rect) for rect in open_over(supply_rects, width, height)]
    obstruction_text = "  OBS\n"
    layer = None
    for rect in kept + opened:
        if rect[0] != layer:
            layer = rect[0]
            obstruction_text += f"    LAYER {layer} ;\n"
        obstruction_text += "      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*rect[1:])
    obstruction_text += "  END\n"

    text = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$\n", lambda _: obstruction_text, text, count=1, flags=re.M | re.S)
    for pin_name in added:
        pin = pins[pin_name]
        text = re.sub(r"^(\s*OBS\s*)$", lambda m: lef_pin(pin_name, pin) + m.group(1), text, count=1, flags=re.M)
    with open(args.output, "w") as target:
        target.write(text)

    signal = sum(1 for pin in def_pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"abstract: {name} {width:.2f} x {height:.2f} um, {signal} signal pins as in the DEF, "
          f"{' '.join(BLOCKED_LAYERS)} blocked, {SUPPLY_LAYER} open over "
          f"{len(supply_rects)} supply shapes in {len(opened)} obstructions"
          + (f", supply pins added: {' '.join(added)}" if added else ""))


if __name__ == "__main__":
    main()
