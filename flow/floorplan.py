#!/usr/bin/env python3
"""Berea-BF floorplan: die, channels, macro rows and pin places, derived from the netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SNAPSHOT_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WEIGHT_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SNAPSHOT_PATTERN = r"snapshot_memory\D*(\d+)"
WEIGHT_PATTERN = r"u_lane\D*(\d+)"
GRID = 0.005


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sites, macros = {}, {}
    for path in paths:
        site = macro = pin = None
        text = re.sub(r"PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS", "",
                      Path(path).read_text(errors="replace"), flags=re.S)
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"name": words[1], "pins": {}, "size": None, "class": None}
                macros[words[1]] = macro
            elif words[0] == "SIZE" and macro is None and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT"}
            elif words[0] in ("USE", "DIRECTION") and pin is not None:
                macro["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return sites, macros


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth, cell = 0, None
        for line in Path(path).read_text(errors="replace").splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {"register": False, "scan": False})
            elif cell is not None and depth == 2:
                if re.match(r"ff\s*\(", stripped):
                    cell["register"] = True
                elif re.match(r"test_cell\s*\(", stripped):
                    cell["scan"] = True
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
    return cells


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {match.group(1): match.group(2)
               for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S)}
    if top not in modules:
        sys.exit(f"floorplan: module {top} not found in {path}")
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
    children = {}
    for name, body in modules.items():
        children[name] = []
        for match in statement.finditer(body):
            if match.group(1) in keywords:
                continue
            children[name].append((match.group(1), match.group(2).lstrip("\\")))

    leaves = []

    def flatten(module, prefix):
        for master, name in children[module]:
            if master in modules:
                flatten(master, prefix + name + ".")
            else:
                leaves.append((master, prefix + name))

    flatten(top, "")
    ports = []
    declaration = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);"
    for match in re.finditer(declaration, modules[top]):
        for name in (n.strip() for n in match.group(5).split(",") if n.strip()):
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                ports.append(name)
    return leaves, ports


def grid(value):
    return round(round(value / GRID) * GRID, 3)


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def scan_twin(master, macros):
    pins = set(macros[master]["pins"])
    suffix = master.rsplit("_", 1)[-1]
    candidates = [name for name, macro in macros.items()
                  if set(macro["pins"]) == pins | {"SCD", "SCE"} and name.rsplit("_", 1)[-1] == suffix]
    if not candidates:
        sys.exit(f"floorplan: no scan twin for {master}")
    return min(candidates, key=lambda name: macros[name]["size"][0])


def signal_pins(macro):
    return [pin for pin, info in macro["pins"].items() if info["use"] not in ("POWER", "GROUND")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="berea_bf")
    parser.add_argument("--config", required=True, help="the flow's design configuration")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl, floorplan.mk and floorplan.json")
    args = parser.parse_args()

    settings = read_settings(args.config)
    number = lambda key: float(settings[key])
    utilization = number("FLOORPLAN_UTILIZATION")
    aspect = number("FLOORPLAN_ASPECT_RATIO")
    margin = number("FLOORPLAN_CORE_MARGIN")
    halo = number("FLOORPLAN_MACRO_HALO")
    central_gap = number("FLOORPLAN_CENTRAL_GAP")
    result_slot = number("FLOORPLAN_RESULT_SLOT")
    edge_share = number("FLOORPLAN_EDGE_CHANNEL_SHARE")
    pad_sites = int(number("CELL_PAD_SITES"))

    sites, macros = read_lef(args.lef)
    library = read_liberty(args.liberty)
    site_width, row_height = sites[args.site]
    leaves, ports = read_netlist(args.netlist, args.top)
    unknown = sorted({master for master, *_ in leaves if master not in macros})
    if unknown:
        sys.exit(f"floorplan: masters without a LEF view: {' '.join(unknown[:10])}")

    # cells as they will be placed: scan twins for flops, padding beside big cells
    cell_area = 0.0
    padded = flops = 0
    memories = []
    for master, name in leaves:
        if macros[master]["class"] == "BLOCK":
            memories.append((master, name))
            continue
        if library.get(master, {}).get("register") and not library[master]["scan"]:
            master = scan_twin(master, macros)
            flops += 1
        width, height = macros[master]["size"]
        cell_area += width * height
        if library.get(master, {}).get("register") or len(signal_pins(macros[master])) >= 5:
            padded += 1
    padding_area = padded * 2 * pad_sites * site_width * row_height

    snapshots, weights = {}, {}
    for master, name in memories:
        if master == SNAPSHOT_MASTER and re.search(SNAPSHOT_PATTERN, name):
            snapshots[int(re.search(SNAPSHOT_PATTERN, name).group(1))] = name
        elif master == WEIGHT_MASTER and re.search(WEIGHT_PATTERN, name):
            weights[int(re.search(WEIGHT_PATTERN, name).group(1))] = name
        else:
            sys.exit(f"floorplan: unexpected macro {name} ({master})")
    if sorted(snapshots) != [0, 1, 2, 3] or sorted(weights) != list(range(6)):
        sys.exit(f"floorplan: expected snapshot memories 0-3 and weight memories 0-5, "
                 f"found {sorted(snapshots)} and {sorted(weights)}")
    snapshot_width, macro_height = macros[SNAPSHOT_MASTER]["size"]
    weight_width = macros[WEIGHT_MASTER]["size"][0]
    macro_area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master, _ in memories)
    placed_area = cell_area + padding_area + macro_area

    # die from utilization over the core less the keep-out
    margin_x = snap_up(margin, site_width)
    margin_y = snap_up(margin, row_height)

    def free_core(height):
        width = aspect * height
        core = (width - 2 * margin_x) * (height - 2 * margin_y)
        return core - (width / 5 - margin_x) * (height / 4 - margin_y)

    low, high = 100.0, 20000.0
    while high - low > 0.01:
        middle = (low + high) / 2
        low, high = (middle, high) if placed_area / free_core(middle) > utilization else (low, middle)
    height_for_utilization = high

    # the rows set a floor on the width: row 4 lies partly beside the keep-out and ends a halo
    # west of it; row 1, the longest, ends a halo inside the core
    row_start = snap_up(margin_x + halo, site_width)
    row4_length = 2 * weight_width + halo + central_gap + weight_width
    row1_length = 2 * weight_width + halo + central_gap + 2 * weight_width + halo
    width_for_rows = max((row_start + row4_length + halo) / 0.8, row_start + row1_length + halo + margin_x)
    height = max(height_for_utilization, width_for_rows / aspect)

    # whole rows, rounded down: the die is never larger than the target utilization gives
    core_height = snap_down(height - 2 * margin_y, row_height)
    die_height = grid(core_height + 2 * margin_y)
    die_width = grid(aspect * die_height)

    # a released outline, which the chip has placed, overrides the die that utilization gives
    frame = settings.get("FLOORPLAN_FRAME", "")
    if frame:
        frame_path = Path(args.config).resolve().parent.parent / frame
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;.*?^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                          frame_path.read_text(), re.S | re.M)
        if not match:
            sys.exit(f"floorplan: no units or die area in {frame_path}")
        units = int(match.group(1))
        die_width, die_height = int(match.group(2)) / units, int(match.group(3)) / units
        core_height = snap_down(die_height - 2 * margin_y, row_height)
        if grid(core_height + 2 * margin_y) != die_height or grid(aspect * die_height) != die_width:
            sys.exit(f"floorplan: the frame's die {die_width} x {die_height} um is not one of whole rows "
                     f"at {aspect}:1")
        print(f"floorplan: die from {frame}, where utilization alone gives a height of {height:.1f} um")
    core_width = snap_down(die_width - 2 * margin_x, site_width)
    core = (grid(margin_x), grid(margin_y), grid(margin_x + core_width), grid(margin_y + core_height))
    keepout = (grid(die_width * 0.8), 0.0, die_width, grid(die_height / 4))

    # channels and rows, north to south; rows 1-2 and 3-4 stand back to back a row apart
    pair_gap = row_height
    edge_channel = round(edge_share * core_height / row_height) * row_height
    middle_channel = core_height - 2 * edge_channel - 4 * macro_height - 2 * pair_gap
    if middle_channel < edge_channel / 2:
        sys.exit(f"floorplan: channel M would be {middle_channel:.1f} um; the die is too short")
    row1_bottom = core[3] - edge_channel - macro_height
    row2_bottom = row1_bottom - pair_gap - macro_height
    row4_bottom = core[1] + edge_channel
    row3_bottom = row4_bottom + macro_height + pair_gap
    rows = {"row1": row1_bottom, "row2": row2_bottom, "row3": row3_bottom, "row4": row4_bottom}

    # the central gap lies where two weight memories and a halo end, so that row 4 holds lanes 5
    # and 4 west of it and lane 3 east of it, and ends west of the keep-out; rows 1 to 3 are wholly
    # above the keep-out and may run on over it
    x0 = core[0] + snap_up(halo, site_width)
    gap_left = x0 + 2 * weight_width + halo
    gap_right = gap_left + central_gap
    row1_x = [gap_left - weight_width, gap_right, gap_right + weight_width + halo]
    row4_x = [x0, x0 + weight_width + halo, gap_right]
    places = []
    for index, bottom, orientation in ((0, row2_bottom, "R0"), (2, row3_bottom, "MX")):
        places.append((SNAPSHOT_MASTER, SNAPSHOT_PATTERN, index, gap_left - snapshot_width, bottom, orientation))
        places.append((SNAPSHOT_MASTER, SNAPSHOT_PATTERN, index + 1, gap_right, bottom, orientation))
    # results shift from lane 2 to lane 0 (5 to 3) and leave the channel from lane 0 (3), so the
    # chain runs west to east and its exit lane stands nearest the output stage at the east end of channel M
    for lanes, x_list, bottom, orientation in (((2, 1, 0), row1_x, row1_bottom, "MX"),
                                                ((5, 4, 3), row4_x, row4_bottom, "R0")):
        for lane, x in zip(lanes, x_list):
            places.append((WEIGHT_MASTER, WEIGHT_PATTERN, lane, x, bottom, orientation))

    snapshot_end = gap_right + snapshot_width
    row1_end = row1_x[2] + weight_width
    row4_end = row4_x[2] + weight_width
    # the south result bus rises east of row 4 and passes under row 3, above the keep-out
    slot = row3_bottom - halo - keepout[3]
    problems = []
    if row4_end + halo > keepout[0]:
        problems.append(f"row 4 ends at {row4_end:.2f} um, within a halo of the keep-out at {keepout[0]:.2f} um")
    if max(row1_end, snapshot_end) + halo > core[2]:
        problems.append("the rows run out of the core")
    if row4_bottom >= keepout[3]:
        problems.append("row 4 lies above the keep-out, against the plan")
    if snapshot_end + halo > keepout[0] and slot < result_slot:
        problems.append(f"the slot under row 3 is {slot:.2f} um, less than {result_slot} um")
    if problems:
        sys.exit("floorplan: " + "; ".join(problems))

    # pins: snapshot west, beams east above the keep-out, the rest north
    def bus_order(names):
        def key(name):
            match = re.match(r"(.*)\[(\d+)\]$", name)
            return (match.group(1), int(match.group(2))) if match else (name, -1)
        return sorted(names, key=key)

    west = bus_order([p for p in ports if p.startswith("snap_")])
    east = bus_order([p for p in ports if p.startswith("beam_")])
    ring_group = ["ring_rst_n", "ring_clk"] + bus_order([p for p in ports if p.startswith(("ring_in_", "ring_out_"))])
    ring_group += [p for p in ("scan_in[8]", "scan_out[8]") if p in ports]
    core_west = ["test_mode", "scan_en"] + bus_order([p for p in ports if re.fullmatch(r"scan_in\[[0-7]\]", p)])
    core_west += ["rst_n"]
    core_east = bus_order([p for p in ports if re.fullmatch(r"scan_out\[[0-7]\]", p)])
    grouped = west + east + ring_group + core_west + ["clk"] + core_east
    missing = sorted(set(ports) - set(grouped))
    unknown = sorted(set(grouped) - set(ports))
    if missing or unknown:
        sys.exit(f"floorplan: ports without an edge {missing}, edge names without a port {unknown}")

    side_pitch = 6 * 0.42
    top_pitch = 5 * site_width
    pins = []

    def side(names, x, centre):
        start = core[1] + snap_down(centre - core[1] - (len(names) - 1) * side_pitch / 2, 0.42)
        pins.extend((name, "Metal3", x, grid(start + i * side_pitch)) for i, name in enumerate(names))

    def top(names, first_x):
        start = core[0] + snap_down(first_x - core[0], site_width)
        pins.extend((name, "Metal4", grid(start + i * top_pitch), die_height) for i, name in enumerate(names))

    middle_centre = (row2_bottom + row3_bottom + macro_height) / 2
    side(west, 0.0, middle_centre)
    side(east, die_width, middle_centre)
    if min(y for _, _, x, y in pins if x == die_width) < keepout[3] + halo:
        sys.exit("floorplan: beam pins reach down to the keep-out")
    pocket_centre = (x0 + row1_x[0] - halo) / 2
    gap_centre = (gap_left + gap_right) / 2
    top(ring_group, pocket_centre - (len(ring_group) - 1) * top_pitch / 2)
    top(core_west + ["clk"] + core_east, gap_centre - len(core_west) * top_pitch)

    free = free_core(die_height)
    summary = {
        "die_um": [die_width, die_height],
        "core_um": list(core),
        "keepout_um": list(keepout),
        "channels_um": {"N": round(edge_channel, 2), "M": round(middle_channel, 2), "S": round(edge_channel, 2)},
        "row_bottoms_um": {name: round(y, 3) for name, y in rows.items()},
        "central_gap_um": [round(gap_left, 3), round(gap_right, 3)],
        "snapshot_row_end_um": round(snapshot_end, 3),
        "row1_end_um": round(row1_end, 3),
        "row4_end_um": round(row4_end, 3),
        "result_slot_um": round(slot, 2),
        "cell_area_um2": round(cell_area, 1),
        "padding_area_um2": round(padding_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "flops_to_swap": flops,
        "padded_cells": padded,
        "free_core_area_um2": round(free, 1),
        "utilization": round(placed_area / free, 4),
        "height_for_utilization_um": round(height_for_utilization, 1),
        "height_for_rows_um": round(width_for_rows / aspect, 1),
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    (out / "floorplan.mk").write_text(f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
                                      f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
    with open(out / "floorplan.tcl", "w") as tcl:
        tcl.write(f"puts \"floorplan: die {die_width} x {die_height} um, channels N {edge_channel:.2f} "
                  f"M {middle_channel:.2f} S {edge_channel:.2f} um, utilization {placed_area / free:.3f}\"\n\n")
        for master, pattern, index, x, y, orientation in places:
            tcl.write(f"place_memory {master} {{{pattern}}} {index} {grid(x)} {grid(y)} {orientation}\n")
        tcl.write("\n")
        for name, layer, x, y in pins:
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary\n")

    print(f"floorplan: die {die_width} x {die_height} um, core {core}")
    print(f"floorplan: channels N {edge_channel:.2f}, M {middle_channel:.2f}, S {edge_channel:.2f} um")
    print(f"floorplan: cells {cell_area:.0f} + padding {padding_area:.0f} + "
          f"macros {macro_area:.0f} um2 over {free:.0f} um2 = {placed_area / free:.3f} (target {utilization})")
    if height_for_utilization < width_for_rows / aspect and not frame:
        print(f"floorplan: warning: the macro rows need a die {width_for_rows:.0f} um wide, "
              f"so utilization falls to {placed_area / free:.3f}")


if __name__ == "__main__":
    main()
