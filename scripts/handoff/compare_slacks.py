#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        port, direction, side, slack, kind, *other = line.split("\t")
        slacks[port, side] = (None if slack == "none" else float(slack), kind)
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compares two tables of port slacks, port by port.")
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--names", nargs=2, default=["first", "second"], help="what each table was timed with")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        first = read_slacks(args.first)
        second = read_slacks(args.second)
    except (OSError, ValueError) as error:
        print(f"compare_slacks: {error}", file=sys.stderr)
        return 1

    faults, differences, bounded = [], [], 0
    for key in sorted(set(first) | set(second)):
        (before, before_kind), (after, after_kind) = first.get(key, ("absent", "")), second.get(key, ("absent", ""))
        if before is None and after is None:
            continue
        where = f"{key[0]} {'setup' if key[1] == 'max' else 'hold'}"
        if not isinstance(before, float) or not isinstance(after, float):
            describe = lambda value: (f"{value:.4f} ns" if isinstance(value, float)
                                      else "no timed path" if value is None else "no such port")
            faults.append(f"{where}: {describe(before)} with the {args.names[0]}, {describe(after)} with the "
                          f"{args.names[1]}")
            continue
        bounded += "bound" in (before_kind, after_kind)
        difference = after - before
        differences.append(difference)
        if abs(difference) > args.tolerance:
            faults.append(f"{where}: {before:.4f} ns with the {args.names[0]}, {after:.4f} ns with the "
                          f"{args.names[1]} ({difference:+.4f} ns)")

    compared = len(differences)
    largest = max((abs(difference) for difference in differences), default=0.0)
    summary = (f"{args.label}: {compared} port slacks compared ({bounded} under a path delay bound), largest "
               f"difference {largest * 1000:.1f} ps (tolerance {args.tolerance * 1000:.1f} ps)")
    if differences:
        summary += (f", the {args.names[1]} from {min(differences) * 1000:+.1f} to {max(differences) * 1000:+.1f} ps "
                    f"against the {args.names[0]}")
    if faults or compared == 0:
        print(f"{summary}; FAIL, {len(faults)} differ", file=sys.stderr)
        for fault in faults[:10]:
            print(f"  {fault}", file=sys.stderr)
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
