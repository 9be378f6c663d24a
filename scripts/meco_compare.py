#!/usr/bin/env python3
"""Cells and routing of a metal-only revision against the revision that it changes."""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

from signoff_def import Unreadable, connections, lef_via_layers, statements

MASK_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
              "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
PATH_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
PATH_OPTIONS = ("SHAPE", "MASK", "STYLE")
CUT_NAME = re.compile(r"(TopVia\d|Via\d)")
FILL = re.compile(r"sg13g2_(fill|decap)_")
SHOWN = 10


def default_lefs():
    tech = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    return [tech] if os.path.isfile(tech) else []


def point(words, at, last):
    """A DEF point from '(' at 'at', with '*' taken from the last point; index after ')'."""
    close = words.index(")", at)
    values = words[at + 1:close]
    x = last[0] if values[0] == "*" else values[0]
    y = last[1] if values[1] == "*" else values[1]
    return (x, y, values[2] if len(values) > 2 else ""), close + 1


def routing(words, at):
    """Shapes of a net's routing by layer: wires, patches and vias, each as text."""
    shapes = defaultdict(list)
    layer = None
    attributes = ""
    last = None
    size = len(words)
    while at < size:
        word = words[at]
        if word == ";":
            break
        if word == "+" and at + 1 < size and words[at + 1] in PATH_STARTS or word == "NEW":
            at += 2 if word == "+" else 1
            if word == "+" and words[at - 1] == "SHIELD":
                at += 1
            layer, attributes, last = words[at], "", None
            at += 1
            if at < size and re.fullmatch(r"-?\d+", words[at]):
                attributes = f"w{words[at]}"
                at += 1
        elif word == "+" and layer and at + 2 < size and words[at + 1] in PATH_OPTIONS:
            if words[at + 1] != "SHAPE":
                attributes += f" {words[at + 1]} {words[at + 2]}"
            at += 3
        elif word == "+":
            layer = None
            at += 1
        elif layer is None:
            at += 1
        elif word == "(":
            current, at = point(words, at, last)
            if last is not None:
                shapes[layer].append(f"{min(last, current)} {max(last, current)} {attributes}")
            last = current
        elif word == "VIRTUAL":
            last, at = point(words, at + 1, last)
        elif word == "RECT":
            close = words.index(")", at)
            shapes[layer].append(f"rect {last[:2]} {words[at + 2:close]} {attributes}")
            at = close + 1
        elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            step = 1 if word == "TAPER" else 2
            attributes += " " + " ".join(words[at:at + step])
            at += step
        else:
            # a via at the last point, perhaps an array of them
            array = ""
            if at + 1 < size and words[at + 1] == "DO":
                array = " ".join(words[at + 1:at + 9])
                at += 8
            shapes[("via", word)].append(f"via {word} {last[:2]} {array}")
            at += 1
    return shapes


class Layout:
    def __init__(self, path, lef_vias):
        self.components = {}
        self.vias = dict(lef_vias)
        self.via_definitions = {}
        self.nets = {}
        for section, words in statements(path, {"VIAS", "COMPONENTS", "SPECIALNETS", "NETS"}):
            if words[0] != "-":
                raise Unreadable(f"can't read the {section} statement '{' '.join(words[:6])}'")
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                self.components[name] = placement(words)
            elif section == "VIAS":
                layers = []
                for at, word in enumerate(words):
                    if word == "LAYERS":
                        layers.extend(words[at + 1:at + 4])
                    elif word in ("RECT", "POLYGON") and words[at - 1] == "+":
                        layers.append(words[at + 1])
                self.vias[words[1]] = sorted(set(layers), key=words.index)
                self.via_definitions[words[1]] = " ".join(words[2:])
            else:
                pairs, at = connections(words)
                key = f"{section} {name}"
                self.nets[key] = (digest(sorted(f"{a} {b}" for a, b in pairs)), self.layers(routing(words, at)))

    def layers(self, shapes):
        """Digest of each layer's shapes; a via counts on its cut and on both metals."""
        by_layer = defaultdict(list)
        for owner, items in shapes.items():
            if isinstance(owner, tuple):
                via = owner[1]
                cut = CUT_NAME.match(via)
                for layer in self.vias.get(via) or [cut.group(1) if cut else f"via {via}"]:
                    by_layer[layer].extend(items)
            else:
                by_layer[owner].extend(items)
        return {layer: digest(sorted(items)) for layer, items in by_layer.items()}


def placement(words):
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            return words[2], word, (int(words[at + 2]), int(words[at + 3])), words[at + 5]
    return words[2], "UNPLACED", None, None


def digest(items):
    return hashlib.blake2b("\n".join(items).encode(), digest_size=16).digest()


def compare_cells(expected, actual):
    added = sorted(set(actual) - set(expected))
    removed = sorted(set(expected) - set(actual))
    moved, resized = [], []
    for name in set(expected) & set(actual):
        before, after = expected[name], actual[name]
        if before[0] != after[0]:
            resized.append(f"{name} {before[0]} -> {after[0]}")
        if before[1:] != after[1:]:
            moved.append(f"{name} {before[1]} {before[2]} {before[3]} -> {after[1]} {after[2]} {after[3]}")
    # logic cells ahead of fill in every list
    def order(entry):
        name = entry.split()[0]
        master = (expected.get(name) or actual.get(name))[0]
        return FILL.match(master) is not None, entry

    return {"added": sorted(added, key=order), "removed": sorted(removed, key=order),
            "moved": sorted(moved, key=order), "resized": sorted(resized, key=order)}


def compare_routing(expected, actual):
    """Nets whose shapes differ on each layer, and nets whose pins differ."""
    changed = defaultdict(set)
    rewired = []
    for key in sorted(set(expected.nets) | set(actual.nets)):
        before = expected.nets.get(key, (None, {}))
        after = actual.nets.get(key, (None, {}))
        if before[0] != after[0]:
            rewired.append(key)
        for layer in set(before[1]) | set(after[1]):
            if before[1].get(layer) != after[1].get(layer):
                changed[layer].add(key)
    for via in set(expected.via_definitions) | set(actual.via_definitions):
        if expected.via_definitions.get(via) != actual.via_definitions.get(via):
            for layer in expected.vias.get(via, []) + actual.vias.get(via, []):
                changed[layer].add(f"VIAS {via}")
    return changed, rewired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected", help="DEF of the revision that the metal-only change starts from")
    parser.add_argument("actual", help="DEF of the metal-only revision")
    parser.add_argument("--report", help="file for every difference")
    parser.add_argument("--lef", nargs="*", default=default_lefs(), help="technology LEF with the fixed vias")
    arguments = parser.parse_args()

    try:
        lef_vias = lef_via_layers(arguments.lef)
        expected = Layout(arguments.expected, lef_vias)
        actual = Layout(arguments.actual, lef_vias)
        if not expected.components or not actual.components:
            raise Unreadable("no components")
    except (OSError, ValueError, IndexError, Unreadable) as problem:
        print(f"meco_compare: FAIL {problem}")
        return 1

    cells = compare_cells(expected.components, actual.components)
    changed, rewired = compare_routing(expected, actual)
    expected_nets, actual_nets = set(expected.nets), set(actual.nets)
    rerouted = {key for keys in changed.values() for key in keys if not key.startswith("VIAS ")}
    layers = sorted(set(changed) | {layer for net in expected.nets.values() for layer in net[1]}
                    | {layer for net in actual.nets.values() for layer in net[1]},
                    key=lambda layer: (MASK_ORDER.index(layer) if layer in MASK_ORDER else len(MASK_ORDER), layer))
    masks = [layer for layer in layers if changed.get(layer)]

    lines = [f"meco_compare: {len(expected.components)} components expected, {len(actual.components)} actual: "
             + ", ".join(f"{len(names)} {kind}" for kind, names in cells.items())]
    for kind, names in cells.items():
        lines.extend(f"meco_compare: {kind} {name}" for name in names[:SHOWN])
    for layer in layers:
        count = len(changed.get(layer, ()))
        lines.append(f"meco_compare: {layer} " + (f"changed on {count} nets" if count else "unchanged"))
    lines.append(f"meco_compare: {len(rerouted)} nets routed differently ({len(actual_nets - expected_nets)} added, "
                 f"{len(expected_nets - actual_nets)} removed), {len(rewired)} with other pins")
    lines.append(f"meco_compare: mask layers changed: {' '.join(masks) if masks else 'none'}")
    differences = sum(len(names) for names in cells.values())
    if differences:
        lines.append(f"meco_compare: FAIL {differences} component differences against {arguments.expected}")
    else:
        lines.append("meco_compare: PASS every component as expected in name, master, place, orientation and status")
    print("\n".join(lines))

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
            for kind, names in cells.items():
                report.write(f"\n{kind} components ({len(names)})\n")
                report.writelines(f"  {name}\n" for name in names)
            report.write(f"\nnets with other pins ({len(rewired)})\n")
            report.writelines(f"  {key}\n" for key in rewired)
            for layer in masks:
                report.write(f"\n{layer}: nets routed differently ({len(changed[layer])})\n")
                report.writelines(f"  {key}\n" for key in sorted(changed[layer]))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
