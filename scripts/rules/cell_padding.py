#!/usr/bin/env python3
import argparse
import bisect
import sys
from collections import defaultdict

from layout import LayoutError, read_def, read_lef, read_liberty

SECTIONS = {"COMPONENTS"}
SIGNAL_PINS = 5


def padded_masters(lef, cells):
    # scan flops and cells of five or more signal pins, counted in both views
    padded = {}
    for name, macro in lef.macros.items():
        if macro["class"] != "CORE":
            continue
        signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
        if name not in cells:
            raise LayoutError(f"no Liberty for {name}")
        liberty_signals = len(cells[name].signal_pins())
        if signals != liberty_signals:
            raise LayoutError(f"{name} has {signals} signal pins in LEF and {liberty_signals} in Liberty")
        if cells[name].scan:
            padded[name] = "scan flop"
        elif signals >= SIGNAL_PINS:
            padded[name] = f"{signals} signal pins"
    return padded


def is_fill(master, cells):
    if master not in cells:
        raise LayoutError(f"no Liberty for {master}")
    return cells[master].filler


def row_spans(layout):
    spans = defaultdict(list)
    for row in layout.rows:
        spans[row["y"]].append((row["x"], row["x"] + row["count"] * row["step"]))
    merged = {}
    for y, pieces in spans.items():
        pieces.sort()
        joined = [list(pieces[0])]
        for start, end in pieces[1:]:
            if start <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], end)
            else:
                joined.append([start, end])
        merged[y] = joined
    return merged


def check(layout, lef, cells, listed=5):
    if not layout.rows:
        raise LayoutError("no ROW statements")
    steps = {row["step"] for row in layout.rows}
    if len(steps) != 1:
        raise LayoutError(f"rows have several site steps: {sorted(steps)}")
    site = steps.pop()
    padded = padded_masters(lef, cells)
    spans = row_spans(layout)

    # placed row cells, by row
    rows = defaultdict(list)
    for name, component in layout.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise LayoutError(f"no LEF for {component['master']}")
        if not macro["class"].startswith("CORE"):
            continue
        if component["place"] is None:
            raise LayoutError(f"{name} is not placed")
        x, y, orient = component["place"]
        width = macro["size"][1] if orient in ("E", "W", "FE", "FW") else macro["size"][0]
        rows[y].append((x, x + width, name, component["master"]))
    for cells_in_row in rows.values():
        cells_in_row.sort()

    listed_count = 0
    failures = []
    for y, cells_in_row in rows.items():
        starts = [c[0] for c in cells_in_row]
        for left, right, name, master in cells_in_row:
            if master not in padded:
                continue
            listed_count += 1
            problems = []
            for side, low, high in (("west", left - site, left), ("east", right, right + site)):
                if not any(start <= low and high <= end for start, end in spans.get(y, [])):
                    problems.append(f"{side}: row ends")
                    continue
                first = max(0, bisect.bisect_left(starts, low) - 1)
                for other in cells_in_row[first:bisect.bisect_left(starts, high)]:
                    if other[2] != name and other[0] < high and low < other[1] and not is_fill(other[3], cells):
                        problems.append(f"{side}: {other[2]} ({other[3]})")
            if problems:
                failures.append((name, master, left, y, problems))

    um = lambda value: f"{value / layout.dbu:.2f}"
    lines = [
        f"padded masters: {len(padded)} ({sum(1 for v in padded.values() if v == 'scan flop')} scan flops, "
        f"the rest with {SIGNAL_PINS} or more signal pins)",
        f"padding: {um(site)} um each side, free or fill cells only",
        f"padded instances: {listed_count}",
        f"instances without their padding: {len(failures)}",
        f"  sides at a row end: {sum(p.endswith('row ends') for f in failures for p in f[4])}, "
        f"sides against another cell: {sum(not p.endswith('row ends') for f in failures for p in f[4])}",
    ]
    for name, master, x, y, problems in failures[:listed]:
        lines.append(f"  {name} ({master}) at ({um(x)} {um(y)}): {'; '.join(problems)}")
    return len(failures), lines


def main():
    parser = argparse.ArgumentParser(description="Counts padded cells without a free site on each side.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--list", type=int, default=5, help="cells to list")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_path, SECTIONS)
        lef = read_lef(args.lef, layout.dbu)
        cells = read_liberty(args.liberty)
        count, lines = check(layout, lef, cells, args.list)
    except (LayoutError, ValueError) as error:
        print(f"cell padding: cannot check: {error}")
        return 2
    print("\n".join(lines))
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
