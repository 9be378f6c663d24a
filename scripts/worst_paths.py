#!/usr/bin/env python3
"""Five worst setup and hold paths of a sign-off run over all modes and corners, as RST."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COUNT = 5
REPORTS = {"setup": "setup.rpt", "hold": "hold.rpt"}
COLUMNS = ["startpoint", "endpoint", "slack (ns)", "mode", "corner", "unit", "path group"]


class Unreadable(Exception):
    pass


def point_name(line, field):
    return line[len(field) + 1:].split(" (")[0].strip()


def read_report(path):
    paths = []
    path_record = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Startpoint:"):
                if path_record is not None:
                    raise Unreadable(f"{path}:{number}: path from {path_record['startpoint']} has no slack")
                path_record = {"startpoint": point_name(line, "Startpoint:"), "line": number}
            elif path_record is None:
                continue
            elif line.startswith("Endpoint:"):
                path_record["endpoint"] = point_name(line, "Endpoint:")
            elif line.startswith("Path Group:"):
                path_record["group"] = line.split(":", 1)[1].strip()
            else:
                slack = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", line)
                if slack:
                    missing = {"endpoint", "group"} - path_record.keys()
                    if missing or not path_record["startpoint"] or not path_record["endpoint"]:
                        raise Unreadable(f"{path}:{path_record['line']}: path lacks {', '.join(sorted(missing)) or 'a name'}")
                    path_record["slack"] = float(slack.group(1))
                    paths.append(path_record)
                    path_record = None
    if path_record is not None:
        raise Unreadable(f"{path}:{path_record['line']}: path from {path_record['startpoint']} has no slack")
    if not paths:
        raise Unreadable(f"{path}: no path found")
    return paths


def unit_of(name):
    name = name.lstrip("\\")
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


def collect(timing):
    found = {side: [] for side in REPORTS}
    per_group = Counter()
    corners = sorted(folder for folder in timing.glob("*/*") if folder.is_dir())
    if not corners:
        raise Unreadable(f"{timing}: no mode and corner folders")
    for folder in corners:
        mode, corner = folder.parent.name, folder.name
        for side, file_name in REPORTS.items():
            report = folder / file_name
            if not report.is_file():
                raise Unreadable(f"{report}: report missing")
            for path_record in read_report(report):
                path_record.update(mode=mode, corner=corner, unit=unit_of(path_record["endpoint"]))
                found[side].append(path_record)
                per_group[(side, mode, corner, path_record["group"])] += 1
    return found, per_group


def worst(paths):
    chosen = {}
    for path_record in sorted(paths, key=lambda p: (p["slack"], p["mode"], p["corner"])):
        key = (path_record["startpoint"], path_record["endpoint"])
        if key not in chosen:
            chosen[key] = path_record
        if len(chosen) == COUNT:
            break
    return list(chosen.values())


def literal(text):
    return f"``{text}``"


def table(title, paths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    rows = [COLUMNS]
    for p in paths:
        rows.append([literal(p["startpoint"]), literal(p["endpoint"]), f"{p['slack']:.3f}",
                     p["mode"], p["corner"], literal(p["unit"]), p["group"]])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder, holding timing/MODE/CORNER/")
    arguments = parser.parse_args()

    timing = arguments.run / "timing"
    try:
        if not timing.is_dir():
            raise Unreadable(f"{timing}: no timing folder")
        found, per_group = collect(timing)
    except (Unreadable, OSError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    print(table(f"Five worst setup paths of {arguments.run}", worst(found["setup"])))
    print()
    print(table(f"Five worst hold paths of {arguments.run}", worst(found["hold"])))
    print()

    most = max(per_group.values())
    if most >= COUNT:
        print(f"Each report holds up to {most} paths of each path group, which is enough for the\n"
              "five worst. A path that is worst in more than one mode or corner is listed once,\n"
              "where its slack is least.")
    else:
        print(f"Each report holds at most {most} path(s) of each path group, so a path ranked\n"
              f"below {most} in its group at every mode and corner can be missing from these lists.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
