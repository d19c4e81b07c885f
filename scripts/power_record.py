#!/usr/bin/env python3
"""Power record of a sign-off run, split by unit, class, clock gate and clock tree level."""

import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'power'))
import liberty  # noqa: E402
import netlist  # noqa: E402

TOLERANCE_MW = 0.005
CLASSES = ('sequential', 'combinational', 'clock', 'macro')
KINDS = ('internal', 'switching', 'leakage')
BARE_NAME = re.compile(r'_\d+_$')
UNIT_NAME = re.compile(r'(u_[a-z_]+(?:\[\d+\])?)\.')
MEMORY_WRAPPER = re.compile(r'(^|\.)u_[a-z]+_memory(\[\d+\])?\.')
STEM = re.compile(r'^(.*?)(?:\[\d+\])*\$_[A-Z0-9_]+$')


class RecordError(Exception):
    pass


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RecordError(f'missing or empty input: {path}')
    return path


def read_power_table(path):
    rows = {}
    with open(require(path)) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != expected:
            raise RecordError(f'{path}: header {header}, expected {expected}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise RecordError(f'{path}:{number}: {len(fields)} fields')
            try:
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise RecordError(f'{path}:{number}: not a number in {fields[2:]}')
            if any(math.isnan(value) for value in (internal, switching, leakage, total)):
                raise RecordError(f'{path}:{number}: NaN')
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise RecordError(f'{path}:{number}: parts do not add up to the total')
            if fields[0] in rows:
                raise RecordError(f'{path}:{number}: instance {fields[0]} listed twice')
            rows[fields[0]] = {'cell': fields[1], 'internal': internal, 'switching': switching,
                               'leakage': leakage, 'total': total}
    if not rows:
        raise RecordError(f'{path}: no instances')
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(require(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip('\n'))
            if not match:
                raise RecordError(f'{path}:{number}: cannot read activity line')
            name = match.group(1).replace('\\', '')
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise RecordError(f'{path}:{number}: not a number')
    for port in ('clk', 'ring_clk'):
        if port not in activity:
            raise RecordError(f'{path}: no activity for {port}')
    return activity


def read_figures(path):
    with open(require(path)) as handle:
        figures = json.load(handle).get('figures', {})
    names = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
             'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
    missing = [name for name in names if name not in figures]
    if missing:
        raise RecordError(f'{path}: figures missing: {", ".join(missing)}')
    return figures


def pin_activity(activity, name):
    if name not in activity:
        raise RecordError(f'no activity for pin {name}')
    return activity[name]


# clock network

def clock_network(design, drivers, loads):
    # roots are the ports that reach a register clock pin through buffers and gates
    roots = set()
    for instance in design.instances.values():
        cell = instance.cell
        if not (cell.sequential or cell.memory) or cell.clock_gate:
            continue
        for pin in cell.clock_pins:
            net = design.resolve(instance.pins.get(pin, ''))
            for _ in range(64):
                if net in design.ports:
                    roots.add(net)
                    break
                driver = drivers.get(net)
                if driver is None:
                    break
                source = design.instances[driver[0]]
                if source.cell.clock_gate:
                    net = design.resolve(source.pins['CLK'])
                elif source.cell.is_buffer():
                    net = design.resolve(source.pins[source.cell.inputs()[0]])
                else:
                    break
    if not roots:
        raise RecordError('no clock port reaches a register')
    clock_nets = set()
    parent = {}
    level = {}
    root_of = {}
    pending = [(root, None, 0, root) for root in sorted(roots)]
    while pending:
        net, source, depth, root = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            instance = design.instances[name]
            cell = instance.cell
            if cell.clock_gate and pin != 'CLK':
                continue
            if cell.memory or (cell.sequential and not cell.clock_gate):
                continue
            if name not in parent:
                parent[name] = source
                level[name] = depth + 1
                root_of[name] = root
            for output in cell.outputs():
                if output in instance.pins:
                    pending.append((design.resolve(instance.pins[output]), name, depth + 1, root))
    clock_instances = set()
    for name in parent:
        instance = design.instances[name]
        outputs = [design.resolve(instance.pins[pin]) for pin in instance.cell.outputs() if pin in instance.pins]
        if outputs and all(net in clock_nets for net in outputs):
            clock_instances.add(name)
    return roots, clock_nets, clock_instances, parent, level, root_of


def sink_source(design, drivers, clock_nets, clock_instances, instance):
    # the clock cell that drives a register's clock pin, and the gate and root above it
    pins = [pin for pin in sorted(instance.cell.clock_pins)
            if pin in instance.pins and design.resolve(instance.pins[pin]) in clock_nets]
    if len(pins) != 1:
        return None, None, None
    net = design.resolve(instance.pins[pins[0]])
    driver = drivers.get(net)
    first = driver[0] if driver and driver[0] in clock_instances else None
    gate = None
    while driver and driver[0] in clock_instances:
        source = design.instances[driver[0]]
        if source.cell.clock_gate and gate is None:
            gate = source.name
        net = design.resolve(source.pins['CLK'] if source.cell.clock_gate else source.pins[source.cell.inputs()[0]])
        driver = drivers.get(net)
    root = net if net in design.ports else None
    return first, gate, root


# units

def name_unit(name):
    match = UNIT_NAME.match(name + '.')
    if match:
        unit = match.group(1)
        if MEMORY_WRAPPER.search(name):
            return 'macros'
        if unit in ('u_core_reset', 'u_ring_reset'):
            return 'top level'
        return unit
    if '$_' in name:
        return 'top level'
    return None


def endpoint_unit(design, name):
    unit = name_unit(name)
    if unit == 'macros':
        owner = UNIT_NAME.match(name + '.').group(1)
        return owner if owner.startswith('u_lane') else 'macros'
    return unit or 'top level'


def assign_by_cone(design, drivers, loads, candidates, clock_nets):
    # every input pin of a register, clock gate or macro is an endpoint
    endpoint_bit = {}
    endpoint_units = []
    for instance in design.instances.values():
        if instance.cell.sequential or instance.cell.memory:
            for pin in instance.cell.inputs():
                if pin in instance.pins and pin not in instance.cell.clock_pins:
                    endpoint_bit[(instance.name, pin)] = len(endpoint_units)
                    endpoint_units.append(endpoint_unit(design, instance.name))
    unit_masks = defaultdict(int)
    for bit, unit in enumerate(endpoint_units):
        unit_masks[unit] |= 1 << bit

    def is_combinational(name):
        cell = design.instances[name].cell
        return not (cell.sequential or cell.memory)

    forward = {}

    def forward_cone(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in forward and not done:
                continue
            instance = design.instances[name]
            nets = [design.resolve(instance.pins[pin]) for pin in instance.cell.outputs() if pin in instance.pins]
            followers = [load for net in nets if net not in clock_nets for load in loads.get(net, [])]
            if done:
                mask = 0
                for load_name, load_pin in followers:
                    if (load_name, load_pin) in endpoint_bit:
                        mask |= 1 << endpoint_bit[(load_name, load_pin)]
                    elif is_combinational(load_name):
                        mask |= forward.get(load_name, 0)
                forward[name] = mask
                continue
            forward[name] = 0
            stack.append((name, True))
            for load_name, _ in followers:
                if is_combinational(load_name) and load_name not in forward:
                    stack.append((load_name, False))
        return forward[start]

    startpoint_unit = {}

    def backward_units(start):
        counts = Counter()
        seen = {start}
        stack = [start]
        while stack:
            instance = design.instances[stack.pop()]
            for pin in instance.cell.inputs():
                driver = drivers.get(design.resolve(instance.pins.get(pin, '')))
                if driver is None or driver[0] in seen:
                    continue
                seen.add(driver[0])
                if is_combinational(driver[0]):
                    stack.append(driver[0])
                else:
                    counts[startpoint_unit.setdefault(driver[0], endpoint_unit(design, driver[0]))] += 1
        return counts

    assigned = {}
    rules = Counter()
    for name in candidates:
        mask = forward_cone(name)
        counts = Counter({unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items()})
        counts = Counter({unit: count for unit, count in counts.items() if count})
        rule = 'fan-out'
        if not counts:
            counts = backward_units(name)
            rule = 'fan-in'
        if not counts:
            assigned[name] = None
            rules['none'] += 1
            continue
        best = max(counts.values())
        assigned[name] = sorted(unit for unit, count in counts.items() if count == best)[0]
        rules[rule] += 1
    return assigned, rules


# tables

def table(headers, rows, title=None):
    text_rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in text_rows)) if text_rows else len(headers[column])
              for column in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)
    lines = []
    if title:
        lines += [title, '-' * len(title), '']
    lines.append(rule)
    lines.append('  '.join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in text_rows:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def mw(value):
    return f'{value:.3f}'


def unit_order(unit):
    order = ['u_writer', 'u_reader'] + [f'u_lane[{lane}]' for lane in range(16)] + \
        ['u_output', 'u_ring_node', 'top level', 'repair buffers', 'clock tree', 'macros', 'physical cells',
         'unassigned']
    return order.index(unit) if unit in order else len(order)


ACCESS_LINE = re.compile(r'^ACCESS reads (\d+) writes (\d+) both (\d+) window_ns (\S+) at (\S+)$')


def read_accesses(path):
    counted = {}
    with open(require(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('ACCESS'):
                continue
            match = ACCESS_LINE.match(line.strip())
            if not match:
                raise RecordError(f'{path}:{number}: cannot read access line')
            name = match.group(5).replace('\\', '').replace(' ', '')
            name = name.split('.dut.', 1)[-1]
            if not name.endswith('.counter'):
                raise RecordError(f'{path}:{number}: unexpected counter path {name}')
            counted[name[:-len('.counter')]] = (int(match.group(1)), int(match.group(2)), int(match.group(3)),
                                                float(match.group(4)))
    if not counted:
        raise RecordError(f'{path}: no access counts')
    return counted


def access_power(instance, counts):
    energy = instance.cell.access_energy['A_CLK']
    by_state = {re.sub(r'\s', '', when): value for when, value in energy.items()}
    reads, writes, both, window_ns = counts
    joules = 1e-12 * (reads * by_state['A_MEN&!A_WEN&A_REN'] + writes * by_state['A_MEN&A_WEN&!A_REN'] +
                      both * by_state['A_MEN&A_WEN&A_REN'])
    return joules / (window_ns * 1e-9) * 1e3


def conjunction_probability(when, duties):
    probability = 1.0
    for literal in when.replace('(', ' ').replace(')', ' ').split('&'):
        literal = literal.strip()
        if not literal:
            continue
        negated = literal.startswith('!')
        name = literal.lstrip('!').strip()
        if not re.fullmatch(r'\w+', name):
            raise RecordError(f'when condition "{when}" is not a conjunction of pins')
        duty = duties[name]
        probability *= (1 - duty) if negated else duty
    return probability


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('signoff', help='sign-off run folder with power/, activity/ and report.json')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    parser.add_argument('--accesses', help='macro access counts of the workload window')
    parser.add_argument('--window', action='append', default=[],
                        help='NAME=TABLE.tsv:CYCLES, a traced window and the cycles of a frame that it stands for')
    options = parser.parse_args()

    power = read_power_table(os.path.join(options.signoff, 'power', 'instances.tsv'))
    activity = read_activity(os.path.join(options.signoff, 'activity', 'activity.tcl'))
    figures = read_figures(os.path.join(options.signoff, 'report.json'))
    for path in options.liberty:
        require(path)
    cells = liberty.read_cells(options.liberty)
    design = netlist.Netlist(require(options.netlist), cells)
    drivers, loads = design.connectivity()
    os.makedirs(options.out, exist_ok=True)
    output = {}
    checks = []

    missing = [name for name in design.instances if name not in power]
    if missing:
        raise RecordError(f'{len(missing)} netlist instances have no power, first {missing[0]}')
    for name, row in power.items():
        if name not in design.instances and cells.get(row['cell']) and cells[row['cell']].outputs():
            raise RecordError(f'{name} ({row["cell"]}) has power but is not in the netlist')

    roots, clock_nets, clock_instances, clock_parent, clock_level, clock_root = clock_network(design, drivers, loads)

    # class of each instance, as the timer's power report groups them
    classes = {}
    for name, row in power.items():
        cell = cells.get(row['cell'])
        if cell is None:
            raise RecordError(f'cell {row["cell"]} of {name} is in no Liberty file given')
        if cell.memory:
            classes[name] = 'macro'
        elif name in clock_instances:
            classes[name] = 'clock'
        elif cell.sequential:
            classes[name] = 'sequential'
        else:
            classes[name] = 'combinational'

    # unit of each instance
    units = {}
    candidates = []
    for name, row in power.items():
        cell = cells[row['cell']]
        if classes[name] == 'clock':
            units[name] = 'clock tree'
        elif classes[name] == 'macro':
            units[name] = 'macros'
        elif name not in design.instances:
            units[name] = 'physical cells'
        elif name_unit(name):
            units[name] = name_unit(name)
        elif cell.is_buffer() and not BARE_NAME.search(name):
            units[name] = 'repair buffers'
        else:
            candidates.append(name)
    assigned, rules = assign_by_cone(design, drivers, loads, sorted(candidates), clock_nets)
    for name, unit in assigned.items():
        units[name] = unit or 'unassigned'
    by_cone = defaultdict(float)
    for name in candidates:
        by_cone[units[name]] += power[name]['total']

    # part 1: units and classes
    totals = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    for name, row in power.items():
        unit = units[name]
        counts[unit] += 1
        totals[unit][classes[name]] += row['total']
        for kind in KINDS + ('total',):
            totals[unit][kind] += row[kind]
    rows = []
    grand = defaultdict(float)
    for unit in sorted(totals, key=unit_order):
        values = totals[unit]
        rows.append([unit, counts[unit]] + [mw(values[key]) for key in CLASSES] +
                    [mw(values[key]) for key in KINDS] + [mw(values['total']), mw(by_cone.get(unit, 0.0))])
        for key, value in values.items():
            grand[key] += value
    rows.append(['total', sum(counts.values())] + [mw(grand[key]) for key in CLASSES] +
                [mw(grand[key]) for key in KINDS] + [mw(grand['total']), mw(sum(by_cone.values()))])
    output['units'] = table(['Unit', 'Cells', 'Seq.', 'Comb.', 'Clock', 'Macro', 'Internal', 'Switching',
                             'Leakage', 'Total', 'By cone'], rows)

    compared = [('total', grand['total'], figures['power_mw']),
                ('internal', grand['internal'], figures['internal_power_mw']),
                ('switching', grand['switching'], figures['switching_power_mw']),
                ('leakage', grand['leakage'], figures['leakage_power_mw'])] + \
        [(key, grand[key], figures[f'{key}_power_mw']) for key in CLASSES]
    rows = []
    for key, ours, theirs in compared:
        difference = ours - theirs
        rows.append([key, mw(ours), mw(theirs), f'{difference:+.4f}'])
        checks.append((f'{key} adds up', abs(difference) <= TOLERANCE_MW, f'{difference:+.4f} mW'))
    output['totals'] = table(['Figure', 'Sum here (mW)', 'Sign-off (mW)', 'Difference (mW)'], rows)
    unassigned = totals['unassigned']['total'] if 'unassigned' in totals else 0.0
    output['cone_rule'] = (
        f'{len(candidates)} cells assigned by connectivity: {rules["fan-out"]} by fan-out, '
        f'{rules["fan-in"]} by fan-in, {rules["none"]} left unassigned ({unassigned:.4f} mW).\n')

    # part 3: gates and registers outside them
    clock_period_ns = 2e9 / activity['clk'][0]
    clock_rises = activity['clk'][0] / 2
    registers = [instance for instance in design.instances.values()
                 if instance.cell.sequential and not instance.cell.clock_gate]
    memories = [instance for instance in design.instances.values() if instance.cell.memory]
    below_gate = defaultdict(list)
    ungated = defaultdict(list)
    leaf_of = {}
    for instance in registers + memories:
        first, gate, root = sink_source(design, drivers, clock_nets, clock_instances, instance)
        leaf_of[instance.name] = first
        if gate:
            below_gate[gate].append(instance.name)
        else:
            ungated[(units.get(instance.name) if not instance.cell.memory else 'macros', root or '?')].append(
                instance.name)
    rows = []
    for (unit, root), names in sorted(ungated.items(), key=lambda item: (unit_order(item[0][0]), item[0][1])):
        rows.append([unit, root, len(names), mw(sum(power[name]['total'] for name in names))])
    rows.append(['total', '', sum(len(names) for names in ungated.values()),
                 mw(sum(power[name]['total'] for names in ungated.values() for name in names))])
    output['ungated'] = table(['Unit', 'Clock', 'Registers', 'Power (mW)'], rows)

    tree_below = defaultdict(list)
    for name in clock_instances:
        step = clock_parent.get(name)
        while step is not None:
            if design.instances[step].cell.clock_gate:
                tree_below[step].append(name)
                break
            step = clock_parent.get(step)
    gates = sorted(name for name in clock_instances if design.instances[name].cell.clock_gate)
    clock_tree_total = sum(power[name]['total'] for name in clock_instances)
    rows = []
    for gate in gates:
        gate_duty = pin_activity(activity, f'{gate}.GATE')[1]
        clock_density, _ = pin_activity(activity, f'{gate}.GCLK')
        names = below_gate[gate]
        flops = [name for name in names if not design.instances[name].cell.memory]
        tree = tree_below[gate]
        rows.append([gate.split('.u_clock_gate')[0], f'{gate_duty:.3f}', f'{clock_density / activity["clk"][0]:.3f}',
                     len(flops), mw(sum(power[name]['total'] for name in flops)),
                     len(names) - len(flops), len(tree), mw(sum(power[name]['total'] for name in tree)),
                     f'{100 * (sum(power[name]["total"] for name in tree) + power[gate]["total"]) / clock_tree_total:.1f}'])
    output['gates'] = table(['Gate of', 'GATE duty', 'Open (GCLK/clk)', 'Registers', 'Reg. power',
                             'Macros', 'Tree cells', 'Tree power', 'Tree share %'], rows)

    # part 4: clock tree by level
    level_rows = defaultdict(lambda: [0, Counter(), 0.0, 0])
    for name in clock_instances:
        instance = design.instances[name]
        kind = 'gate' if instance.cell.clock_gate else ('leaf' if name.startswith('clkbuf_leaf') else 'buffer')
        entry = level_rows[(clock_root[name], clock_level[name])]
        entry[0] += 1
        entry[1][kind] += 1
        entry[2] += power[name]['total']
    for name, first in leaf_of.items():
        if first:
            level_rows[(clock_root[first], clock_level[first])][3] += 1
    rows = []
    for root, level in sorted(level_rows):
        count, kinds, total, sinks = level_rows[(root, level)]
        rows.append([root, level, count, ', '.join(f'{number} {kind}' for kind, number in sorted(kinds.items())),
                     mw(total), f'{100 * total / clock_tree_total:.1f}', sinks])
    rows.append(['total', '', len(clock_instances), '', mw(clock_tree_total), '100.0',
                 sum(entry[3] for entry in level_rows.values())])
    output['clock_levels'] = table(['Clock', 'Level', 'Cells', 'Kinds', 'Power (mW)', 'Share %', 'Sinks driven'], rows)
    below = sum(power[name]['total'] for gate in gates for name in tree_below[gate] + [gate])
    output['clock_roots'] = (f'Clock roots: {", ".join(sorted(roots))}. Tree below the gates, gates included: '
                             f'{below:.3f} of {clock_tree_total:.3f} mW ({100 * below / clock_tree_total:.1f}%).\n')

    # part 6 input: register groups by activity
    groups = defaultdict(list)
    for instance in registers:
        match = STEM.match(instance.name)
        groups[match.group(1) if match else instance.name].append(instance.name)
    quiet = []
    for instance in registers:
        name = instance.name
        if leaf_of.get(name) is None:
            continue
        q_density = pin_activity(activity, f'{name}.Q')[0]
        clock_density = pin_activity(activity, f'{name}.CLK')[0]
        if q_density == 0 and clock_density >= 0.99 * activity['clk'][0]:
            quiet.append(power[name]['total'])
    floor = statistics.median(quiet) if quiet else float('nan')
    leaf_drivers = {first for first in leaf_of.values() if first}
    leaf_power = sum(power[name]['total'] for name in leaf_drivers if not design.instances[name].cell.clock_gate)
    leaf_sinks = max(1, sum(1 for first in leaf_of.values() if first and first in leaf_drivers))
    rows = []
    for stem, names in groups.items():
        total = sum(power[name]['total'] for name in names)
        clocked = max(pin_activity(activity, f'{name}.CLK')[0] for name in names) / activity['clk'][0]
        changes = min(clocked, max(pin_activity(activity, f'{name}.Q')[0] for name in names) / 2 / clock_rises)
        gate = next((gate for gate in gates if names[0] in below_gate[gate]), None)
        clock_part = min(total, len(names) * floor * clocked)
        saving = clock_part * (1 - changes / clocked if clocked else 0) + len(names) * leaf_power / leaf_sinks * (
            clocked - changes)
        rows.append((stem, len(names), gate.split('.u_clock_gate')[0] if gate else '-', clocked, changes, total,
                     max(0.0, saving)))
    rows.sort(key=lambda row: -row[6])
    output['register_groups'] = table(
        ['Register group', 'Bits', 'Gate', 'Clocked', 'Changes', 'Power (mW)', 'Saving estimate (mW)'],
        [[stem, bits, gate, f'{clocked:.3f}', f'{changes:.4f}', mw(total), mw(saving)]
         for stem, bits, gate, clocked, changes, total, saving in rows])
    merged = defaultdict(lambda: [0, 0, set(), 0.0, 0.0, 0.0, 0.0])
    for stem, bits, gate, clocked, changes, total, saving in rows:
        key = re.sub(r'^u_lane\[\d+\]', 'u_lane[*]', stem)
        entry = merged[key]
        entry[0] += 1
        entry[1] += bits
        entry[2].add('u_lane[*]' if gate and gate.startswith('u_lane') else gate)
        entry[3] = max(entry[3], clocked)
        entry[4] = max(entry[4], changes)
        entry[5] += total
        entry[6] += saving
    output['register_groups_merged'] = table(
        ['Register group', 'Bits', 'Gate', 'Clocked', 'Changes', 'Power (mW)', 'Saving estimate (mW)'],
        [[key, entry[1], ','.join(sorted(entry[2])), f'{entry[3]:.3f}', f'{entry[4]:.4f}', mw(entry[5]), mw(entry[6])]
         for key, entry in sorted(merged.items(), key=lambda item: -item[1][6])[:30]])
    output['register_floor'] = (
        f'Clock-only power of a register clocked every cycle whose output never toggles (median of {len(quiet)}): '
        f'{1e3 * floor:.2f} uW; leaf clock buffer power per sink {1e3 * leaf_power / leaf_sinks:.2f} uW. '
        f'"Clocked" is the register clock rate over clk, "Changes" the largest bit\'s changes per clk cycle. '
        f'The saving assumes an enable that is high only in cycles where a bit changes, so it is an upper bound, '
        f'and it does not hold for pipeline registers that load every cycle their clock runs.\n')

    # part 5: macros
    rows = []
    reconstructed_total = 0.0
    counted = read_accesses(options.accesses) if options.accesses else {}
    access_total = 0.0
    for instance in sorted(memories, key=lambda item: item.name):
        cell = instance.cell
        energy = cell.access_energy.get('A_CLK')
        if not energy:
            raise RecordError(f'{cell.name}: no A_CLK access energies')
        duties = {pin: pin_activity(activity, f'{instance.name}.{pin}')[1] for pin in ('A_MEN', 'A_WEN', 'A_REN')}
        clock_density = pin_activity(activity, f'{instance.name}.A_CLK')[0]
        weighted = sum(value * conjunction_probability(when, duties) for when, value in energy.items()
                       if 'BIST' not in when)
        reconstructed = weighted * 1e-12 * clock_density / 2 * 1e3
        reconstructed_total += reconstructed
        read_energy = next(value for when, value in energy.items() if re.sub(r'\s', '', when) == 'A_MEN&!A_WEN&A_REN')
        write_energy = next(value for when, value in energy.items() if re.sub(r'\s', '', when) == 'A_MEN&A_WEN&!A_REN')
        row = [instance.name, f'{duties["A_MEN"]:.4f}', f'{duties["A_REN"]:.4f}', f'{duties["A_WEN"]:.4f}',
               f'{read_energy:.2f}', f'{write_energy:.2f}', mw(reconstructed), mw(power[instance.name]['total'])]
        if options.accesses:
            if instance.name not in counted:
                raise RecordError(f'no access count for {instance.name}')
            reads, writes, both, _ = counted[instance.name]
            by_count = access_power(instance, counted[instance.name])
            access_total += by_count
            row[1:1] = [reads, writes + both]
            row.append(mw(by_count))
        rows.append(row)
    headers = ['Macro', 'MEN duty', 'REN duty', 'WEN duty', 'Read pJ', 'Write pJ', 'Duty product (mW)',
               'Sign-off (mW)']
    if options.accesses:
        headers[1:1] = ['Reads', 'Writes']
        headers.append('By count (mW)')
    macro_signoff = sum(power[instance.name]['total'] for instance in memories)
    total_row = ['total'] + [''] * (len(headers) - 4 if options.accesses else len(headers) - 3)
    total_row += [mw(reconstructed_total), mw(macro_signoff)] + ([mw(access_total)] if options.accesses else [])
    rows.append(total_row)
    output['macros'] = table(headers, rows)

    # part 2: traced windows
    if options.window:
        frame = defaultdict(lambda: defaultdict(float))
        frame_cycles = 0
        window_rows = []
        columns = []
        for argument in options.window:
            match = re.fullmatch(r'(\w+)=([^:]+):(\d+)(?::(.+))?', argument)
            if not match:
                raise RecordError(f'--window {argument}: expected NAME=TABLE.tsv:CYCLES[:ACCESSES.txt]')
            label, path, cycles = match.group(1), match.group(2), int(match.group(3))
            window = read_power_table(path)
            if set(window) != set(power):
                raise RecordError(f'{path}: instances differ from the sign-off table')
            sums = defaultdict(float)
            for name, row in window.items():
                sums[units[name]] += row['total']
                sums[classes[name]] += row['total']
                sums['total'] += row['total']
            if match.group(4):
                window_counts = read_accesses(match.group(4))
                by_count = 0.0
                for instance in memories:
                    if instance.name not in window_counts:
                        raise RecordError(f'{match.group(4)}: no access count for {instance.name}')
                    by_count += access_power(instance, window_counts[instance.name])
                sums['macro accesses by count'] = by_count
                sums['total with macros by count'] = sums['total'] - sums['macro'] + by_count
            columns.append((label, cycles, sums))
            frame_cycles += cycles
            for key, value in sums.items():
                frame[key][label] = value
        keys = sorted({unit for unit in units.values()}, key=unit_order) + list(CLASSES) + ['total']
        if all('macro accesses by count' in sums for _, _, sums in columns):
            keys += ['macro accesses by count', 'total with macros by count']
        for key in keys:
            average = sum(sums.get(key, 0.0) * cycles for _, cycles, sums in columns) / frame_cycles
            workload = totals[key]['total'] if key in totals else grand.get(key, 0.0)
            if key == 'macro accesses by count':
                workload = access_total if options.accesses else float('nan')
            elif key == 'total with macros by count':
                workload = grand['total'] - grand['macro'] + access_total if options.accesses else float('nan')
            window_rows.append([key] + [mw(sums.get(key, 0.0)) for _, _, sums in columns] + [mw(average),
                                                                                            mw(workload)])
        output['windows'] = table(['Unit or class'] + [f'{label} ({cycles} cycles)' for label, cycles, _ in columns] +
                                  ['Frame average', 'Workload (sign-off)'], window_rows)

    for key, text in output.items():
        with open(os.path.join(options.out, f'{key}.rst'), 'w') as handle:
            handle.write(text)
    with open(os.path.join(options.out, 'checks.txt'), 'w') as handle:
        for label, passed, detail in checks:
            handle.write(f'{"pass" if passed else "FAIL"}  {label} ({detail})\n')
    for key in ('totals', 'units', 'cone_rule'):
        print(output[key])
    failed = [label for label, passed, _ in checks if not passed]
    print(f'clock period from activity {clock_period_ns:.3f} ns; tables in {options.out}')
    if failed:
        print('FAIL: ' + ', '.join(failed), file=sys.stderr)
        return 1
    print('PASS: every total adds up to the sign-off figure within 0.005 mW')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (RecordError, liberty.LibertyError, netlist.NetlistError, OSError) as error:
        print(f'power_record: {error}', file=sys.stderr)
        sys.exit(2)
