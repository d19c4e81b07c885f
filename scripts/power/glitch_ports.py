#!/usr/bin/env python3
"""Delay the wires from the block's input ports by the mean clock arrival of their domain."""

import argparse
import fnmatch
import re
import sys

ARRIVAL = re.compile(r'CLOCK ARRIVAL (\S+) (\d+) (\S+)$')
WIRE = re.compile(r'^(\s*\(INTERCONNECT )(\S+)( \S+ )(.*)\)$')
TRIPLE = re.compile(r'\(([-\d.]*):([-\d.]*):([-\d.]*)\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdf')
    parser.add_argument('arrivals', help='log with CLOCK ARRIVAL lines')
    parser.add_argument('--domain', action='append', required=True, metavar='CLOCK=PATTERN,...',
                        help='input ports launched by CLOCK')
    parser.add_argument('-o', '--output', required=True)
    options = parser.parse_args()

    arrivals = {}
    with open(options.arrivals) as handle:
        for line in handle:
            match = ARRIVAL.match(line.strip())
            if match and int(match.group(2)) > 0:
                arrivals[match.group(1)] = float(match.group(3))

    domains = []
    for item in options.domain:
        clock, _, patterns = item.partition('=')
        if clock not in arrivals:
            sys.exit(f'glitch_ports: no clock arrival for {clock}')
        domains.append((arrivals[clock], patterns.split(',')))

    def offset(port):
        for arrival, patterns in domains:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                return arrival
        return None

    def shifted(triple, amount):
        values = [f'{float(value) + amount:.4f}' if value else '' for value in triple.groups()]
        return '(' + ':'.join(values) + ')'

    moved = {}
    with open(options.sdf) as source, open(options.output, 'w') as target:
        for line in source:
            match = WIRE.match(line.rstrip('\n'))
            amount = offset(match.group(2)) if match else None
            if amount is not None:
                delays = TRIPLE.sub(lambda triple: shifted(triple, amount), match.group(4))
                line = f'{match.group(1)}{match.group(2)}{match.group(3)}{delays})\n'
                moved[match.group(2)] = amount
            target.write(line)

    for arrival, patterns in domains:
        ports = sorted(port for port in moved if offset(port) == arrival)
        if not ports:
            sys.exit(f'glitch_ports: no wire from {",".join(patterns)}')
        print(f'PORTS {len(ports)} delayed by {arrival:.4f} ns: {",".join(patterns)}')


if __name__ == '__main__':
    main()
