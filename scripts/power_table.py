#!/usr/bin/env python3
"""Where the workload power goes, from one sign-off run's power and activity.

Reads, from a sign-off output folder: report.json (the totals), power/instances.tsv
(power of each instance), power/clocks.log (which instances are registers and which
carry a clock) and activity/activity.tcl (toggle rate and duty of each pin on the
workload). Reads the layout's netlist to find which registers sit behind which clock
gate. Writes reStructuredText tables to stdout, and with --json the same figures as
JSON, for the before-and-after table of the power record.

    power_table.py SIGNOFF_DIR NETLIST RUN [--json FILE]

RUN names the sign-off run in the title of the output.

Fails, with a message, on a missing file or a line that it can't read.
"""
import collections
import json
import re
import sys

UNITS_LANE = 'u_srch_window.g_lane'


def fail(message):
    sys.exit('power_table: ' + message)


def unit_of(instance):
    """Unit of an instance: its top-level module instance; the 12 lanes as one row;
    cells of the top (clock tree, port buffers, fillers) as 'top'."""
    if instance.startswith(UNITS_LANE):
        return 'u_srch_window (lanes)'
    head = instance.split('.')[0]
    return head if head.startswith('u_') else 'top'


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('foreach '):
                break  # the setting loop that follows the table
            match = pattern.match(line)
            if not match:
                fail('%s:%d: unread line' % (path, number))
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_groups(path):
    sequential, clock, clocks = set(), set(), {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith('GROUP sequential '):
                sequential.add(words[2])
            elif line.startswith('GROUP clock '):
                clock.add(words[2])
            elif line.startswith('CLOCK '):
                clocks[words[1]] = (float(words[2]), int(words[3]))
    if not sequential or not clock or not clocks:
        fail(path + ': no register, clock cell or clock listed')
    return sequential, clock, clocks


def read_power(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip('\n').split('\t')
        if head != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(path + ': unexpected header')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail('%s:%d: unread line' % (path, number))
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_netlist(path):
    """Instances of a flat Verilog netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[name.lstrip('\\')] = (cell, pins)
    if not instances:
        fail(path + ': no instance read')
    return instances


def main(argv):
    if len(argv) not in (4, 6) or (len(argv) == 6 and argv[4] != '--json'):
        fail('usage: power_table.py SIGNOFF_DIR NETLIST RUN [--json FILE]')
    folder, netlist, run = argv[1], argv[2], argv[3]
    report = json.load(open(folder + '/report.json'))
    figures = report['figures']
    power = read_power(folder + '/power/instances.tsv')
    sequential, clock_cells, clocks = read_groups(folder + '/power/clocks.log')
    activity = read_activity(folder + '/activity/activity.tcl')
    instances = read_netlist(netlist)

    # the clock network: from each clock cell's output net to the registers it reaches
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ('CLK', 'A', 'A_CLK'):
                loads[net].append(name)
    gates = sorted(name for name, (cell, _) in instances.items() if 'lgcp' in cell)

    def reached(net, seen):
        found = []
        for load in loads.get(net, []):
            if load in seen:
                continue
            seen.add(load)
            if load in sequential:
                found.append(load)
            elif load in clock_cells and 'lgcp' not in instances[load][0]:
                pins = instances[load][1]
                out = pins.get('X', pins.get('Y'))
                if out:
                    found += reached(out, seen)
        return found

    behind = {}
    for gate in gates:
        for register in reached(instances[gate][1]['GCLK'], set()):
            behind[register] = gate
    # each clock cell's registers, for sharing the tree's power out by unit
    share = {}
    for name in clock_cells:
        if name not in instances:
            continue
        pins = instances[name][1]
        out = pins.get('GCLK', pins.get('X', pins.get('Y')))
        regs = reached(out, set()) if out else []
        share[name] = regs

    core_rate = 2.0 / clocks['clk_core'][0]

    units = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in power.items():
        unit = unit_of(name)
        if name in sequential:
            group = 'macro' if cell.startswith('RM_') else 'sequential'
        elif name in clock_cells:
            group = 'clock'
        else:
            group = 'combinational'
        if group == 'clock':
            regs = share.get(name) or []
            if regs:
                for register in regs:
                    units[unit_of(register)]['clock'] += total / len(regs)
            else:
                units['top']['clock'] += total
        else:
            units[unit][group] += total
        if group == 'sequential':
            units[unit]['registers'] += 1
            if name in behind:
                units[unit]['gated'] += 1
            clk = activity.get(name + '.CLK')
            if clk and clk[0] >= 0.999 * core_rate:
                units[unit]['every_cycle'] += 1
                units[unit]['every_cycle_w'] += total

    out = {'figures': {key: figures.get(key) for key in (
        'power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
        'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
        'registers', 'cell_area_um2', 'placed_cells', 'setup_slack_ns', 'hold_slack_ns',
        'clock_latency_ns', 'clock_skew_ns', 'utilisation_pct')}}
    title = 'Workload power of run %s' % run
    print(title)
    print('=' * len(title))
    print()
    print('Written by scripts/power_table.py from the sign-off folder of run %s and its' % run)
    print('layout netlist. Power is sign-off\'s, on the workload at the typical corner.')
    print()
    print('Totals (sign-off report)\n')
    print('=========================== ==========')
    print('figure                      value')
    print('=========================== ==========')
    for key, value in out['figures'].items():
        print('%-27s %10.3f' % (key, value if value is not None else float('nan')))
    print('=========================== ==========\n')

    print('By unit, mW. Clock cells are shared out by the registers each one reaches. Logic')
    print('cells carry no unit in their flat names, so all logic stands under top.\n')
    print('=========================== ======== ======== ======== ======== ======== ========= ====== ===========')
    print('unit                        total    clock    regs     logic    SRAM     registers gated  every cycle')
    print('=========================== ======== ======== ======== ======== ======== ========= ====== ===========')
    out['units'] = {}
    for unit in sorted(units, key=lambda u: -sum(units[u][g] for g in ('clock', 'sequential', 'combinational', 'macro'))):
        c = units[unit]
        total = sum(c[g] for g in ('clock', 'sequential', 'combinational', 'macro'))
        out['units'][unit] = dict(c, total=total)
        print('%-27s %8.3f %8.3f %8.3f %8.3f %8.3f %9d %6d %11d' % (
            unit, total * 1e3, c['clock'] * 1e3, c['sequential'] * 1e3, c['combinational'] * 1e3,
            c['macro'] * 1e3, c['registers'], c['gated'], c['every_cycle']))
    print('=========================== ======== ======== ======== ======== ======== ========= ====== ===========\n')

    print('SRAMs: power and accesses per clk_core cycle (duty of the enables on the workload)\n')
    print('========================================== ======== ====== ====== ======')
    print('instance                                   uW       MEN    REN    WEN')
    print('========================================== ======== ====== ====== ======')
    out['srams'] = {}
    for name, (cell, internal, switching, leakage, total) in sorted(power.items()):
        if not cell.startswith('RM_'):
            continue
        duty = [activity.get('%s.%s' % (name, pin), (0, 0))[1] for pin in ('A_MEN', 'A_REN', 'A_WEN')]
        out['srams'][name] = {'uw': total * 1e6, 'men': duty[0], 'ren': duty[1], 'wen': duty[2]}
        print('%-42s %8.2f %6.4f %6.4f %6.4f' % (name, total * 1e6, *duty))
    print('========================================== ======== ====== ====== ======\n')

    print('Clock gates: registers behind each and the share of clk_core edges it passes\n')
    print('============================================================ ========= ======')
    print('gate                                                         registers open')
    print('============================================================ ========= ======')
    count = collections.Counter(behind.values())
    out['gates'] = {}
    for gate in gates:
        rate = activity.get(gate + '.GCLK', (None, None))[0]
        if rate is None:
            fail('no activity for %s.GCLK' % gate)
        out['gates'][gate] = {'registers': count[gate], 'open': rate / core_rate}
        print('%-60s %9d %6.3f' % (gate, count[gate], rate / core_rate))
    print('============================================================ ========= ======\n')
    registers = sum(c['registers'] for c in units.values())
    gated = len(behind)
    print('%d clock gates; %d of %d registers behind one (%.1f%%).' % (len(gates), gated, registers, 100.0 * gated / registers))

    # units that idle on the workload, so that no reader takes its totals for theirs
    opened = {name.split('.')[0] for name, gate in out['gates'].items() if gate['open'] >= 0.0005}
    idle = sorted({name.split('.')[0] for name in out['gates']} - opened)
    out['idle_units'] = idle
    print()
    print('Units whose every clock gate passes under 0.05%% of the clk_core edges of the workload: %s. '
          'The totals are the workload\'s, so they are not the power of a phase in which these units '
          'run.' % ', '.join(idle))
    if len(argv) == 6:
        json.dump(out, open(argv[5], 'w'), indent=1)


if __name__ == '__main__':
    main(sys.argv)
