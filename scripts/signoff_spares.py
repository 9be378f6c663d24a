#!/usr/bin/env python3
"""Spare islands of the routed layout: count, contents, reach and ties, from the DEF."""

import argparse
import re
import sys
from collections import defaultdict

from signoff_def import Unreadable, connections, lef_masters, placed_box, read_def, signal_pins, statements

LEAST_ISLANDS = 16
REACH_UM = 300.0

COMMON = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "buf": "sg13g2_buf_2",
    "diode_0": "sg13g2_antennanp", "diode_1": "sg13g2_antennanp",
    "high": "sg13g2_tiehi", "low_0": "sg13g2_tielo", "low_1": "sg13g2_tielo",
}
EVEN_EXTRA = {"and2": "sg13g2_and2_1", "mux2": "sg13g2_mux2_1", "flop": "sg13g2_sdfrbpq_1"}
ODD_EXTRA = {"or2": "sg13g2_or2_1", "xor2": "sg13g2_xor2_1"}

SPARE = re.compile(r"spare_(\d\d)_(\w+)$")
NOT_LOGIC = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP")
TIE_OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
CHAIN_BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")

# The flop's clock, scan enable and scan data belong to its chain, so any net will do there.
FLOP_CHAIN_INPUTS = ("CLK", "SCE", "SCD")
SHOWN = 10


def contents(number):
    mix = dict(COMMON)
    mix.update(ODD_EXTRA if number % 2 else EVEN_EXTRA)
    return mix


class Layout:
    def __init__(self, def_file, masters):
        self.masters = masters
        self.design = read_def(def_file)
        self.components = self.design["components"]
        self.net_pins = {}
        self.pin_net = {}
        for _, words in statements(def_file, {"NETS"}):
            pairs, _ = connections(words)
            name = words[1].replace("\\", "")
            self.net_pins[name] = pairs
            for pair in pairs:
                self.pin_net[pair] = name

    def master_of(self, instance):
        entry = self.components.get(instance)
        return entry["master"] if entry else None

    def others(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, []
        return net, [pair for pair in self.net_pins[net] if pair != (instance, pin)]

    def chain_ends(self, instance, pin):
        """Where a flop's output goes, through buffers: SCD pins and ports."""
        ends = []
        todo = [(instance, pin)]
        seen = set()
        while todo:
            driver = todo.pop()
            if driver in seen:
                continue
            seen.add(driver)
            for load, load_pin in self.others(*driver)[1]:
                master = self.master_of(load) or ""
                if load != "PIN" and CHAIN_BUFFERS.match(master) and load_pin == "A":
                    todo.append((load, "X"))
                else:
                    ends.append((load, load_pin))
        return ends


def island_faults(layout, number, cells):
    """Open inputs, which fail at every level, and design connections, which make a spare used."""
    names = set(cells.values())
    tie_nets = {"high": set(), "low": set()}
    for kind, name in cells.items():
        pin = TIE_OUTPUTS.get(layout.master_of(name))
        net = layout.pin_net.get((name, pin)) if pin else None
        if net:
            tie_nets["high" if pin == "L_HI" else "low"].add(net)
    any_tie = tie_nets["high"] | tie_nets["low"]

    open_inputs, used = [], defaultdict(list)
    for kind, name in sorted(cells.items()):
        master = layout.master_of(name)
        pins = signal_pins(layout.masters[master])
        for pin, direction in sorted(pins.items()):
            net, others = layout.others(name, pin)
            if master in TIE_OUTPUTS:
                loads = [pair for pair in others if pair[0] not in names]
                if loads:
                    used[kind].append(f"{pin} drives {loads[0][0]} {loads[0][1]}")
            elif kind.startswith("diode"):
                if others:
                    used[kind].append(f"{pin} on net {net}")
            elif direction == "OUTPUT" and kind == "flop":
                ends = layout.chain_ends(name, pin)
                chained = len(ends) == 1 and (ends[0][1] == "SCD" or ends[0][0] == "PIN"
                                              and ends[0][1].startswith("scan_out"))
                if not ends:
                    open_inputs.append(f"{name} {pin} drives nothing, so the flop is on no chain")
                elif not chained:
                    used[kind].append(f"{pin} drives {', '.join(f'{a} {b}' for a, b in ends[:3])}")
            elif direction == "OUTPUT":
                if others:
                    used[kind].append(f"{pin} drives {others[0][0]} {others[0][1]}")
            elif net is None:
                open_inputs.append(f"{name} {pin} is open")
            elif kind == "flop" and pin in FLOP_CHAIN_INPUTS:
                continue
            elif kind == "flop" and pin == "RESET_B" and net not in tie_nets["high"]:
                used[kind].append(f"{pin} on net {net}, not the island's high tie")
            elif kind == "flop" and pin == "D" and net not in tie_nets["low"]:
                used[kind].append(f"{pin} on net {net}, not a low tie of the island")
            elif net not in any_tie:
                used[kind].append(f"{pin} on net {net}, not a tie of spare_{number:02d}")
    return open_inputs, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--allow-used", action="store_true",
                        help="a metal-only change: spares wired into the design count as used")
    arguments = parser.parse_args()

    try:
        masters = lef_masters(arguments.lef)
        layout = Layout(arguments.def_file, masters)
        design = layout.design

        # islands and the logic they serve
        islands = defaultdict(dict)
        boxes = defaultdict(list)
        logic = []
        for name, entry in layout.components.items():
            master = masters.get(entry["master"])
            if master is None or master["size"] is None:
                raise Unreadable(f"no LEF size for {entry['master']} ({name})")
            spare = SPARE.match(name)
            if spare:
                if entry["place"] is None:
                    raise Unreadable(f"{name} is not placed")
                islands[int(spare.group(1))][spare.group(2)] = name
                boxes[int(spare.group(1))].append(placed_box(design, entry, master["size"]))
                continue
            if not master["class"].startswith("CORE") or master["class"] in NOT_LOGIC:
                continue
            if entry["place"] is None:
                raise Unreadable(f"{name} is not placed")
            box = placed_box(design, entry, master["size"])
            logic.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not logic:
            raise Unreadable(f"no logic cells in {arguments.def_file}")
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as problem:
        print(f"spares: FAIL {problem}")
        return 1

    problems = []
    if len(islands) < LEAST_ISLANDS:
        problems.append(f"{len(islands)} islands, fewer than {LEAST_ISLANDS}")

    # contents of every island as it stands
    centres = {}
    used_count = free_count = 0
    details = []
    for number in sorted(islands):
        cells = islands[number]
        label = f"spare_{number:02d}"
        box = boxes[number]
        centres[number] = ((min(b[0] for b in box) + max(b[2] for b in box)) / 2,
                           (min(b[1] for b in box) + max(b[3] for b in box)) / 2)
        mix = contents(number)
        missing = sorted(set(mix) - set(cells))
        extra = sorted(set(cells) - set(mix))
        wrong = sorted(f"{kind} is {layout.master_of(cells[kind])}" for kind in set(mix) & set(cells)
                       if layout.master_of(cells[kind]) != mix[kind])
        if missing:
            problems.append(f"{label} lacks {' '.join(missing)}")
        if extra:
            problems.append(f"{label} holds {' '.join(extra)}, which is not in its mix")
        if wrong:
            problems.append(f"{label}: {', '.join(wrong)}")

        open_inputs, used = island_faults(layout, number, cells)
        problems.extend(open_inputs)
        if used and not arguments.allow_used:
            for kind, reasons in sorted(used.items()):
                problems.append(f"{cells[kind]} is not free: {reasons[0]}")
        free = sorted(set(cells) - set(used))
        used_count += len(used)
        free_count += len(free)
        line = f"spares: {label} at ({centres[number][0]:.1f}, {centres[number][1]:.1f}) um, {len(cells)} cells"
        if used:
            line += f", used {' '.join(sorted(used))}, free {' '.join(free)}"
        else:
            line += ", all free"
        print(line)
        details.extend(f"spares: {cells[kind]} used, {reasons[0]}" for kind, reasons in sorted(used.items())
                       if arguments.allow_used)
    for line in details:
        print(line)

    # reach: each logic cell's centre to the nearest island's centre, Manhattan
    worst = None
    beyond = 0
    if centres:
        points = list(centres.items())
        for name, x, y in logic:
            distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in points)
            beyond += distance > REACH_UM
            if worst is None or distance > worst[0]:
                worst = (distance, name, number)
        reach = f"worst reach {worst[0]:.1f} um ({worst[1]} to spare_{worst[2]:02d})"
        print(f"spares: {len(logic)} logic cells, {reach}, {beyond} over {REACH_UM:g} um")
        if worst[0] > REACH_UM:
            problems.append(f"{beyond} logic cells over {REACH_UM:g} um from every island, "
                            f"worst {worst[1]} at {worst[0]:.1f} um")
    else:
        reach = "no islands"

    summary = f"{len(islands)} islands, {used_count} spares used, {free_count} free, {reach}"
    if problems:
        for problem in problems[:SHOWN]:
            print(f"spares: {problem}")
        print(f"spares: FAIL {summary}, {len(problems)} fault{'' if len(problems) == 1 else 's'}")
        return 1
    print(f"spares: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
