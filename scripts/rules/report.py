#!/usr/bin/env python3
import argparse
import sys
import traceback
from pathlib import Path

import cell_padding
import clock_trunk_layers
import reserved_tracks
from layout import LayoutError, read_config, read_def, read_lef, read_liberty


def main():
    parser = argparse.ArgumentParser(description="Runs the three layout rules on one DEF and writes their report.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings with the Metal5 track values")
    parser.add_argument("--source", help="the DEF that --def was copied from, for the report's title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", type=int, default=5)
    args = parser.parse_args()

    sections = reserved_tracks.SECTIONS | clock_trunk_layers.SECTIONS | cell_padding.SECTIONS
    try:
        layout = read_def(args.def_path, sections, reserved_tracks.OPTIONAL)
        lef = read_lef(args.lef, layout.dbu)
        cells = read_liberty(args.liberty)
    except LayoutError as error:
        layout = None
        failure = str(error)

    rules = [
        ("clock trunk layers", lambda: clock_trunk_layers.check(layout, lef, cells, ["clk", "ring_clk"],
                                                                listed=args.list)),
        ("cell padding", lambda: cell_padding.check(layout, lef, cells, args.list)),
        ("reserved tracks", lambda: reserved_tracks.check(
            layout, lef, read_config(args.config, reserved_tracks.SETTINGS), args.list)),
    ]
    summary, details = [], []
    passed = True
    for name, run in rules:
        if layout is None:
            count, lines = None, [f"cannot check: {failure}"]
        else:
            try:
                count, lines = run()
            except (LayoutError, ValueError) as error:
                count, lines = None, [f"cannot check: {error}"]
            except Exception:
                count, lines = None, ["cannot check: the script failed", traceback.format_exc().strip()]
        passed = passed and count == 0
        summary.append(f"{name:<20} {'did not run' if count is None else count}")
        details += ["", name] + [f"  {line}" for line in lines]

    text = "\n".join([f"layout rules on {args.source or args.def_path}", ""] + summary + details) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
