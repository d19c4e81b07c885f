#!/usr/bin/env python3
"""Compare two clock branch reports: does the screening report rank the branches as the judging
report does?

Reads the branch tables of the clock branch report (scripts/clock_branches.tcl) for one clock from
a screening run (such as the clock-tree database with wires estimated from placement) and a judging
run (the routed layout with extracted parasitics). Prints each branch's mean arrival against the
clock mean in both, their ranks, the Spearman rank correlation, the linear fit of the judged
offsets on the screened ones, and whether the earliest and the latest branches agree. Exits 1 when
a branch is in one report only, when a table has no rows, or when a line of a table cannot be read.
"""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+(?: \S+)?)\s+(\d+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([+-]\d+\.\d+)\s+(\d+)-(\d+)\s*$")


def read(path, clock):
    rows, inside = {}, False
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("clock ") and ":" in line and "registers in" in line:
            inside = line.startswith(f"clock {clock}:")
            continue
        if not inside:
            continue
        if line.startswith("branch ") or not line.strip():
            continue
        if line.startswith("earliest registers") or line.startswith("latest registers"):
            continue
        if line.startswith("end of clock branch report"):
            break
        match = ROW.match(line)
        if not match:
            sys.exit(f"rank_branches: cannot read line of {path}: {line!r}")
        rows[match.group(1)] = float(match.group(7))
    if not rows:
        sys.exit(f"rank_branches: no branch rows for clock {clock} in {path}")
    return rows


def ranks(values):
    order = sorted(values, key=lambda name: values[name])
    return {name: index + 1 for index, name in enumerate(order)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("screen")
    parser.add_argument("judge")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--extremes", type=int, default=5, help="branches compared at each end")
    args = parser.parse_args()
    screen, judge = read(args.screen, args.clock), read(args.judge, args.clock)
    if set(screen) != set(judge):
        only = sorted(set(screen) ^ set(judge))
        sys.exit(f"rank_branches: branches in one report only: {', '.join(only)}")
    rs, rj = ranks(screen), ranks(judge)
    n = len(screen)
    d2 = sum((rs[b] - rj[b]) ** 2 for b in screen)
    rho = 1 - 6 * d2 / (n * (n * n - 1))
    xs = [screen[b] for b in screen]
    ys = [judge[b] for b in screen]
    mx, my = sum(xs) / n, sum(ys) / n
    sxx = sum((x - mx) ** 2 for x in xs)
    slope = sum((x - mx) * (y - my) for x, y in zip(xs, ys)) / sxx if sxx else float("nan")
    print(f"{'branch':56s} {'screen':>8s} {'judge':>8s} {'rank s':>6s} {'rank j':>6s}")
    for b in sorted(judge, key=lambda name: judge[name]):
        print(f"{b:56s} {screen[b]:+8.3f} {judge[b]:+8.3f} {rs[b]:6d} {rj[b]:6d}")
    k = args.extremes
    early_s = {b for b in rs if rs[b] <= k}
    early_j = {b for b in rj if rj[b] <= k}
    late_s = {b for b in rs if rs[b] > n - k}
    late_j = {b for b in rj if rj[b] > n - k}
    print(f"branches {n}, Spearman rank correlation {rho:.3f}, judged offset = {slope:.2f} x screened offset")
    print(f"earliest {k}: {len(early_s & early_j)} in both; latest {k}: {len(late_s & late_j)} in both")


if __name__ == "__main__":
    main()
