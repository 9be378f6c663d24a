#!/usr/bin/env python3
"""Tables of the ECO record, from four sign-off runs, the two DEFs and the ECO log."""

import argparse
import csv
import functools
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from signoff_channels import CHANNELS, find_macro
from signoff_def import Unreadable, lef_masters, placed_box, read_def

# run: (layout, hold uncertainty in ps)
RUNS = {"base40": ("base", 40), "base60": ("base", 60), "eco40": ("eco", 40), "eco60": ("eco", 60)}
MODES = ("func", "shift")
HOLD_BELOW_NS = 0.06
# Both lists round their slacks, sign-off to five digits and the own list to 10 fs.
AGREEMENT_NS = 0.00001
WINDOW_REGISTERS = ("u_srch_window.window", "u_srch_window.shadow", "u_srch_window.entry")
SRAM_DATA_PINS = ("A_ADDR", "A_DIN")
SCRIPTS = Path(__file__).resolve().parent


@functools.lru_cache(maxsize=None)
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def load_run(folder, name, layout_def):
    report = folder / name / "report.json"
    if not report.is_file():
        raise Unreadable(f"{report} is missing")
    run = json.loads(report.read_text())
    made_from = {path: sha for path, sha in run["inputs"].items() if path.endswith(".def")}
    if not any(Path(path).resolve() == layout_def.resolve() for path in made_from):
        raise Unreadable(f"{name} did not time {layout_def}")
    for path, sha in made_from.items():
        if sha != digest(path):
            raise Unreadable(f"{name} read an older {path}: run it again")
    items = {}
    for check in run["checks"].values():
        for item in check["items"]:
            items[item["name"]] = item
    run["items"] = items
    return run


def item(run, name, pattern):
    found = [entry for key, entry in run["items"].items() if re.fullmatch(name, key)]
    if not found:
        raise Unreadable(f"no item {name} in run {run['name']}")
    values = []
    for entry in found:
        match = re.match(pattern, entry["text"])
        if not match:
            raise Unreadable(f"can't read '{entry['text']}' of {entry['name']}")
        values.append((entry["name"], entry["status"], match))
    return values


def fast_hold(run):
    values = item(run, r"hold/[a-z]+/fast_[^/]+", r"(-?[\d.e+-]+) ns .*?, (\S+) to (\S+)")
    name, status, match = min(values, key=lambda value: float(value[2].group(1)))
    return float(match.group(1)), match.group(3), name.split("/")[1]


def worst_setup(run):
    values = item(run, r"setup/[a-z]+/[^/]+", r"(-?[\d.e+-]+) ns")
    return min(float(match.group(1)) for _, _, match in values)


def slow_slew(run):
    values = item(run, r"slew/[a-z]+/slow_[^/]+", r"(\d+) pins over; worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)")
    over = max(int(match.group(1)) for _, _, match in values)
    _, _, worst = max(values, key=lambda value: float(value[2].group(3)))
    return over, worst.group(2), float(worst.group(3)), float(worst.group(4))


def pins_over(folder, name):
    pins = set()
    for report in sorted((folder / name / "timing").glob("*/slow_*/max_slew.rpt")):
        for line in report.read_text().splitlines():
            words = line.split()
            if len(words) >= 5 and words[-1] == "(VIOLATED)":
                pins.add((words[0], float(words[2])))
    return sorted(pins, key=lambda pin: -pin[1])


def special_nets(path):
    """Digest of the supply grid, the DEF's SPECIALNETS section."""
    sha = hashlib.sha256()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                inside = True
            if inside:
                sha.update(line.encode())
            if line.startswith("END SPECIALNETS"):
                return sha.hexdigest()
    raise Unreadable(f"no SPECIALNETS section in {path}")


def macro_places(design, masters):
    return {name: entry["place"] for name, entry in design["components"].items()
            if masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")}


def channel_boxes(design, masters):
    boxes = {}
    for channel, (upper_unit, lower_unit) in CHANNELS.items():
        upper = find_macro(design, masters, upper_unit)
        lower = find_macro(design, masters, lower_unit)
        if upper[1] < lower[1]:
            upper, lower = lower, upper
        boxes[channel] = (max(upper[0], lower[0]), lower[3], min(upper[2], lower[2]), upper[1])
    return boxes


def channel_of(name, x, y, boxes):
    for channel, units in CHANNELS.items():
        if any(f".{unit}." in f".{name}." for unit in units):
            return channel
    for channel, box in boxes.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return channel
    return "outside"


def unit_of(name):
    parts = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


def class_of(endpoint, master):
    instance, _, pin = endpoint.rpartition("/")
    if master.startswith("RM_IHPSG13") and pin.startswith(SRAM_DATA_PINS):
        return "SRAM address and data"
    if instance.startswith(WINDOW_REGISTERS):
        return "window register"
    return "other"


def read_hold_list(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    for row in rows:
        row["slack"] = float(row["slack"])
    return rows


def own_hold(folder, uncertainty, runs, boxes):
    """Worst slack of each endpoint over both modes, checked against sign-off's worst."""
    endpoints = {}
    for mode in MODES:
        rows = read_hold_list(folder / f"hold_{mode}_{uncertainty}.tsv")
        holds = [row for row in rows if row["check"] == "hold"]
        signoff = item(runs[f"base{uncertainty}"], rf"hold/{mode}/fast_[^/]+", r"(-?[\d.e+-]+) ns")[0][2]
        signoff_slack = float(signoff.group(1))
        own_slack = min((row["slack"] for row in holds), default=None)
        if signoff_slack < HOLD_BELOW_NS and (own_slack is None or abs(own_slack - signoff_slack) > AGREEMENT_NS):
            raise Unreadable(f"own hold list {mode} at {uncertainty} ps has worst {own_slack} ns, "
                             f"sign-off's base{uncertainty} {signoff_slack} ns")
        for row in rows:
            known = endpoints.get(row["endpoint"])
            if known is None or row["slack"] < known["slack"]:
                x = float(row["x_um"]) if row["x_um"] != "-" else -1.0
                y = float(row["y_um"]) if row["y_um"] != "-" else -1.0
                row.update(mode=mode, unit=unit_of(row["endpoint"]),
                           channel=channel_of(row["endpoint"].rpartition("/")[0], x, y, boxes),
                           kind=class_of(row["endpoint"], row["master"]))
                endpoints[row["endpoint"]] = row
    return endpoints


def bus_names(names):
    """Endpoints with their bit indices joined, as A_DIN[3,9]."""
    buses = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\](.*)", name)
        if match:
            buses[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            buses[(name, None)] = []
    joined = []
    for (head, tail), bits in sorted(buses.items()):
        joined.append(head if tail is None else f"{head}[{','.join(str(bit) for bit in sorted(bits))}]{tail}")
    return joined


def run_script(script, def_file, lefs):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), str(def_file), "--lef", *lefs],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    if result.returncode or not lines:
        raise Unreadable(f"{script} on {def_file}: {' '.join(lines) or result.stderr.strip()}")
    return lines


def eco_log(path):
    figures = {}
    patterns = {
        "base": r"eco: base instances (\d+)",
        "changes": r"eco: added (\d+), resized (\d+), moved (\d+), removed (\d+)",
        "changed_base": r"eco: base instances resized or moved (\d+)",
        "share": r"eco: disturbance ([\d.]+) %",
        "nets": r"eco: (\d+) nets routed again",
    }
    text = Path(path).read_text()
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise Unreadable(f"{path} has no line '{pattern}'")
        figures[key] = [int(group) if group.isdigit() else float(group) for group in match.groups()]
    return figures


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def signed(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", type=Path, help="folder of the runs base40, base60, eco40, eco60 and the hold lists")
    parser.add_argument("--base-def", type=Path, required=True)
    parser.add_argument("--eco-def", type=Path, required=True)
    parser.add_argument("--eco-log", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    layouts = {"base": arguments.base_def, "eco": arguments.eco_def}
    try:
        runs = {name: load_run(arguments.runs, name, layouts[layout]) for name, (layout, _) in RUNS.items()}
        masters = lef_masters(arguments.lef)
        base = read_def(arguments.base_def)
        eco = read_def(arguments.eco_def)
        boxes = channel_boxes(base, masters)
        if channel_boxes(eco, masters) != boxes:
            raise Unreadable("the SRAMs stand elsewhere in the ECO layout")
        macros = {layout: macro_places(design, masters) for layout, design in (("base", base), ("eco", eco))}
        grids = {layout: special_nets(path) for layout, path in layouts.items()}
        endpoints = {uncertainty: own_hold(arguments.runs, uncertainty, runs, boxes) for uncertainty in (40, 60)}
        hold_buffers = {layout: run_script("signoff_hold_buffers.py", path, arguments.lef) for layout, path in layouts.items()}
        channels = {layout: run_script("signoff_channels.py", path, arguments.lef) for layout, path in layouts.items()}
        log = eco_log(arguments.eco_log)
        frozen = runs["eco60"]["checks"].get("frozen")
        if frozen is None:
            raise Unreadable("eco60 has no frozen check")
    except (OSError, ValueError, KeyError, Unreadable) as problem:
        print(f"eco_record: FAIL {problem}")
        return 1

    # slack and transition
    rows = [["figure", "base", "ECO"]]
    for uncertainty in (40, 60):
        before, after = runs[f"base{uncertainty}"], runs[f"eco{uncertainty}"]
        rows.append([f"hold slack, fast corner, {uncertainty} ps (ns)",
                     f"{signed(fast_hold(before)[0])} (base{uncertainty})", f"{signed(fast_hold(after)[0])} (eco{uncertainty})"])
    rows.append(["setup slack, 250 ps (ns)", f"{signed(worst_setup(runs['base40']))} (base40)",
                 f"{signed(worst_setup(runs['eco60']))} (eco60)"])
    for uncertainty, limit in ((60, 0.9), (40, 1.2)):
        cells = []
        for layout in ("base", "eco"):
            name = f"{layout}{uncertainty}"
            over, pin, slew, pin_limit = slow_slew(runs[name])
            cells.append(f"{slew:.3f} at ``{pin}`` (limit {pin_limit:g}), {over} over ({name})")
        rows.append([f"worst transition, slow corner, core limit {limit} ns (ns)", *cells])
    print(list_table("Sign-off figures over both modes", rows))

    over = pins_over(arguments.runs, "base60")
    print(f"Pins over 0.9 ns in base60: {len(over)}" + "".join(f"\n  {pin} {slew:.4f} ns" for pin, slew in over))
    print()
    for name in RUNS:
        worst = fast_hold(runs[name])
        print(f"{name}: worst fast hold {worst[0]:+.5f} ns at {worst[1]} ({worst[2]})")
    print()

    # hold endpoints of the base
    listed = endpoints[40]
    groups = defaultdict(list)
    for row in listed.values():
        if row["slack"] < HOLD_BELOW_NS:
            groups[(row["unit"], row["channel"], row["kind"])].append(row)
    rows = [["unit", "channel", "class", "endpoints", "worst (ns)", "pins"]]
    for (unit, channel, kind), members in sorted(groups.items(), key=lambda group: min(r["slack"] for r in group[1])):
        pins = bus_names(sorted(row["endpoint"] for row in members))
        rows.append([f"``{unit}``", channel, kind, str(len(members)),
                     signed(min(row["slack"] for row in members)), ", ".join(f"``{pin}``" for pin in pins)])
    total = sum(len(members) for members in groups.values())
    print(list_table(f"Hold endpoints of the base layout under {HOLD_BELOW_NS * 1000:.0f} ps, fast corner, "
                     f"40 ps uncertainty, both modes: {total}", rows))
    missing = [row for row in endpoints[60].values() if row["slack"] < 0]
    print(f"Endpoints of the base layout under 0 ns at 60 ps uncertainty: {len(missing)}")
    by_kind = {kind: 0 for kind in ("window register", "SRAM address and data", "other")}
    for row in listed.values():
        if row["slack"] < HOLD_BELOW_NS:
            by_kind[row["kind"]] += 1
    print("By class: " + ", ".join(f"{kind} {count}" for kind, count in by_kind.items()))
    print()

    # hold buffers, channels and where the ECO's cells went
    for layout in layouts:
        print(f"{layout}: {hold_buffers[layout][-1]}")
        for line in channels[layout]:
            print(f"{layout}: {line}")
    added = defaultdict(lambda: defaultdict(int))
    for name, entry in eco["components"].items():
        if name in base["components"] or entry["master"].startswith("sg13g2_fill"):
            continue
        box = placed_box(eco, entry, masters[entry["master"]]["size"])
        channel = channel_of(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, boxes)
        kind = "hold buffers" if name.startswith("hold") else "other cells"
        added[channel][kind] += 1
    print("Cells added by the ECO, by channel: " + "; ".join(
        f"{channel} " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        for channel, kinds in sorted(added.items())))
    print()

    # disturbance
    added_count, resized, moved, removed = log["changes"]
    frozen_figures = {key: value["value"] for key, value in frozen["figures"].items()}
    rows = [["figure", "ECO script (eco.log)", "sign-off [frozen] (eco60)"],
            ["base instances, fill aside", str(log["base"][0]), "-"],
            ["added", str(added_count), str(frozen_figures.get("cells_added", "-"))],
            ["resized", str(resized), str(frozen_figures.get("cells_resized", "-"))],
            ["moved", str(moved), str(frozen_figures.get("cells_moved", "-"))],
            ["removed", str(removed), str(frozen_figures.get("cells_removed", "-"))],
            ["disturbed, share of base instances", f"{log['share'][0]:.2f}%", "-"],
            ["nets routed again", str(log["nets"][0]), str(frozen_figures.get("nets_rerouted", "-"))]]
    print(list_table("Disturbance", rows))
    for entry in frozen["items"]:
        print(f"frozen {entry['name']}: {entry['status']}, {entry['text']}")
    moved_macros = sorted(name for name, place in macros["base"].items() if macros["eco"].get(name) != place)
    print(f"macros: {len(macros['base']) - len(moved_macros)} of {len(macros['base'])} in the same place and orientation"
          + (f", changed: {', '.join(moved_macros)}" if moved_macros else ""))
    print(f"supply grid: SPECIALNETS {'the same' if grids['base'] == grids['eco'] else 'changed'} in both DEFs")
    kept = all(entry["status"] == "pass" for entry in frozen["items"])
    return 0 if kept and not moved_macros and len(macros["eco"]) == len(macros["base"]) and grids["base"] == grids["eco"] else 1


if __name__ == "__main__":
    sys.exit(main())
