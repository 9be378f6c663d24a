#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.56
ASPECT = 1.4
DIE_MARGIN = 10.0
HALO = 5.0
CHANNEL = 70.0
CHANNEL_D = 80.0
BACK_TO_BACK = 15.0
EAST_STRIP = 100.0
OPEN_GAP = 40.0
CHANNEL_DENSITY = 0.85
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_smp", "clk_reg"]

# unit: (kit master, DEF orientation, edges it must touch)
MACROS = {
    "u_sb0": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "N", {"west", "north"}),
    "u_sb1": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "FS", {"west"}),
    "u_sb2": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "N", {"west"}),
    "u_sb3": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "FS", {"west"}),
    "u_se0": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "N", {"west"}),
    "u_se1": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "FS", {"west", "south"}),
    "u_di": ("RM_IHPSG13_1P_256x16_c2_bm_bist", "N", {"north"}),
    "u_pm0": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "N", {"north"}),
    "u_pm1": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "FS", set()),
    "u_sv0": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "FS", {"south"}),
    "u_sv1": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "FS", {"south"}),
}

# facing pairs: upper unit, lower unit, channel width
CHANNELS = [("u_sb0", "u_sb1", CHANNEL), ("u_sb2", "u_sb3", CHANNEL),
            ("u_se0", "u_se1", CHANNEL), ("u_pm0", "u_pm1", CHANNEL_D)]

# eight-macro derivative
M8_MACROS = {
    "u_sb0": ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "N", {"west", "north"}),
    "u_sb1": ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "FS", {"west"}),
    "u_se0": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "N", {"west"}),
    "u_se1": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "FS", {"west", "south"}),
    "u_di": ("RM_IHPSG13_1P_256x16_c2_bm_bist", "N", {"north"}),
    "u_pm0": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "N", {"north"}),
    "u_pm1": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "FS", set()),
    "u_sv0": ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "FS", {"south"}),
}
M8_CHANNELS = [("u_sb0", "u_sb1", CHANNEL), ("u_se0", "u_se1", CHANNEL), ("u_pm0", "u_pm1", CHANNEL_D)]

# Each plan is chosen by the kit memories of the flow's settings. Back-to-back pairs
# stand 15 um apart, open gaps hold logic rows, and pins of a pattern sit on their
# edge between two macros.
PLANS = {
    "released": {"macros": MACROS, "channels": CHANNELS, "back_to_back": [("u_sb1", "u_sb2")],
                 "open_gaps": [], "south_edge": None, "east_half": [], "pin_spans": []},
    "m8": {"macros": M8_MACROS, "channels": M8_CHANNELS, "back_to_back": [],
           "open_gaps": [("u_sb1", "u_se0")], "south_edge": {"u_se1", "u_sv0"}, "east_half": ["u_sv0"],
           "pin_spans": [(re.compile(r"smp_"), "u_sb1", "u_sb0"),
                         (re.compile(r"(reg_|clk_|rst_|scan_|test_mode)"), "u_se1", "u_sv0")]},
}

PIN_SIDES = [
    (re.compile(r"smp_"), "west"),
    (re.compile(r"(tl_|sts_)"), "east"),
    (re.compile(r"(reg_|clk_|rst_|scan_|test_mode)"), "south"),
]

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            store(design, section, statement)
            statement = []
    return design


def store(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        place = None
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
            place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        design["components"][name] = (words[2], place)
    elif section == "PINS":
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]), float(words[at + 3]))
        design["pins"][name] = (layers, place, "+ SPECIAL" in " ".join(words))
    elif section == "NETS":
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections]
    elif section == "SPECIALNETS":
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                design["special_layers"].add(words[i + 1])


def settings(path, values=None):
    """Assignments of a settings file and of the files that it includes, in order."""
    values = {} if values is None else values
    folder = os.path.dirname(os.path.abspath(path)) + "/"
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"\s*include\s+(.*?)\s*$", line)
        if included:
            name = included.group(1).replace("$(dir $(abspath $(lastword $(MAKEFILE_LIST))))", folder)
            if "$" in name:
                raise ValueError(f"can't follow include {included.group(1)} of {path}")
            settings(os.path.join(folder, name), values)
            continue
        match = re.match(r"\s*(export\s+)?(\w+)\s*([:?+]?)=\s*(.*?)\s*$", line)
        if match:
            name, kind, value = match.group(2), match.group(3), match.group(4)
            if kind == "+" and name in values:
                value = f"{values[name]} {value}"
            if kind != "?" or name not in values:
                values[name] = " ".join(value.split())
    return values


def plan_of(flow):
    memories = set(flow.get("MEMORIES", "").split())
    for name, plan in PLANS.items():
        if memories == {master for master, _, _ in plan["macros"].values()}:
            return name, plan
    raise ValueError(f"the kit memories {sorted(memories)} match no macro plan")


def boxes(design, sizes):
    scale = design["units"]
    result = {}
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes:
            continue
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / scale, place[1] / scale
        result[name] = (x, y, x + width, y + height)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    arguments = parser.parse_args()

    try:
        flow = settings(arguments.config)
        plan_name, plan = plan_of(flow)
    except (OSError, ValueError) as problem:
        print(f"check_floorplan: FAIL settings: {problem}")
        return 1
    table = plan["macros"]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")] +
                      [os.path.join(memories, master + ".lef") for master, _, _ in table.values()])
    design = read_def(arguments.def_file)
    problems = []
    figures = {"plan": plan_name}

    # flow settings
    # The utilization aim may sit off 56% within the target's half point, where
    # whole rows leave the routed figure near an edge of the window.
    if "FLOORPLAN_UTILIZATION" not in flow or abs(float(flow["FLOORPLAN_UTILIZATION"]) - UTILIZATION) > 0.005 + 1e-9:
        problems.append(f"settings: FLOORPLAN_UTILIZATION is {flow.get('FLOORPLAN_UTILIZATION')}, "
                        f"not within half a point of {UTILIZATION}")
    if "FLOORPLAN_ASPECT" not in flow or abs(float(flow["FLOORPLAN_ASPECT"]) - ASPECT) > 1e-6:
        problems.append(f"settings: FLOORPLAN_ASPECT is {flow.get('FLOORPLAN_ASPECT')}, not {ASPECT}")
    if float(flow.get("FLOORPLAN_MARGIN", 0)) < DIE_MARGIN:
        problems.append(f"settings: FLOORPLAN_MARGIN under {DIE_MARGIN} um")
    if flow.get("MAX_ROUTING_LAYER") != "Metal5" or flow.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append("settings: signal routing must stay on Metal1 to Metal5")
    if flow.get("MACRO_PLACE_HALO", "").split() != [f"{HALO:g}", f"{HALO:g}"]:
        problems.append(f"settings: MACRO_PLACE_HALO is not {HALO:g} {HALO:g}")

    # outline: the core is the hull of the rows and the macros
    shapes = boxes(design, sizes)
    macros = {}
    srams = [name for name, (kind, _) in design["components"].items() if kind.startswith("RM_IHPSG13")]
    if len(srams) != len(table):
        problems.append(f"macros: {len(srams)} SRAMs, not the plan's {len(table)}")
    for unit, (master, _, _) in table.items():
        found = [name for name, (kind, _) in design["components"].items()
                 if kind == master and re.search(rf"(^|[./]){unit}[./](.*[./])?u_mem$", name)]
        if len(found) != 1:
            problems.append(f"macro {unit}: {len(found)} instances of {master}")
            continue
        macros[unit] = found[0]
    scale = design["units"]
    row_boxes = []
    for row in design["rows"]:
        x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
        row_boxes.append((x / scale, y / scale, (x + count * step) / scale, y / scale + sizes_row_height(sizes)))
    hull = row_boxes + [shapes[name] for name in macros.values() if name in shapes]
    core = (min(b[0] for b in hull), min(b[1] for b in hull), max(b[2] for b in hull), max(b[3] for b in hull))
    die = [value / scale for value in design["die"]]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    figures["core_um"] = f"{core_width:.2f} x {core_height:.2f}"
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    figures["die_um"] = f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}"
    if abs(aspect - ASPECT) > 0.005 * ASPECT:
        problems.append(f"outline: die aspect {aspect:.4f}, not {ASPECT} within 0.5%")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    if min(margins) < DIE_MARGIN - 1e-6:
        problems.append(f"outline: die margin {min(margins):.2f} um, under {DIE_MARGIN}")

    cell_area = 0.0
    macro_area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    figures["utilization_pct"] = f"{100 * utilization:.1f}"
    if utilization > UTILIZATION + 0.005:
        problems.append(f"outline: utilization {100 * utilization:.1f}% over {100 * UTILIZATION:.0f}%")

    # macros: orientation, edges, channels, gaps, east strip
    south_edge = set()
    for unit, name in macros.items():
        master, orientation, edges = table[unit]
        place = design["components"][name][1]
        if place is None:
            problems.append(f"macro {unit}: not placed")
            continue
        if place[2] != orientation:
            problems.append(f"macro {unit}: orientation {place[2]}, not {orientation}")
        box = shapes[name]
        touching = {side for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                                            ("east", core[2] - box[2]), ("north", core[3] - box[3]))
                    if abs(gap) < 0.01}
        if not edges <= touching:
            problems.append(f"macro {unit}: on edges {sorted(touching)}, not {sorted(edges)}")
        if "south" in touching:
            south_edge.add(unit)
        if unit[:4] in ("u_pm", "u_sv") and core[2] - box[2] < EAST_STRIP - 0.01:
            problems.append(f"macro {unit}: inside the {EAST_STRIP:g} um east strip")
    for upper, lower, width in plan["channels"]:
        if upper in macros and lower in macros:
            gap = shapes[macros[upper]][1] - shapes[macros[lower]][3]
            if abs(gap - width) > 0.01:
                problems.append(f"channel {upper}/{lower}: {gap:.2f} um, not {width:g}")
    for upper, lower in plan["back_to_back"]:
        if upper in macros and lower in macros:
            gap = shapes[macros[upper]][1] - shapes[macros[lower]][3]
            if abs(gap - BACK_TO_BACK) > 0.01:
                problems.append(f"gap {upper}/{lower}: {gap:.2f} um, not {BACK_TO_BACK:g}")
    for upper, lower in plan["open_gaps"]:
        if upper in macros and lower in macros:
            gap = shapes[macros[upper]][1] - shapes[macros[lower]][3]
            figures[f"gap_{upper}_{lower}_um"] = f"{gap:.2f}"
            if gap < OPEN_GAP - 0.01:
                problems.append(f"gap {upper}/{lower}: {gap:.2f} um, under {OPEN_GAP:g}")

    # The derivative's single survivor macro stands alone in the south-east.
    if plan["south_edge"] is not None and south_edge != plan["south_edge"]:
        problems.append(f"macros on the south edge: {sorted(south_edge)}, not {sorted(plan['south_edge'])}")
    for unit in plan["east_half"]:
        if unit in macros and sum(shapes[macros[unit]][0::2]) < core[0] + core[2]:
            problems.append(f"macro {unit}: not in the east half")

    # keep-outs: no cell within the halo of a macro, channels at most 85% full
    macro_boxes = [shapes[name] for name in macros.values()]
    channel_boxes = []
    for upper, lower, _ in plan["channels"]:
        if upper in macros and lower in macros:
            top_box, bottom_box = shapes[macros[upper]], shapes[macros[lower]]
            channel_boxes.append((upper, (top_box[0], bottom_box[3], top_box[2], top_box[1])))
    channel_cells = defaultdict(float)
    for name, (master, _) in design["components"].items():
        if master.startswith("RM_IHPSG13") or name not in shapes:
            continue
        box = shapes[name]
        for macro_box in macro_boxes:
            if (box[0] < macro_box[2] + HALO - 0.01 and macro_box[0] - HALO + 0.01 < box[2] and
                    box[1] < macro_box[3] + HALO - 0.01 and macro_box[1] - HALO + 0.01 < box[3]):
                problems.append(f"keep-out: {name} within {HALO:g} um of a macro")
                break
        for unit, channel in channel_boxes:
            overlap_x = min(box[2], channel[2]) - max(box[0], channel[0])
            overlap_y = min(box[3], channel[3]) - max(box[1], channel[1])
            if overlap_x > 0 and overlap_y > 0:
                channel_cells[unit] += overlap_x * overlap_y
    for unit, channel in channel_boxes:
        rows = (channel[2] - channel[0] - HALO) * (channel[3] - channel[1] - 2 * HALO)
        density = channel_cells[unit] / rows
        figures[f"channel_{unit}_density"] = f"{density:.2f}"
        if density > CHANNEL_DENSITY + 0.01:
            problems.append(f"channel below {unit}: {100 * density:.0f}% full, over {100 * CHANNEL_DENSITY:.0f}%")

    # pins: sides and layers
    for name, (layers, place, special) in design["pins"].items():
        if special:
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        for pattern, side in PIN_SIDES:
            if pattern.match(port):
                break
        else:
            problems.append(f"pin {name}: no side in the plan")
            continue
        if place is None:
            problems.append(f"pin {name}: not placed")
            continue
        x, y = place[0] / scale, place[1] / scale
        actual = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        if min(actual, key=actual.get) != side or actual[side] > 1.0:
            problems.append(f"pin {name}: not on the {side} edge")
        for pattern, first, second in plan["pin_spans"]:
            if pattern.match(port) and first in macros and second in macros:
                along = y if side in ("west", "east") else x
                axis = 1 if side in ("west", "east") else 0
                low_box, high_box = sorted((shapes[macros[first]], shapes[macros[second]]), key=lambda b: b[axis])
                if not low_box[axis + 2] < along < high_box[axis]:
                    problems.append(f"pin {name}: not between {first} and {second}")
        for layer in layers:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"pin {name}: on {layer}")

    # grid layers: nothing of the block on TopMetal2
    if "TopMetal2" in design["special_layers"]:
        problems.append("grid: wires on TopMetal2")

    # scan chains: trace each from scan_in to scan_out through buffers
    problems.extend(check_chains(design, figures))

    for key, value in figures.items():
        print(f"check_floorplan: {key} {value}")
    for problem in problems[:60]:
        print(f"check_floorplan: {problem}")
    if problems:
        print(f"check_floorplan: FAIL, {len(problems)} problems")
        return 1
    print("check_floorplan: PASS")
    return 0


def sizes_row_height(sizes):
    return sizes.get("sg13g2_inv_1", (0.0, 3.78))[1]


def check_chains(design, figures):
    problems = []
    components = design["components"]
    sinks = defaultdict(list)
    driver = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in OUTPUTS:
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port, port_side in port_net.items():
                if port_side == net and port.startswith("clk_"):
                    return port
            if net not in driver:
                return None
            inst, _ = driver[net]
            net = net_of.get((inst, "CLK"), net_of.get((inst, "A")))
        return None

    flops = {name for name, (master, _) in components.items() if master.startswith("sg13g2_sdfrbp")}
    plain = [name for name, (master, _) in components.items() if re.match(r"sg13g2_dfrbp", master)]
    if plain:
        problems.append(f"scan: {len(plain)} flops not swapped, such as {plain[0]}")
    def reach(net):
        """Sinks and ports that see a net's value, through buffers and inverter pairs."""
        found, ports, todo = [], set(), [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if not inverted:
                ports.update(port for port, port_side in port_net.items() if port_side == current)
            for inst, pin in sinks.get(current, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and master.startswith("sg13g2_buf"):
                    todo.append((net_of.get((inst, "X")), inverted))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    todo.append((net_of.get((inst, "Y")), 1 - inverted))
                elif not inverted:
                    found.append((inst, pin))
        return found, ports

    seen = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        reached = False
        while net is not None:
            found, ports = reach(net)
            following = [inst for inst, pin in found if pin == "SCD" and inst in flops]
            if f"scan_out[{chain}]" in ports and members:
                reached = True
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"scan: chain {chain} meets {flop} a second time")
                break
            seen.add(flop)
            members.append(flop)
            net = net_of.get((flop, "Q"))
        if not members:
            problems.append(f"scan: chain {chain} has no flops")
            continue
        if not reached:
            problems.append(f"scan: chain {chain} does not end at scan_out[{chain}]")
        clocks = {clock_of(flop) for flop in members}
        if clocks != {clock}:
            problems.append(f"scan: chain {chain} on {sorted(str(c) for c in clocks)}, not {clock}")
        if re.search(r"(^|\.)meta(\[\d+\])?(\$|$)", members[-1]):
            problems.append(f"scan: chain {chain} ends on the synchronizer stage {members[-1]}")
        figures[f"chain_{chain}"] = f"{clock} {len(members)}"
    missing = flops - seen
    if missing:
        problems.append(f"scan: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return problems


if __name__ == "__main__":
    sys.exit(main())
