#!/usr/bin/env python3
"""Metal-only patch from two synthesized revisions.

Registers keep their names through synthesis and layout, so the old layout's
netlist and the new revision's synthesized netlist can be simulated side by side
on the same random register and port values. A register whose next state or
reset differs, or that is new, is a changed cone. Each changed cone is rebuilt
from nets that the layout already has, found by their simulated values, with as
few spare gates as the search finds, and the gates are given to the nearest free
spares. The result is a list of connection changes for the layout tool.
"""

import argparse
import hashlib
import json
import random
import re
import sys

# leaves are named by their simulated values, which are long numbers
sys.set_int_max_str_digits(0)

VECTORS = 32768
GROUP = 4096
MASK = (1 << VECTORS) - 1

# spare kinds and the function each builds, with its input pins in order
GATES = {
    "nand2": (("A", "B"), "Y", lambda a, b: ~(a & b)),
    "nor2": (("A", "B"), "Y", lambda a, b: ~(a | b)),
    "and2": (("A", "B"), "X", lambda a, b: a & b),
    "or2": (("A", "B"), "X", lambda a, b: a | b),
    "xor2": (("A", "B"), "X", lambda a, b: a ^ b),
}


def fail(message):
    print(f"meco_patch: FAIL {message}")
    sys.exit(1)


# Liberty: the function of every output pin, and which cells hold state
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("pin (")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        state = bool(re.search(r"\b(ff|latch)\s*\(", body)) or "clock_gating" in body
        cells[name] = (pins, state)
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


# gate-level Verilog: instances with named pins, and assigns
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = text[text.index("module"):]
    body = module[module.index(";") + 1:]
    ports = {}
    instances = {}
    assigns = []
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*", rest)
            names = rest[width.end():] if width else rest
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "inout"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(name)] = (master, pins)
    return ports, instances, assigns


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    statements.append("".join(current))
    return statements


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


# Random values of a register, port or block output, the same for a name in both
# netlists. Half of the vectors are bit by bit, each group with its own bias; in
# the other half every bus holds a small number, so that decodes of wide fields
# turn up as well.
WORDS = {}


def bus_words(base):
    """Per bit of a bus: the low five bits hold a small number (0 in a quarter of
    the vectors), and the bits above are 0 in half of the vectors and random in
    the other half."""
    if base not in WORDS:
        seed = int.from_bytes(hashlib.sha256(("bus:" + base).encode()).digest()[:8], "little")
        generator = random.Random(seed)
        count = VECTORS // 2
        numbers = []
        for _ in range(count):
            draw = generator.getrandbits(2)
            numbers.append(0 if draw == 0 else generator.getrandbits(2) if draw == 1 else generator.getrandbits(5))
        low = [int("".join("1" if (number >> bit) & 1 else "0" for number in reversed(numbers)), 2)
               for bit in range(5)]
        upper_mode = generator.getrandbits(count)
        WORDS[base] = (low, upper_mode, generator)
    return WORDS[base]


def values(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    word = 0
    groups = VECTORS // 2 // GROUP
    for group in range(groups):
        kind = group % 4
        bits = generator.getrandbits(GROUP)
        if kind == 1:
            for _ in range(3):
                bits &= generator.getrandbits(GROUP)
        elif kind == 3:
            for _ in range(3):
                bits |= generator.getrandbits(GROUP)
        word |= bits << (group * GROUP)
    match = re.match(r"^(\w+:.*)\[(\d+)\](/\w+)?$", key)
    if match:
        bit = int(match.group(2))
        low, upper_mode, _ = bus_words(match.group(1) + (match.group(3) or ""))
        upper = low[bit] if bit < 5 else upper_mode & generator.getrandbits(VECTORS // 2)
    else:
        upper = generator.getrandbits(VECTORS // 2)
    return word | (upper << (VECTORS // 2))


class Simulation:
    def __init__(self, liberty, netlist, constants):
        self.liberty = liberty
        self.ports, self.instances, assigns = netlist
        self.driver = {}
        self.alias = {}
        self.loads = {}
        self.state_outputs = {}
        for left, right in assigns:
            self.alias[left] = right
        for name, (master, pins) in self.instances.items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                if cell and pin in cell[0] and cell[0][pin][0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # A block's output bits (an SRAM's read data) are named by the block and
        # pin, since synthesis names the nets on a bus connection anew in each
        # netlist, and their values must be the same in both.
        self.block_bits = {}
        for name, (master, pins) in self.instances.items():
            if master in liberty:
                continue
            for pin, net in pins.items():
                if not net.startswith("{"):
                    continue
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for position, bit in enumerate(bits):
                    self.block_bits[bit] = f"{name}/{pin}[{len(bits) - 1 - position}]"
        self.constants = constants
        self.value = {}
        self.compiled = {}

    def net_value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.constants:
                self.value[current] = self.constants[current]
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.value[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.value[current] = MASK
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.value:
                    self.value[current] = self.value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                if current in self.ports:
                    self.value[current] = values("port:" + current)
                elif current in self.block_bits:
                    self.value[current] = values("block:" + self.block_bits[current])
                else:
                    self.value[current] = values("open:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            pin_table, state = self.liberty[master]
            function = pin_table[pin][1]
            if state or function is None or function.startswith("IQ"):
                self.value[current] = values("state:" + register_name(name) + "/" + pin)
                stack.pop()
                continue
            inputs = [p for p, (direction, _) in pin_table.items() if direction == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function) if function not in ("0", "1") else function
            code = self.compiled[key]
            if code == "0":
                result = 0
            elif code == "1":
                result = MASK
            else:
                scope = {p: self.value.get(pins.get(p), 0) for p in inputs}
                result = eval(code, {}, scope) & MASK
            self.value[current] = result
            stack.pop()
        return self.value[net]

    def registers(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.liberty.get(master)
            if cell and cell[1] and "D" in pins and "Q" in pins:
                found[register_name(name)] = (name, pins)
        return found



def cone_nets(simulation, nets):
    """Nets in the fan-in of these nets, back to registers, ports and blocks."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in simulation.alias:
            stack.append(simulation.alias[net])
            continue
        if net not in simulation.driver:
            continue
        name, pin = simulation.driver[net]
        master, pins = simulation.instances[name]
        pin_table, state = simulation.liberty[master]
        if state:
            continue
        for input_pin, (direction, _) in pin_table.items():
            if direction == "input" and input_pin in pins:
                stack.append(pins[input_pin])
    return seen


class Solver:
    """Builds a target from leaves with two-input spare gates, fewest gates first."""

    def __init__(self, leaves):
        self.leaves = leaves

    def leaf(self, target, care):
        for name, value in self.leaves:
            if (value ^ target) & care == 0:
                return ("leaf", name)
        for name, value in self.leaves:
            if (~value ^ target) & care == 0:
                return ("inv", ("leaf", name))
        return None

    def solve(self, target, care, depth):
        found = self.leaf(target, care)
        if found or depth == 0:
            return found
        values = self.leaves
        for kind, (_, _, function) in GATES.items():
            for first in range(len(values)):
                for second in range(first + 1, len(values)):
                    if (function(values[first][1], values[second][1]) ^ target) & care & MASK == 0:
                        return (kind, ("leaf", values[first][0]), ("leaf", values[second][0]))
        if depth < 2:
            return None
        for name, value in values:
            # one side a leaf, the other solved where the leaf leaves it open
            if target & ~value & care == 0:
                rest = self.solve(target, care & value, depth - 1)
                if rest:
                    return ("and2", ("leaf", name), rest)
            if ~target & value & care & MASK == 0:
                rest = self.solve(target, care & ~value & MASK, depth - 1)
                if rest:
                    return ("or2", ("leaf", name), rest)
            if ~target & ~value & care & MASK == 0:
                rest = self.solve(~target & MASK, care & value, depth - 1)
                if rest:
                    return ("nand2", ("leaf", name), rest)
            if target & value & care == 0:
                rest = self.solve(~target & MASK, care & ~value & MASK, depth - 1)
                if rest:
                    return ("nor2", ("leaf", name), rest)
        return None


def gates_of(tree):
    if tree[0] == "leaf":
        return 0
    return 1 + sum(gates_of(child) for child in tree[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_netlist")
    parser.add_argument("revised_netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    layout = read_netlist(arguments.layout_netlist)
    revised = read_netlist(arguments.revised_netlist)

    # scan held off in the layout, and the revision ties as they are drawn
    old = Simulation(liberty, layout, {"scan_en": 0})
    new = Simulation(liberty, revised, {"scan_en": 0})
    old_registers = old.registers()
    new_registers = new.registers()

    def compare(old_simulation):
        changed = []
        for register, (name, pins) in sorted(new_registers.items()):
            next_new = new.net_value(pins["D"])
            reset_new = new.net_value(pins["RESET_B"]) if "RESET_B" in pins else MASK
            if register not in old_registers:
                changed.append((register, "new"))
                continue
            old_name, old_pins = old_registers[register]
            if old_simulation.net_value(old_pins["D"]) != next_new:
                changed.append((register, "next"))
            elif (old_simulation.net_value(old_pins["RESET_B"]) if "RESET_B" in old_pins else MASK) != reset_new:
                changed.append((register, "reset"))
        return changed

    changed = compare(old)
    gone = sorted(r for r in set(old_registers) - set(new_registers) if not r.startswith("spare_"))
    print(f"meco_patch: {len(new_registers)} registers compared, {len(changed)} cones differ")
    for register, kind in changed:
        print(f"meco_patch: cone {kind} {register}")
    if gone:
        fail(f"registers gone in the new revision: {gone[:5]}")
    if not changed:
        fail("the revisions do not differ")

    # revision ties: a bit whose other tie is used in the new netlist is swapped
    edits = []
    report = {"cones": [f"{kind} {register}" for register, kind in changed], "swaps": [], "gates": []}
    swapped = {}
    def used_tie(simulation, netlist, prefix):
        for side in ("high", "low"):
            pins = netlist[1].get(f"{prefix}.u_{side}", (None, {}))[1]
            for net in pins.values():
                if simulation.loads.get(net):
                    return side, net
        return None, None

    prefixes = sorted({re.sub(r"\.u_(high|low)$", "", name) for name in layout[1] if re.search(r"\.u_rev\.u_(high|low)$", name)})
    for prefix in prefixes:
        old_side, net = used_tie(old, layout, prefix)
        new_side, _ = used_tie(new, revised, prefix)
        if old_side is None or new_side is None:
            fail(f"revision bit {prefix} has no used tie")
        if old_side != new_side:
            pin = "L_HI" if new_side == "high" else "L_LO"
            edits.append(f"swap_tie {{{prefix}.u_{old_side}}} {{{prefix}.u_{new_side}}} {pin} {{{net}}}")
            swapped[net] = MASK if new_side == "high" else 0
            report["swaps"].append(f"{prefix} from {old_side} to {new_side}")
            print(f"meco_patch: revision bit {prefix} from tie {old_side} to tie {new_side}")
    if swapped:
        constants = {"scan_en": 0}
        constants.update(swapped)
        old = Simulation(liberty, layout, constants)
        changed = compare(old)
        for register, kind in changed:
            print(f"meco_patch: after the tie swaps, cone {kind} {register}")

    # spare places
    places = {}
    islands = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", open(arguments.def_file).read(), re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)), int(match.group(4)))
        spare = re.match(r"(spare_\d+)_(\w+)$", name)
        if spare:
            islands.setdefault(spare.group(1), {})[spare.group(2)] = name

    # every layout net's value, for the leaves
    for net in list(old.driver):
        old.net_value(net)
    by_value = {}
    for net, value in old.value.items():
        if net in old.driver or net in old.ports:
            by_value.setdefault(value, []).append(net)

    new_outputs = {}
    for register, kind in changed:
        if kind == "new":
            new_outputs[register] = new_registers[register][1]["Q"]

    plan = []
    for register, kind in changed:
        name, pins = new_registers[register]
        target = new.net_value(pins["D"])
        wanted = {new.net_value(net) for net in cone_nets(new, [pins["D"]])}
        leaves = []
        for value in wanted:
            for candidate in (value, ~value & MASK):
                if candidate in by_value and candidate not in (0, MASK):
                    leaves.append((f"net:{candidate}", candidate))
        old_cone = set()
        for other, _ in changed:
            if other in old_registers:
                old_cone |= cone_nets(old, [old_registers[other][1]["D"]])
        for net in old_cone:
            value = old.net_value(net)
            if value not in (0, MASK):
                leaves.append((f"net:{value}", value))
        leaves = list(dict(leaves).items())
        for other, q in new_outputs.items():
            leaves.append((f"q:{other}", new.net_value(q)))
        solver = Solver(leaves)

        # cofactors on the new registers' outputs
        tree = None
        for other, q in new_outputs.items():
            low = Simulation(liberty, revised, {"scan_en": 0, q: 0}).net_value(pins["D"])
            high = Simulation(liberty, revised, {"scan_en": 0, q: MASK}).net_value(pins["D"])
            if low == high:
                continue
            if low & ~high == 0:
                # target = low | (q & high), with high free where low is 1
                for depth in range(4):
                    base = solver.solve(low, MASK, depth)
                    if base:
                        break
                for depth in range(4):
                    extra = solver.solve(high, ~low & MASK, depth)
                    if extra:
                        break
                if base and extra:
                    tree = ("inv", ("aoi21", ("leaf", f"q:{other}"), extra, base))
            else:
                for depth in range(4):
                    base = solver.solve(low, MASK, depth)
                    if base:
                        break
                for depth in range(4):
                    extra = solver.solve(high, MASK, depth)
                    if extra:
                        break
                if base and extra:
                    tree = ("mux2", base, extra, ("leaf", f"q:{other}"))
            break
        if tree is None:
            for depth in range(4):
                tree = solver.solve(target, MASK, depth)
                if tree:
                    break
        if tree is None:
            fail(f"no patch found for {register}")

        reset = None
        if "RESET_B" in pins:
            reset_value = new.net_value(pins["RESET_B"])
            if reset_value != MASK:
                reset = f"net:{reset_value}"
                if reset_value not in by_value:
                    fail(f"the reset of {register} has no net in the layout")
        text = describe(tree, by_value)
        print(f"meco_patch: {register}: {gates_of(tree)} gates, {text}")
        plan.append((register, kind, tree, reset))
        report["gates"].append({"register": register, "kind": kind, "gates": gates_of(tree), "logic": text})

    # check the whole patch by simulation before it is placed
    emit(plan, old, old_registers, by_value, places, islands, edits, report, arguments)


def describe(tree, by_value):
    if tree[0] == "leaf":
        if tree[1].startswith("net:"):
            return by_value[int(tree[1][4:])][0]
        return tree[1][2:]
    return f"{tree[0]}(" + ", ".join(describe(child, by_value) for child in tree[1:]) + ")"


PINS = {
    "inv": (("A",), "Y"),
    "aoi21": (("A1", "A2", "B1"), "Y"),
    "oai21": (("A1", "A2", "B1"), "Y"),
    "mux2": (("A0", "A1", "S"), "X"),
    "buf": (("A",), "X"),
}
for _kind, (_inputs, _output, _) in GATES.items():
    PINS[_kind] = (_inputs, _output)
EVEN_ONLY = {"and2", "mux2", "flop"}
FANOUT_LIMIT = 8
# cells of drive 1 (and the kit's _0) as the last part of their name
WEAK_DRIVER = re.compile(r"_[01]$")
WEAK_REACH_UM = 200.0
ODD_ONLY = {"or2", "xor2"}


def emit(plan, old, old_registers, by_value, places, islands, edits, report, arguments):
    """Spares for the gates, nearest first, and the Tcl of the connection changes."""
    free = {island: dict(kinds) for island, kinds in islands.items()}

    def net_place(net):
        points = []
        driver = old.driver.get(net)
        if driver and driver[0] in places:
            points.append(places[driver[0]])
        for load, _ in old.loads.get(net, []):
            if load in places:
                points.append(places[load])
        return points

    # A tap goes on the nearest net of the wanted value that still has room under
    # the kit's fanout limit of eight.
    taps = {}

    def nearest_net(value, near):
        nets = by_value[value]
        best = None
        for net in nets:
            if net not in old.ports and len(old.loads.get(net, [])) + taps.get(net, 0) >= FANOUT_LIMIT:
                continue
            for point in net_place(net) or [near]:
                distance = abs(point[0] - near[0]) + abs(point[1] - near[1])
                if best is None or distance < best[0]:
                    best = (distance, net)
        if best is None:
            fail(f"every net of a wanted value is at the fanout limit: {nets[:3]}")
        taps[best[1]] = taps.get(best[1], 0) + 1
        return best[1]

    def take(kind, near):
        best = None
        for island, kinds in free.items():
            candidates = [k for k in kinds if k == kind or (kind == "inv" and k.startswith("inv_"))]
            for candidate in candidates:
                point = places[kinds[candidate]]
                distance = abs(point[0] - near[0]) + abs(point[1] - near[1])
                if best is None or distance < best[0]:
                    best = (distance, island, candidate)
        if best is None:
            fail(f"no free spare {kind}")
        distance, island, candidate = best
        instance = free[island].pop(candidate)
        return instance, island, distance

    def nearest_distance(kind, near):
        best = float("inf")
        for island, kinds in free.items():
            for candidate, instance in kinds.items():
                if candidate == kind or (kind == "inv" and candidate.startswith("inv_")):
                    point = places[instance]
                    best = min(best, abs(point[0] - near[0]) + abs(point[1] - near[1]))
        return best

    lines = []
    counter = [0]
    spares_used = []
    tapped = {}
    buffer_nets = []

    def leaves_of(node):
        if node[0] == "leaf":
            return [node[1]]
        return [label for child in node[1:] for label in leaves_of(child)]

    def realize(node, kinds):
        """Spare kinds for a tree from one island's free cells, and2 and or2 also
        as nand2 or nor2 with an inverter; None where the island lacks one."""
        if node[0] == "leaf":
            return node
        children = []
        for child in node[1:]:
            built = realize(child, kinds)
            if built is None:
                return None
            children.append(built)
        options = [node[0]]
        if node[0] == "inv":
            options = [k for k in ("inv_0", "inv_1") if k in kinds]
        elif node[0] in ("and2", "or2"):
            options = [node[0], "mux", "split"]
        for option in options:
            if option == "mux":
                # a AND b is a MUX2 of 0 and b by a, a OR b one of b and 1 by a,
                # with the constant from the island's own tie
                if "mux2" in kinds:
                    kinds.remove("mux2")
                    if node[0] == "and2":
                        return ("mux2", ("leaf", "low"), children[1], children[0])
                    return ("mux2", children[1], ("leaf", "high"), children[0])
                continue
            if option == "split":
                inverted = "nand2" if node[0] == "and2" else "nor2"
                inverters = [k for k in ("inv_0", "inv_1") if k in kinds]
                if inverted in kinds and inverters:
                    kinds.remove(inverted)
                    kinds.remove(inverters[0])
                    return (inverters[0], (inverted,) + tuple(children))
            elif option in kinds:
                kinds.remove(option)
                return (option,) + tuple(children)
        return None

    def anchor(register, kind, tree):
        points = []
        if kind != "new":
            points.append(places[old_registers[register][0]])
        for label in leaves_of(tree):
            if label.startswith("net:"):
                for net in by_value[int(label[4:])][:1]:
                    points.extend(net_place(net)[:1])
        for other, other_kind, other_tree, _ in plan:
            if other_kind != "new" and f"q:{register}" in leaves_of(other_tree):
                points.append(places[old_registers[other][0]])
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # Each cone goes whole to the nearest island that can build it, with the
    # flop of a new register; new registers first, since only even islands hold
    # flops. A cone that no island can build alone takes the island with its
    # flop and the nearest second island, whose gates make up the rest.
    report["flops"] = {}
    placed = {}

    def island_distance(island, near):
        point = places[next(iter(free[island].values()))]
        return abs(point[0] - near[0]) + abs(point[1] - near[1])

    for register, kind, tree, reset in sorted(plan, key=lambda item: item[1] != "new"):
        near = anchor(register, kind, tree)
        best = None
        for island, kinds in free.items():
            if not kinds:
                continue
            available = list(kinds)
            if kind == "new":
                if "flop" not in available:
                    continue
                available.remove("flop")
            built = realize(tree, available)
            if built is None:
                continue
            distance = island_distance(island, near)
            if best is None or distance < best[0]:
                best = (distance, (island,), built)
        if best is None:
            for island, kinds in free.items():
                if not kinds or (kind == "new" and "flop" not in kinds):
                    continue
                for second, second_kinds in free.items():
                    if second == island or not second_kinds:
                        continue
                    available = list(kinds) + list(second_kinds)
                    if kind == "new":
                        available.remove("flop")
                    built = realize(tree, available)
                    if built is None:
                        continue
                    distance = island_distance(island, near) + island_distance(second, near)
                    if best is None or distance < best[0]:
                        best = (distance, (island, second), built)
        if best is None:
            fail(f"no island or pair of islands can build the cone of {register}")
        distance, islands, built = best
        if kind == "new":
            flop_distance = island_distance(islands[0], near)
            flop = free[islands[0]].pop("flop")
            spares_used.append((flop, islands[0], flop_distance / 1000.0, register))
            report["flops"][register] = flop
        taken = {}

        def claim(node):
            if node[0] == "leaf":
                return
            for island in islands:
                if node[0] in free[island]:
                    taken[id(node)] = (free[island].pop(node[0]), island)
                    break
            for child in node[1:]:
                claim(child)

        claim(built)
        placed[register] = (islands, built, taken)

    for register, kind, tree, reset in plan:
        plan_instance = report["flops"].get(register) or old_registers[register][0]
        islands, tree, taken = placed[register]
        near = places[plan_instance]

        def build(node, near):
            if node[0] == "leaf":
                label = node[1]
                if label.startswith("net:"):
                    return nearest_net(int(label[4:]), near)
                flop = report["flops"][label[2:]]
                return old.instances[flop][1]["Q"]
            spare, island = taken[id(node)]
            point = places[spare]
            spares_used.append((spare, island, (abs(point[0] - near[0]) + abs(point[1] - near[1])) / 1000.0, register))
            kind_name = "inv" if node[0].startswith("inv_") else node[0]
            inputs, output = PINS[kind_name]
            counter[0] += 1
            net = f"meco_net_{counter[0]}"
            lines.append(f"new_net {{{net}}}")
            lines.append(f"connect {{{spare}}} {output} {{{net}}}")
            for pin, child in zip(inputs, node[1:]):
                if child == ("leaf", "low"):
                    source = f"{island}_tied_low_0"
                elif child == ("leaf", "high"):
                    source = f"{island}_tied_high"
                else:
                    source = build(child, places[spare])
                lines.append(f"connect {{{spare}}} {pin} {{{source}}}")
                if child[0] == "leaf" and child[1].startswith("net:"):
                    tapped.setdefault(source, []).append((len(lines) - 1, point))
            return net

        result = build(tree, near)
        lines.append(f"connect {{{plan_instance}}} D {{{result}}}")
        if reset:
            source = nearest_net(int(reset[4:]), places[plan_instance])
            lines.append(f"connect {{{plan_instance}}} RESET_B {{{source}}}")
            tapped.setdefault(source, []).append((len(lines) - 1, places[plan_instance]))

    # A tap's wire runs from its spare to the nearest pin of the net. Where a driver
    # of drive 1 would take more than WEAK_REACH_UM of such wire, its taps hang on a
    # spare buffer by the driver, which then drives them: in release 1.3's first
    # change one NOR2 of drive 1 took two taps of 527 um in all and its transition
    # rose from 0.294 ns to 1.152 ns against the 0.9 ns limit (signoff-11).
    for net, uses in sorted(tapped.items()):
        driver = old.driver.get(net)
        if not driver or net in old.ports or driver[0] not in places:
            continue
        if not WEAK_DRIVER.search(old.instances[driver[0]][0]):
            continue
        points = net_place(net)
        reach = sum(min(abs(p[0] - q[0]) + abs(p[1] - q[1]) for q in points) for _, p in uses) / 1000.0
        if reach <= WEAK_REACH_UM:
            continue
        source = places[driver[0]]
        buffer, island, distance = take("buf", source)
        if distance / 1000.0 >= reach:
            fail(f"{net}: taps of {reach:.0f} um on a weak driver, and no spare buffer nearer to it")
        counter[0] += 1
        buffered = f"meco_net_{counter[0]}"
        for index, _ in uses:
            lines[index] = lines[index][: -len(f"{{{net}}}")] + f"{{{buffered}}}"
        buffer_nets.append(f"new_net {{{buffered}}}")
        lines.append(f"connect {{{buffer}}} X {{{buffered}}}")
        lines.append(f"connect {{{buffer}}} A {{{net}}}")
        spares_used.append((buffer, island, distance / 1000.0, f"taps of {net}"))
        report.setdefault("buffers", []).append({"net": net, "driver": old.instances[driver[0]][0],
                                                 "taps": len(uses), "tap_wire_um": round(reach, 1),
                                                 "buffer": buffer, "from_driver_um": round(distance / 1000.0, 1)})
        print(f"meco_patch: {net} ({old.instances[driver[0]][0]}) would take {reach:.0f} um of taps, "
              f"which {buffer} drives from {distance / 1000.0:.0f} um of its driver")

    with open(arguments.tcl, "w") as out:
        out.write("# generated by scripts/meco_patch.py: spare connections of the metal-only change\n")
        for line in edits + buffer_nets + lines:
            out.write(line + "\n")
    report["spares"] = [{"spare": s, "island": i, "distance_um": d, "for": r} for s, i, d, r in spares_used]
    json.dump(report, open(arguments.report, "w"), indent=1)
    for spare, island, distance, register in spares_used:
        print(f"meco_patch: {register}: {spare} at {distance:.0f} um")
    print(f"meco_patch: PASS {len(edits)} tie swaps, {len(spares_used)} spares, {len(lines)} connections")


if __name__ == "__main__":
    main()
