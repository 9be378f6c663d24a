"""DEF and LEF reading shared by the own layout checks."""

import re


class Unreadable(Exception):
    pass


def lef_masters(paths):
    """Size (um) and class of every macro and site in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1] if words[0] == "MACRO" else f"SITE {words[1]}"
                    masters[name] = {"size": None, "class": ""}
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                    masters[name].setdefault("pins", {})[pin] = {"direction": "", "use": "SIGNAL"}
                elif name and pin and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
                    masters[name]["pins"][pin][words[0].lower()] = words[1]
                elif words[:1] == ["END"]:
                    pin = None
    if not masters:
        raise Unreadable(f"no macros in {paths}")
    return masters


def read_def(path):
    """Units, die, rows and components of a DEF, stopping after the components."""
    design = {"units": None, "die": None, "rows": [], "components": {}}
    with open(path) as text:
        in_components = False
        statement = []
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            component(design, statement)
            statement = []
        else:
            raise Unreadable(f"no complete COMPONENTS section in {path}")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Unreadable(f"no UNITS, DIEAREA or ROW in {path}")
    return design


def component(design, words):
    if words[0] != "-":
        raise Unreadable(f"can't read the component '{' '.join(words[:6])}'")
    place = None
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
    source = words[words.index("SOURCE") + 1] if "SOURCE" in words else None
    design["components"][words[1].replace("\\", "")] = {"master": words[2], "place": place, "source": source}


def row_boxes(design, masters):
    """Rows as boxes in um."""
    scale = design["units"]
    boxes = []
    for words in design["rows"]:
        site = masters.get(f"SITE {words[2]}")
        if not site or not site["size"]:
            raise Unreadable(f"no size for the site {words[2]}")
        row_height = site["size"][1]
        x, y = float(words[3]), float(words[4])
        count_x, step_x = int(words[7]), float(words[11])
        boxes.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + row_height))
    return boxes


def placed_box(design, entry, size):
    scale = design["units"]
    width, height = size
    if entry["place"][2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["place"][0] / scale, entry["place"][1] / scale
    return (x, y, x + width, y + height)


def signal_pins(master):
    """Signal pins of a LEF macro and their directions."""
    return {pin: entry["direction"] for pin, entry in master.get("pins", {}).items()
            if entry["use"] not in ("POWER", "GROUND")}


def lef_via_layers(paths):
    """Layers of every fixed via in the LEF files, bottom to top as written."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA" and words[-1] != ";":
                    name = words[1]
                    vias[name] = []
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    return vias


def statements(path, sections):
    """Section name and words of every statement in the named DEF sections, in file order."""
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section and not statement:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []
    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")


def connections(words):
    """Instance (or PIN) and pin pairs of a NETS statement, up to its first option."""
    pairs = []
    at = 2
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        pairs.append((words[at + 1].replace("\\", ""), words[at + 2]))
        at = close + 1
    return pairs, at
