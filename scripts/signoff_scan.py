#!/usr/bin/env python3
"""Flushes every scan chain of the routed netlist in shift mode."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_smp", "clk_reg"]
CLOCK_PORTS = ["clk_core", "clk_smp", "clk_reg"]
SHIFT_HIGH = ["scan_en", "test_mode", "rst_core_n", "rst_smp_n", "rst_reg_n"]
SHIFT_PERIOD_NS = 40
PATTERN_BITS = 256
SKIPPED_CELLS = re.compile(r"sg13g2_(fill|decap)_")
SPARE_FLOP = re.compile(r"spare_\d\d_flop$")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_")

# Liberty gives no function for the latch of the clock gate, so it is written here.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg open_latch;
  always_latch begin
    if (!CLK) open_latch = GATE | SCE;
  end
  assign GCLK = CLK & open_latch;
endmodule
"""


class Failure(Exception):
    pass


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [identifier(part) for part in expression[1:-1].split(",")]
    return [identifier(expression)]


def pin_list(text):
    """Pairs of pin and connection from the text inside an instance's parentheses."""
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_at = text.index("(", start)
        name = text[start + 1:open_at].strip()
        depth, index = 1, open_at + 1
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins.append((name, text[open_at + 1:index - 1]))
        position = index


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not match:
        raise Failure(f"no module {top} in {path}")
    design = {"ports": {}, "instances": {}, "aliases": []}
    statements = re.split(r";\s*\n", match.group(2))
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not declared:
                raise Failure(f"can't read the port declaration '{statement[:60]}'")
            width = None
            if declared.group(2):
                width = (int(declared.group(3)), int(declared.group(4)))
            design["ports"][declared.group(5)] = (declared.group(1), width)
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            design["aliases"].append((identifier(left), identifier(right)))
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
            if not instance:
                raise Failure(f"can't read the statement '{statement[:60]}'")
            cell, name = instance.group(1), identifier(instance.group(2))
            if SKIPPED_CELLS.match(cell):
                continue
            design["instances"][name] = (cell, pin_list(instance.group(3)))
    if not design["instances"]:
        raise Failure(f"no instances in {path}")
    return design


def model_ports(paths):
    """Input and output pins of every module in the model files."""
    ports = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//.*", "", source.read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for statement in module.group(2).split(";"):
                direction = None
                for part in statement.split(","):
                    declared = re.search(r"\b(input|output)\b", part)
                    if declared:
                        direction = declared.group(1)
                    name = re.search(r"(\w+)\s*\)?\s*$", part)
                    if direction and name:
                        pins[name.group(1)] = direction
            ports[module.group(1)] = pins
    return ports


def connectivity(design, ports):
    drivers = {}
    sinks = defaultdict(list)
    nets = {}
    for name, (cell, pins) in design["instances"].items():
        if cell not in ports:
            raise Failure(f"no model for {cell} ({name})")
        for pin, expression in pins:
            bits = split_bits(expression)
            for index, net in enumerate(reversed(bits)):
                key = pin if len(bits) == 1 else f"{pin}[{index}]"
                direction = ports[cell].get(pin)
                if direction is None:
                    raise Failure(f"{cell} has no pin {pin} ({name})")
                nets[(name, key)] = net
                if direction == "output":
                    drivers[net] = (name, key)
                else:
                    sinks[net].append((name, key))
    return drivers, sinks, nets


def trace_chains(design, drivers, sinks, nets):
    instances = design["instances"]
    flops = {name for name, (_, pins) in instances.items() if any(pin == "SCD" for pin, _ in pins)}

    def follow(net):
        """Sinks and ports that see a net's value, through buffers and inverter pairs."""
        found, todo, visited = [], [(net, False)], set()
        while todo:
            current, inverted = todo.pop()
            if (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            if not inverted and current.startswith("scan_out["):
                found.append(("PORT", current))
            for inst, pin in sinks.get(current, []):
                cell = instances[inst][0]
                if pin == "A" and BUFFERS.match(cell):
                    todo.append((nets.get((inst, "X")), inverted))
                elif pin == "A" and INVERTERS.match(cell):
                    todo.append((nets.get((inst, "Y")), not inverted))
                elif not inverted:
                    found.append((inst, pin))
        return found

    def clock_of(flop):
        net = nets.get((flop, "CLK"))
        for _ in range(100):
            if net in CLOCK_PORTS:
                return net
            if net not in drivers:
                return None
            inst, _ = drivers[net]
            cell = instances[inst][0]
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                net = nets.get((inst, "A"))
            elif CLOCK_GATES.match(cell):
                net = nets.get((inst, "CLK"))
            else:
                return None
        return None

    chains = []
    seen = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        members = []
        net = f"scan_in[{index}]"
        ends = False
        while True:
            found = follow(net)
            following = [inst for inst, pin in found if pin == "SCD" and inst in flops]
            if ("PORT", f"scan_out[{index}]") in found and members:
                ends = True
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                raise Failure(f"chain {index} meets {flop} a second time")
            seen.add(flop)
            members.append(flop)
            net = nets.get((flop, "Q"))
        if not members or not ends:
            raise Failure(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]"
                          f" ({len(members)} flops traced)")
        clocks = {clock_of(flop) for flop in members}
        if clocks != {clock}:
            raise Failure(f"chain {index} is clocked by {sorted(str(c) for c in clocks)}, not {clock}")
        chains.append((clock, len(members), [flop for flop in members if SPARE_FLOP.match(flop)]))
    missing = flops - seen
    if missing:
        raise Failure(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return chains


def write_bench(path, design, cycles):
    connections = []
    for port, (direction, width) in design["ports"].items():
        if port in CLOCK_PORTS:
            connections.append(f".{port}(clk)")
        elif port in SHIFT_HIGH:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    half = SHIFT_PERIOD_NS // 2
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns / 1ps
module scan_tb;
  logic clk = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  regen_sync dut ({", ".join(connections)});

  // sample scan_out in the low phase, then present the next bit
  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #{half // 2};
      $display("S %0d %b %b", cycle, scan_out, scan_in);
      scan_in = 10'($urandom);
      $display("I %0d %b", cycle, scan_in);
      #{half - half // 2} clk = 1'b1;
      #{half} clk = 1'b0;
    end
    $display("DONE");
    $finish;
  end
endmodule
""")


def simulate(arguments, work, netlist_copy, bench, models):
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "-DFUNCTIONAL", "-CFLAGS", "-O1", "--top-module", "scan_tb", "--Mdir", build, "-o", "scan_sim",
               bench, netlist_copy] + models
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Failure(f"the simulation did not build, see {log.name}")
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(build, "scan_sim"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{arguments.seed}"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    if result.returncode or "DONE" not in result.stdout:
        raise Failure(f"the simulation did not finish, see {log.name}")
    outputs, inputs = {}, {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "S":
            outputs[int(words[1])] = words[2]
        elif len(words) == 3 and words[0] == "I":
            inputs[int(words[1])] = words[2]
    return inputs, outputs


def latency(inputs, outputs, chain, length, cycles):
    """Shift count after which scan_out repeats scan_in, or None."""
    bit = 9 - chain

    def matches(delay):
        return all(outputs[t][bit] == inputs[t - delay][bit] for t in range(delay, cycles))

    if matches(length):
        return length
    for delay in range(1, cycles - PATTERN_BITS // 2):
        if matches(delay):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="regen_sync")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, arguments.liberty] + arguments.memory_models:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)

        # cell models from the slow Liberty, and the clock gate's own
        cells = os.path.join(work, "cells.v")
        with open(os.path.join(work, "cells.log"), "w") as log:
            if subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {arguments.liberty};"
                               f" write_verilog -noattr {cells}"],
                              stdout=log, stderr=subprocess.STDOUT).returncode:
                raise Failure(f"no cell models from {arguments.liberty}")
        with open(cells, "a") as models:
            models.write(CLOCK_GATE_MODEL)
        model_files = [cells] + arguments.memory_models

        # chains as stitched
        design = read_netlist(arguments.netlist, arguments.top)
        if design["aliases"]:
            raise Failure(f"{len(design['aliases'])} assign statements, which this trace does not follow")
        drivers, sinks, nets = connectivity(design, model_ports(model_files))
        chains = trace_chains(design, drivers, sinks, nets)

        # the netlist without fill cells, and a bench that shifts every chain
        netlist_copy = os.path.join(work, "netlist.v")
        with open(arguments.netlist) as source, open(netlist_copy, "w") as copy:
            skipping = False
            for line in source:
                if re.match(r"\s*sg13g2_(fill|decap)_\w+\s", line):
                    skipping = not line.rstrip().endswith(";")
                    continue
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
                copy.write(line)
        cycles = max(length for _, length, _ in chains) + PATTERN_BITS
        bench = os.path.join(work, "scan_tb.sv")
        write_bench(bench, design, cycles)
        inputs, outputs = simulate(arguments, work, netlist_copy, bench, model_files)
        if len(inputs) != cycles or len(outputs) != cycles:
            raise Failure(f"the simulation printed {len(outputs)} of {cycles} cycles")

        # each pattern must come out after exactly its chain's length
        misses = []
        for index, (clock, length, spares) in enumerate(chains):
            shifted = latency(inputs, outputs, index, length, cycles)
            seen = "no match" if shifted is None else f"out after {shifted}"
            through = f", spares {' '.join(spares)}" if spares else ""
            print(f"scan: chain {index} {clock} {length} flops, {seen}{through}")
            if shifted != length:
                misses.append(index)
        domains = defaultdict(int)
        for clock, _, _ in chains:
            domains[clock] += 1
        summary = ", ".join(f"{count} {clock}" for clock, count in domains.items())
        lengths = [length for _, length, _ in chains]
        spare_count = sum(len(spares) for _, _, spares in chains)
        print(f"scan: {spare_count} spare flops shifted through, on "
              f"{sum(1 for _, _, spares in chains if spares)} chains")
        if misses:
            raise Failure(f"chains {misses} did not shift their pattern through their length")
        print(f"scan: PASS {len(chains)} chains ({summary}), {sum(lengths)} flops ({spare_count} spares), "
              f"each pattern out after its length of {min(lengths)} to {max(lengths)}")
        return 0
    except (Failure, OSError, ValueError, KeyError, IndexError) as problem:
        print(f"scan: FAIL {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
