#!/usr/bin/env python3
"""Zero-delay against timed power and toggles of one traced window, by unit and class."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402
from power_record import (BARE_NAME, RecordError, assign_by_cone, clock_network, name_unit,  # noqa: E402
                          read_power_table)

RUNS = ('zero', 'timed')
EVENT = re.compile(r'^WINDOW (first|last)_(beat|beam) ')
ACCESS = re.compile(r'^ACCESS ')
CHECK = re.compile(r'^CHECK FAILED \[\S+\] cycle (\d+), (\S+) ns: (.*)$')
ANNOTATED = re.compile(r'^Annotated (\d+) pin activities')
UNANNOTATED = re.compile(r'^unannotated\s+(\d+)')
LANE_REGISTER = re.compile(r'^(u_lane\[\d+\])\.u_mac_lane\.(sum|accumulator)_[iq]\[\d+\]\$')
GROUPS = ('lanes, logic', 'lanes, registers', 'other units, logic', 'other units, registers',
          'repair buffers', 'clock tree', 'macros', 'total')


def fail(message):
    print(f'glitch_compare: {message}', file=sys.stderr)
    sys.exit(2)


def read_log(path):
    events, accesses, checks = [], [], []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if EVENT.match(line):
                events.append(line)
            elif ACCESS.match(line):
                accesses.append(line)
            match = CHECK.match(line)
            if match:
                checks.append((int(match.group(1)), float(match.group(2)), match.group(3)))
    return events, accesses, checks


def read_annotation(path):
    annotated = unannotated = None
    with open(path) as handle:
        for line in handle:
            match = ANNOTATED.match(line.strip())
            if match:
                annotated = int(match.group(1))
            match = UNANNOTATED.match(line.strip())
            if match:
                unannotated = int(match.group(1))
    if annotated is None or unannotated is None:
        fail(f'{path}: no annotation figures')
    return annotated, unannotated


def count_toggles(path, wanted):
    # 0 and 1 changes of the wanted nets, and of every one-bit net of the block's own scope
    codes = defaultdict(list)
    own = set()
    depth = 0
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
                depth += 1
            elif words[0] == '$upscope':
                scope.pop()
                depth -= 1
            elif words[0] == '$var':
                name = words[4].lstrip('\\')
                if scope[-1:] == ['dut'] and words[2] == '1':
                    own.add(words[3])
                    if name in wanted:
                        codes[words[3]].append(name)
            elif words[0] == '$enddefinitions':
                break
        missing = set(wanted) - {name for names in codes.values() for name in names}
        if missing:
            fail(f'{path}: {len(missing)} nets not traced, first {sorted(missing)[0]}')
        value = {}
        toggles = Counter()
        total = 0
        unknown = 0
        for line in handle:
            head = line[0]
            if head not in '01xXzZ':
                continue
            code = line[1:].rstrip('\n')
            if code not in own:
                continue
            new = line[0]
            old = value.get(code)
            value[code] = new
            if old is None or old == new:
                continue
            if old in '01' and new in '01':
                total += 1
                for name in codes.get(code, ()):
                    toggles[name] += 1
            else:
                unknown += 1
    return toggles, total, unknown


def classify(design, cells, power, drivers, loads):
    roots, clock_nets, clock_instances, _, _, _ = clock_network(design, drivers, loads)
    groups = {}
    candidates = []
    for name, row in power.items():
        cell = cells.get(row['cell'])
        if cell is None:
            fail(f'cell {row["cell"]} of {name} is in no Liberty file given')
        if cell.memory:
            groups[name] = 'macros'
        elif name in clock_instances:
            groups[name] = 'clock tree'
        elif name not in design.instances:
            groups[name] = None
        elif name_unit(name):
            groups[name] = name_unit(name)
        elif cell.is_buffer() and not BARE_NAME.search(name):
            groups[name] = 'repair buffers'
        else:
            candidates.append(name)
    assigned, rules = assign_by_cone(design, drivers, loads, sorted(candidates), clock_nets)
    for name, unit in assigned.items():
        if unit is None:
            fail(f'{name} reaches no register, gate or macro')
        groups[name] = unit
    for name, unit in list(groups.items()):
        if unit is None or unit in ('macros', 'clock tree', 'repair buffers'):
            continue
        side = 'lanes' if unit.startswith('u_lane[') else 'other units'
        kind = 'registers' if cells[power[name]['cell']].sequential else 'logic'
        groups[name] = f'{side}, {kind}'
    return groups, len(candidates), rules


def mw(value):
    return f'{value:.3f}'


def table(headers, rows):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return '\n'.join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--signoff-table', required=True)
    parser.add_argument('--work', required=True, help='folder with the logs, traces and tables of both runs')
    parser.add_argument('--busy-share', type=float, required=True)
    parser.add_argument('--settle-ns', type=float, required=True)
    options = parser.parse_args()
    work = options.work

    # both runs did the same work
    logs = {run: read_log(os.path.join(work, f'{run}.log')) for run in RUNS}
    if not logs['zero'][0] or logs['zero'][0] != logs['timed'][0]:
        fail('the frame events of the two runs differ')
    if len(logs['zero'][1]) != 10 or logs['zero'][1] != logs['timed'][1]:
        fail('the macro accesses in the window differ between the runs')
    for run in RUNS:
        for cycle, time, message in logs[run][2]:
            print(f'check failed in the {run} run at {time} ns (cycle {cycle}): {message}')
            if time >= options.settle_ns:
                fail(f'the {run} run failed a check after {options.settle_ns} ns')
    print(f'frame events agree ({len(logs["zero"][0])}), macro accesses agree ({len(logs["zero"][1])} macros)')

    # power by group
    cells = liberty.read_cells(options.liberty)
    design = netlist.Netlist(options.netlist, cells)
    drivers, loads = design.connectivity()
    tables = {run: read_power_table(os.path.join(work, f'{run}.tsv')) for run in RUNS}
    if set(tables['zero']) != set(tables['timed']):
        fail('the two power tables list different instances')
    groups, candidates, rules = classify(design, cells, tables['zero'], drivers, loads)
    sums = {run: defaultdict(lambda: defaultdict(float)) for run in RUNS}
    for run in RUNS:
        for name, row in tables[run].items():
            for group in (groups[name], 'total'):
                if group is None:
                    continue
                for kind in ('internal', 'switching', 'total'):
                    sums[run][group][kind] += row[kind]
    signoff_total = sum(row['total'] for row in read_power_table(options.signoff_table).values())

    for run in RUNS:
        annotated, unannotated = read_annotation(os.path.join(work, f'{run}.power.log'))
        print(f'{run}: {annotated} pins annotated from the trace, {unannotated} not')
    print(f'{candidates} cells assigned by cone: {rules["fan-out"]} by fan-out, {rules["fan-in"]} by fan-in')
    print()

    rows = []
    for group in GROUPS:
        zero, timed = sums['zero'][group]['total'], sums['timed'][group]['total']
        added = timed - zero
        rows.append([group, mw(zero), mw(timed), f'{added:+.3f}', f'{100 * added / zero:+.1f}%' if zero else '',
                     f'{sums["timed"][group]["switching"] - sums["zero"][group]["switching"]:+.3f}',
                     f'{sums["timed"][group]["internal"] - sums["zero"][group]["internal"]:+.3f}'])
    print(table(['Group', 'Zero-delay', 'Timed', 'Added', 'Share', 'Switching', 'Internal'], rows))
    print()

    lanes = sums['timed']['lanes, logic']['total'] - sums['zero']['lanes, logic']['total']
    block = sums['timed']['total']['total'] - sums['zero']['total']['total']
    print(f'sign-off total {signoff_total:.3f} mW; busy share {options.busy_share}')
    print(f'workload estimate: lanes\' logic adds {lanes * options.busy_share:.3f} mW, '
          f'the block {block * options.busy_share:.3f} mW, '
          f'{100 * block * options.busy_share / signoff_total:.1f}% of the sign-off total')
    print()

    # toggles on the lanes' sum and accumulator registers
    selected = defaultdict(list)
    for name, instance in design.instances.items():
        match = LANE_REGISTER.match(name)
        if match and instance.cell.sequential:
            for pin in ('D', 'Q'):
                selected[(match.group(2), pin)].append(design.resolve(instance.pins[pin]))
    if not selected:
        fail('no sum or accumulator registers in the netlist')
    wanted = {net for nets in selected.values() for net in nets}
    counts = {run: count_toggles(os.path.join(work, f'{run}.vcd'), wanted) for run in RUNS}
    rows = []
    for (stage, pin), nets in sorted(selected.items()):
        zero = sum(counts['zero'][0][net] for net in nets)
        timed = sum(counts['timed'][0][net] for net in nets)
        rows.append([f'{stage} {pin}', len(nets), zero, timed, f'{timed / zero:.2f}' if zero else ''])
    zero_all, timed_all = counts['zero'][1], counts['timed'][1]
    rows.append(['every net', '', zero_all, timed_all, f'{timed_all / zero_all:.2f}'])
    print(table(['Nets', 'Bits', 'Zero-delay', 'Timed', 'Ratio'], rows))
    print(f'changes to or from x or z: zero-delay {counts["zero"][2]}, timed {counts["timed"][2]}')


if __name__ == '__main__':
    try:
        main()
    except (RecordError, netlist.NetlistError, liberty.LibertyError) as error:
        fail(str(error))
