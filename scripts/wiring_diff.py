#!/usr/bin/env python3
"""Lists the nets whose wiring differs between two DEF files of one layout, with the routing layers
and the wire length of each after the change, and the layers that the changed wiring adds."""

import argparse
import re
import sys

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def nets(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"wiring_diff.py: no NETS section in {path}")
    found = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        body = entry.split("+ ROUTED", 1)
        found[name] = "+ ROUTED" + body[1] if len(body) > 1 else ""
    if not found:
        sys.exit(f"wiring_diff.py: no nets read from {path}")
    return found, units


def layers_and_length(routing, units):
    layers = set()
    length = 0
    for statement in re.split(r"\b(?:NEW)\b", routing):
        match = LAYER.search(statement) or re.match(r"\s*(\S+)", statement)
        if not match:
            continue
        layer = match.group(1)
        if re.fullmatch(r"(Metal\d|TopMetal\d)", layer):
            layers.add(layer)
        points = POINT.findall(statement)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                length += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return layers, length / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before, units = nets(arguments.before)
    after, _ = nets(arguments.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    used = set()
    for name in changed:
        layers, length = layers_and_length(after.get(name, ""), units)
        old_layers, old_length = layers_and_length(before.get(name, ""), units)
        state = "new" if name not in before else "removed" if name not in after else "rewired"
        used |= layers
        print(f"{state:<8} {name:<48} {' '.join(sorted(layers)) or '-':<36} {length:9.1f} um (was {old_length:.1f} um"
              f" on {' '.join(sorted(old_layers)) or '-'})")
    print(f"{len(changed)} nets with other wiring, on {' '.join(sorted(used))}")


if __name__ == "__main__":
    main()
