#!/usr/bin/env python3
import argparse
import bisect
import sys

from layout import (LayoutError, component_shapes, pin_shapes, placed_via, read_config, read_def, read_lef,
                    walk_wiring)

LAYER = "Metal5"
# routing blockages are left out: they are instructions to the router, not drawn metal, and the
# keep-out puts one on Metal5 over the reserved tracks
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
OPTIONAL = {"FILLS"}
SETTINGS = ["METAL5_TRACK_OFFSET", "METAL5_TRACK_PITCH", "RESERVED_TRACK_STEP", "RESERVED_TRACK_WIDTH"]

# kit Metal5 spacing, and the width and run length from which the wide value applies
SPACING = 0.21
WIDE_SPACING = 0.24
WIDE_WIDTH = 0.39
WIDE_RUN = 1.0


def reserved_tracks(layout, settings):
    to_dbu = lambda name: round(float(settings[name]) * layout.dbu)
    tracks = [t for t in layout.tracks if t["axis"] == "Y" and LAYER in t["layers"]]
    if len(tracks) != 1:
        raise LayoutError(f"expected one horizontal TRACKS statement for {LAYER}, found {len(tracks)}")
    track = tracks[0]
    if (track["start"], track["step"]) != (to_dbu("METAL5_TRACK_OFFSET"), to_dbu("METAL5_TRACK_PITCH")):
        raise LayoutError(f"{LAYER} TRACKS start {track['start']} step {track['step']} disagree with "
                          f"METAL5_TRACK_OFFSET {settings['METAL5_TRACK_OFFSET']} and "
                          f"METAL5_TRACK_PITCH {settings['METAL5_TRACK_PITCH']}")
    step = track["step"] * int(settings["RESERVED_TRACK_STEP"])
    return list(range(track["start"], layout.die[3] + 1, step)), step


def metal5_shapes(layout, lef):
    # (kind, owner, rect) of every drawn block shape on the layer
    for net in layout.nets.values():
        for statement in net["wiring"]:
            yield from wiring_shapes("net", net["name"], statement, layout, lef, False, net["rule"])
    for net in layout.specials:
        for statement in net["wiring"]:
            yield from wiring_shapes("special net", net["name"], statement, layout, lef, True)
        if net["extra"]:
            raise LayoutError(f"special net {net['name']} has RECT, POLYGON or VIA shapes, which are not read")
    for pin in layout.pins:
        for layer, rect in pin_shapes(pin, layout, lef):
            if layer == LAYER:
                yield "pin", pin["name"], rect
    for layer, rect in layout.fills:
        if layer == LAYER:
            yield "fill", "-", rect
    masters = {name for name, macro in lef.macros.items()
               if any(layer == LAYER for pin in macro["pins"].values() for layer, _ in pin["shapes"])
               or any(layer == LAYER for layer, _ in macro["obs"])}
    for name, component in layout.components.items():
        if component["master"] in masters:
            for layer, rect in component_shapes(component, lef):
                if layer == LAYER:
                    yield "instance", name, rect


def wiring_shapes(kind, owner, statement, layout, lef, special, rule=None):
    for piece in walk_wiring(statement, layout, lef, special, rule):
        if piece[0] == "wire" and piece[1] == LAYER:
            yield kind, owner, piece[2]
        elif piece[0] == "via":
            for layer, rect in placed_via(piece[1], piece[2], piece[3], layout, lef):
                if layer == LAYER:
                    yield kind + " via", f"{owner} {piece[1]}", rect


def check(layout, lef, settings, listed=5):
    reserved, spacing_step = reserved_tracks(layout, settings)
    dbu = layout.dbu
    # the chip wire on a reserved track is as wide as the router's obstruction there
    half_wire = float(settings["RESERVED_TRACK_WIDTH"]) / 2
    keep = round((half_wire + SPACING) * dbu)
    wide_keep = round((half_wire + WIDE_SPACING) * dbu)

    checked = 0
    failures = []
    for kind, owner, rect in metal5_shapes(layout, lef):
        checked += 1
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        wide = width >= WIDE_WIDTH * dbu and rect[2] - rect[0] >= WIDE_RUN * dbu
        need = wide_keep if wide else keep
        first = bisect.bisect_right(reserved, rect[1] - need)
        if first < len(reserved) and reserved[first] < rect[3] + need:
            track = reserved[first]
            distance = max(0, rect[1] - track, track - rect[3])
            failures.append((kind, owner, rect, track, distance, need))

    um = lambda value: f"{value / dbu:.3f}"
    lines = [
        f"reserved {LAYER} tracks: {len(reserved)}, at y = {um(reserved[0])} + k x {um(spacing_step)} um",
        f"keep-away from a reserved centre line: {um(keep)} um, {um(wide_keep)} um for a shape "
        f"{WIDE_WIDTH} um wide or more along {WIDE_RUN} um or more",
        f"{LAYER} shapes checked: {checked}, drawn shapes only (wires, vias, pins, fill and cell shapes); "
        f"routing blockages and obstructions are not read",
        f"shapes too close to a reserved track: {len(failures)}",
    ]
    for kind, owner, rect, track, distance, need in failures[:listed]:
        lines.append(f"  {kind} {owner}: ({um(rect[0])} {um(rect[1])}) ({um(rect[2])} {um(rect[3])}), "
                     f"track y {um(track)}, {um(distance)} um from it, needs {um(need)}")
    return len(failures), lines


def main():
    parser = argparse.ArgumentParser(description="Counts Metal5 shapes inside the keep-away of a reserved track.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings with the Metal5 track values")
    parser.add_argument("--list", type=int, default=5, help="shapes to list")
    args = parser.parse_args()
    try:
        settings = read_config(args.config, SETTINGS)
        layout = read_def(args.def_path, SECTIONS, OPTIONAL)
        lef = read_lef(args.lef, layout.dbu)
        count, lines = check(layout, lef, settings, args.list)
    except (LayoutError, ValueError) as error:
        print(f"reserved tracks: cannot check: {error}")
        return 2
    print("\n".join(lines))
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
