#!/usr/bin/env python3
"""Placed standard cell area by channel of the Berea-BF floorplan.

The channels follow the macro rows: channel N between the north weight row and the core's top edge,
the pocket west of that row, channel M between the two snapshot rows up to their east end, the
strip east of the snapshot rows, and channel S between the core's bottom edge and the south weight
row, west of the keep-out (the east fifth of the die's width). A cell counts in the channel that
holds its centre. Fill, decap and tap cells are left out; ties, buffers, clock cells and spares
count.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "rules"))
from layout import LayoutError, read_def, read_lef  # noqa: E402

SNAPSHOT_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WEIGHT_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_tap")


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.replace("export ", "").split("=", 1)
        if len(words) == 2:
            values[words[0].strip(" ?:")] = words[1].split("#")[0].strip()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings with FLOORPLAN_MACRO_HALO")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path, {"COMPONENTS"})
        lef = read_lef(args.lef, layout.dbu)
    except LayoutError as error:
        sys.exit(f"channel areas: {error}")
    dbu = layout.dbu
    halo = float(settings(args.config)["FLOORPLAN_MACRO_HALO"]) * dbu
    if not layout.rows:
        sys.exit("channel areas: the DEF has no rows")
    core = (min(r["x"] for r in layout.rows), min(r["y"] for r in layout.rows),
            max(r["x"] + r["count"] * r["step"] for r in layout.rows),
            max(r["y"] for r in layout.rows) + lef.sites[layout.rows[0]["site"]][1])

    def box(name, component):
        width, height = lef.macros[component["master"]]["size"]
        x, y, orient = component["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    macros = {name: box(name, c) for name, c in layout.components.items()
              if c["master"] in (SNAPSHOT_MASTER, WEIGHT_MASTER)}
    weights = [b for n, b in macros.items() if layout.components[n]["master"] == WEIGHT_MASTER]
    snapshots = [b for n, b in macros.items() if layout.components[n]["master"] == SNAPSHOT_MASTER]
    if len(weights) != 6 or len(snapshots) != 4:
        sys.exit(f"channel areas: {len(weights)} weight and {len(snapshots)} snapshot macros, wanted 6 and 4")
    middle = (core[1] + core[3]) / 2
    north = [b for b in weights if b[1] > middle]
    south = [b for b in weights if b[1] < middle]
    upper = [b for b in snapshots if b[1] > middle]
    lower = [b for b in snapshots if b[1] < middle]
    north_bottom, north_top = min(b[1] for b in north), max(b[3] for b in north)
    north_west = min(b[0] for b in north) - halo
    south_bottom = min(b[1] for b in south)
    # the keep-out takes the east fifth of the die's width at the south edge
    keep_out_west = layout.die[0] + 0.8 * (layout.die[2] - layout.die[0])
    snapshot_east = max(b[2] for b in snapshots) + halo
    channels = {
        "N": (core[0], north_top, core[2], core[3]),
        "pocket west of row 1": (core[0], north_bottom, north_west, north_top),
        "M": (core[0], max(b[3] for b in lower), snapshot_east, min(b[1] for b in upper)),
        "strip east of rows 2 and 3": (snapshot_east, min(b[1] for b in lower), core[2], max(b[3] for b in upper)),
        "S": (core[0], core[1], keep_out_west, south_bottom),
    }

    areas = {name: 0.0 for name in channels}
    areas["elsewhere"] = 0.0
    for name, component in layout.components.items():
        master = component["master"]
        if name in macros or master.startswith(LEFT_OUT):
            continue
        if component["place"] is None:
            sys.exit(f"channel areas: {name} is not placed")
        if master not in lef.macros or not lef.macros[master].get("size"):
            sys.exit(f"channel areas: no LEF size for {master}")
        width, height = lef.macros[master]["size"]
        x, y, _ = component["place"]
        cx, cy = x + width / 2, y + height / 2
        for channel, (x0, y0, x1, y1) in channels.items():
            if x0 <= cx < x1 and y0 <= cy < y1:
                areas[channel] += width * height / dbu / dbu
                break
        else:
            areas["elsewhere"] += width * height / dbu / dbu

    print(f"{'channel':30s} {'box (um)':44s} {'free um2':>10s} {'cell um2':>10s} {'share':>6s}")
    for channel, (x0, y0, x1, y1) in channels.items():
        free = (x1 - x0) * (y1 - y0) / dbu / dbu
        print(f"{channel:30s} {x0 / dbu:9.2f} {y0 / dbu:9.2f} {x1 / dbu:9.2f} {y1 / dbu:9.2f}    "
              f"{free:10,.0f} {areas[channel]:10,.0f} {100 * areas[channel] / free:5.1f}%")
    print(f"{'elsewhere (gap, slot, halos)':30s} {'':44s} {'':>10s} {areas['elsewhere']:10,.0f}")


if __name__ == "__main__":
    main()
