#!/usr/bin/env python3
"""Workload, busy and idle windows in ns from the log of a probe run of window_bench.sv."""

import re
import sys


def fail(message):
    print(f'windows: {message}', file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) not in (3, 4):
        fail('usage: windows.py PROBE_LOG PERIOD_NS [WINDOW_CYCLES]')
    path, period = sys.argv[1], float(sys.argv[2])
    window_cycles = int(sys.argv[3]) if len(sys.argv) == 4 else 2048
    events = {}
    figures = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'WINDOW (first_beat|last_beat|first_beam|last_beam) frame (\d+) cycle (\d+) ns (\S+)$',
                             line.strip())
            if match:
                events[(match.group(1), int(match.group(2)))] = float(match.group(4))
            match = re.match(r'FIGURE (workload_start_ns|workload_end_ns) (\d+)$', line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            passed = passed or line.strip() == 'BENCH PASS'
    if not passed:
        fail(f'{path}: the probe run did not pass')
    if set(figures) != {'workload_start_ns', 'workload_end_ns'}:
        fail(f'{path}: workload figures missing')
    frames = sorted({frame for kind, frame in events if kind == 'last_beam'})
    if len(frames) < 2:
        fail(f'{path}: fewer than two frames left the block')
    # the first of the two frames at the nominal spacing, busy from 4,096 cycles after its last
    # beat and idle from 2,048 cycles after its last beam
    frame = frames[-2]
    for kind in ('last_beat', 'last_beam'):
        for number in (frame, frame + 1):
            if (kind, number) not in events:
                fail(f'{path}: no {kind} of frame {number}')
    length = window_cycles * period
    busy_from = events[('last_beat', frame)] + 4096 * period
    idle_from = events[('last_beam', frame)] + 2048 * period
    if busy_from + length > events[('last_beam', frame)]:
        fail('the busy window runs past the frame\'s last beam')
    if idle_from + length > events[('last_beat', frame + 1)]:
        fail('the idle window runs into the next frame\'s computation')
    print(f'workload {figures["workload_start_ns"]:.1f} {figures["workload_end_ns"]:.1f}')
    print(f'busy {busy_from:.1f} {busy_from + length:.1f}')
    print(f'idle {idle_from:.1f} {idle_from + length:.1f}')


if __name__ == '__main__':
    main()
