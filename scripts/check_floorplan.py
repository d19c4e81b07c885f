#!/usr/bin/env python3
"""Checks the placed Berea-BF layout against its floorplan."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from floorplan import read_netlist  # noqa: E402

SNAPSHOT_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WEIGHT_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_STRAP_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
UTILIZATION = ("Starting utilization is (area of the synthesized cells, as placed, so with scan flops + one "
               "site of padding each side of every scan flop and every cell of five or more signal pins + "
               "macro area) over (core area less the part of the keep-out inside the core); the core is the "
               "bounding box of the rows. Cells that the flow adds (ties, buffers, clock tree) are left out.")
UNIT_MARGIN = 20.0
UNIT_SHARE = 0.98
NORTH_PORTS = ("ring_in_", "ring_out_", "scan_", "clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode")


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
        text = re.sub(r"PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS", "",
                      Path(path).read_text(errors="replace"), flags=re.S)
        site = macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                if words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT"}
            elif words[0] in ("USE", "DIRECTION") and pin:
                macro["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return sites, macros


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth, cell, pin = 0, None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            stripped = line.strip()
            if depth == 1 and (match := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)):
                cell = cells.setdefault(match.group(1), {"register": False, "scan": False,
                                                         "clock_gate": False, "functions": {}})
            elif cell is not None and depth == 2:
                if re.match(r"ff\s*\(", stripped):
                    cell["register"] = True
                elif re.match(r"test_cell\s*\(", stripped):
                    cell["scan"] = True
                elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell["clock_gate"] = True
                elif match := re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', stripped):
                    pin = match.group(1)
            elif cell is not None and depth == 3 and pin:
                if match := re.match(r'function\s*:\s*"([^"]*)"', stripped):
                    cell["functions"][pin] = match.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def read_def(path):
    text = Path(path).read_text()
    layout = {"components": {}, "pins": {}, "rows": [], "tracks": [], "blockages": [],
              "vias": {}, "special": [], "nets": {}, "routed_layers": set()}
    layout["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text)
    layout["die"] = tuple(int(v) for v in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        layout["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        layout["tracks"].append((axis, int(start), int(count), int(step), layer))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in match.group(1).split(";")] if match else []

    for item in section("VIAS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        shapes = defaultdict(list)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            shapes[layer].append((int(x1), int(y1), int(x2), int(y2)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item, re.S)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
            rows, columns = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", item).groups()) \
                if "ROWCOL" in item else (1, 1)
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            for layer, ex, ey in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                half_x, half_y = width // 2 + int(ex), height // 2 + int(ey)
                shapes[layer].append((-half_x, -half_y, half_x, half_y))
        layout["vias"][name] = dict(shapes)

    for item in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x), int(y), orient)
        elif item.startswith("-"):
            name, master = item.split()[1:3]
            layout["components"][name] = (master, None, None, None)

    for item in section("PINS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        special = "+ SPECIAL" in item
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item).group(1)
        layout["pins"][name] = {"layers": layers, "special": special, "net": net,
                                "at": (int(place.group(1)), int(place.group(2))) if place else None}

    for item in section("BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not rect:
            continue
        kind = "PLACEMENT" if item.startswith("- PLACEMENT") else re.search(r"- LAYER (\S+)", item).group(1)
        layout["blockages"].append((kind, tuple(int(v) for v in rect.groups())))

    for item in section("SPECIALNETS"):
        if not item.startswith("-"):
            continue
        net = item.split()[1]
        for part in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
            words = part.split()
            layer, width = words[0], int(words[1])
            points = [(int(x), y) for x, y in re.findall(r"\( (-?\d+) (-?\d+|\*) \)", part)]
            via = part.rstrip().split()[-1]
            if via in layout["vias"] and len(points) == 1:
                x, y = points[0]
                for via_layer, boxes in layout["vias"][via].items():
                    for x1, y1, x2, y2 in boxes:
                        layout["special"].append((net, via_layer, (x + x1, int(y) + y1, x + x2, int(y) + y2)))
                continue
            resolved = []
            for x, y in points:
                resolved.append((x, int(y) if y != "*" else resolved[-1][1]))
            for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
                half = width // 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                layout["special"].append((net, layer, box))

    for item in section("NETS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            layout["routed_layers"].add(layer)
    return layout


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=UTILIZATION)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for starting utilization")
    parser.add_argument("--top", default="berea_bf")
    parser.add_argument("--config", required=True, help="the flow's design configuration")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--pending", help="open items: a listed miss is reported and does not fail")
    args = parser.parse_args()

    listed = {}
    if args.pending:
        with open(args.pending) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    key, _, reason = line.strip().partition(" ")
                    listed[key] = reason.strip()

    settings = read_settings(args.config)
    number = lambda key: float(settings[key])
    sites, macros = read_lef(args.lef)
    library = read_liberty(args.liberty)
    layout = read_def(args.def_file)
    dbu = layout["units"]
    um = lambda value: value / dbu
    failures = []

    def check(ok, message, key=None):
        if key in listed:
            # a listed miss that now passes must leave the list
            print(("FAIL  listed but met: " if ok else "MISS  listed: ") + message)
            if ok:
                failures.append(message)
            return
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    width, height = die_x2 - die_x1, die_y2 - die_y1
    grid = round(0.005 * dbu)
    keepout = (die_x2 - width // 5 // grid * grid, die_y1, die_x2, die_y1 + height // 4 // grid * grid)

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    def covers(outer, inner):
        return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]

    def box_of(name):
        master, x, y, orient = layout["components"][name]
        w, h = (round(v * dbu) for v in macros[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    # die and utilization, counted as UTILIZATION says
    ratio = width / height
    aspect = number("FLOORPLAN_ASPECT_RATIO")
    check(abs(ratio - aspect) <= 0.005 * aspect, f"die {um(width):.2f} x {um(height):.2f} um, ratio {ratio:.4f}:1 "
          f"(wanted {aspect}:1 within 0.5%)")
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + round(sites[args.site][1] * dbu))
    site_width, row_height = sites[args.site]
    synthesized = {name for _, name in read_netlist(args.netlist, args.top)[0]}
    cells = added = macro_area = padding = 0.0
    for name, (master, *_) in layout["components"].items():
        info = macros.get(master)
        if info is None:
            check(False, f"component {name} has an unknown master {master}")
            continue
        area = info["size"][0] * info["size"][1]
        if info["class"] == "BLOCK":
            macro_area += area
            continue
        if unescape(name) not in synthesized:
            added += area
            continue
        cells += area
        signals = sum(1 for pin in info["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
        if signals >= 5 or library.get(master, {}).get("scan"):
            padding += 2 * int(number("CELL_PAD_SITES")) * site_width * row_height
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    inside = (max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3]))
    free = core_area - um(inside[2] - inside[0]) * um(inside[3] - inside[1])
    utilization = (cells + padding + macro_area) / free
    target = number("FLOORPLAN_UTILIZATION")
    tolerance = number("FLOORPLAN_UTILIZATION_TOLERANCE")
    check(cells > 0, f"{len(synthesized)} synthesized cells found in the layout ({cells:.0f} um2)")
    check(abs(utilization - target) <= tolerance,
          f"starting utilization {utilization:.3f}: cells {cells:.0f} + padding {padding:.0f} + macros "
          f"{macro_area:.0f} um2 over {free:.0f} um2 (wanted {target} within {tolerance}); with the "
          f"{added:.0f} um2 that the flow added, {(cells + added + padding + macro_area) / free:.3f}",
          key="check_floorplan_utilization")

    # keep-out
    inside_cells = [name for name, (master, x, *_) in layout["components"].items()
                    if x is not None and master in macros and overlaps(box_of(name), keepout)]
    check(not inside_cells, f"keep-out x >= {um(keepout[0]):.2f}, y <= {um(keepout[3]):.2f} um holds "
          f"{len(inside_cells)} cells {inside_cells[:3]}")
    for kind in ["PLACEMENT"] + SIGNAL_LAYERS:
        check(any(k == kind and covers(box, keepout) for k, box in layout["blockages"]),
              f"keep-out has a {kind.lower() if kind == 'PLACEMENT' else kind} blockage")

    # the Metal1 rails of a row and of its cells lie on the row's edges, half of them beyond it
    reach = round(number("RAIL_WIDTH") / 2 * dbu)
    row_span = round(sites[args.site][1] * dbu)
    railed = [(x1, y1) for x1, y1, x2 in layout["rows"]
              if x2 > keepout[0] and y1 - reach < keepout[3] and y1 + row_span + reach > keepout[1]]
    check(not railed, f"no row reaches the keep-out with its rails ({um(reach):.2f} um beyond its edges): "
          f"{len(railed)} rows {[(um(x), um(y)) for x, y in railed[:3]]}")

    # pins by prefix
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        port = unescape(name)
        if port.startswith("snap_"):
            edge_ok = x - die_x1 <= dbu
        elif port.startswith("beam_"):
            edge_ok = die_x2 - x <= dbu and y > keepout[3]
        elif port.startswith(NORTH_PORTS):
            edge_ok = die_y2 - y <= dbu
        else:
            edge_ok = False
        if not edge_ok:
            misplaced.append(f"{name} at ({um(x):.2f}, {um(y):.2f})")
        layers = set(pin["layers"])
        if not layers <= set(SIGNAL_LAYERS):
            misplaced.append(f"{name} on {sorted(layers)}")
    check(not misplaced, f"{len(layout['pins'])} pins on their edges by prefix and on Metal1 to Metal5 "
          f"{misplaced[:4]}")

    # macro rows
    memories = sorted((box_of(name)[1], name) for name, (master, *_) in layout["components"].items()
                      if macros.get(master, {}).get("class") == "BLOCK")
    rows = defaultdict(list)
    for y, name in memories:
        rows[y].append(name)
    # west to east; each channel's results leave from lane 0 or 3, which stands at the east end
    plan = [(WEIGHT_MASTER, "FS", r"u_lane\D*(\d+)", [2, 1, 0]),
            (SNAPSHOT_MASTER, "N", r"snapshot_memory\D*(\d+)", [0, 1]),
            (SNAPSHOT_MASTER, "FS", r"snapshot_memory\D*(\d+)", [2, 3]),
            (WEIGHT_MASTER, "N", r"u_lane\D*(\d+)", [5, 4, 3])]
    found = [sorted(rows[y], key=lambda name: box_of(name)[0]) for y in sorted(rows, reverse=True)]
    row_problems = [] if len(found) == 4 else [f"{len(found)} macro rows"]
    for index, ((master, orient, pattern, wanted), names) in enumerate(zip(plan, found), start=1):
        got = [int(re.search(pattern, unescape(name)).group(1)) for name in names
               if re.search(pattern, unescape(name))]
        masters = {layout["components"][name][0] for name in names}
        orients = {layout["components"][name][3] for name in names}
        if got != wanted or masters != {master} or orients != {orient}:
            row_problems.append(f"row {index}: {sorted(orients)} {[unescape(n) for n in names]}")
    snapshot_end = max((box_of(n)[2] for row in found[1:3] for n in row), default=0)
    row4_end = max((box_of(n)[2] for n in (found[3] if len(found) == 4 else [])), default=0)
    halo = round(number("FLOORPLAN_MACRO_HALO") * dbu)
    if row4_end + halo > keepout[0]:
        row_problems.append(f"row 4 ends {um(keepout[0] - row4_end):.1f} um west of the keep-out, within its halo")
    # where row 3 runs on over the keep-out, the south result bus passes under it
    row3_bottom = min((box_of(n)[1] for n in (found[2] if len(found) == 4 else [])), default=0)
    slot = row3_bottom - halo - keepout[3]
    if snapshot_end + halo > keepout[0] and um(slot) < number("FLOORPLAN_RESULT_SLOT"):
        row_problems.append(f"the slot under row 3 above the keep-out is {um(slot):.1f} um")
    if len(found) == 4:
        west, east = sorted((box_of(n) for n in found[1]), key=lambda box: box[0])
        clock = layout["pins"].get("clk", {}).get("at")
        if clock is None or not west[2] <= clock[0] <= east[0]:
            row_problems.append(f"clk at {clock} is not above the gap from {um(west[2])} to {um(east[0])} um")
    check(not row_problems, f"macro rows north to south and west to east as planned, R0 and MX only, "
          f"clk over the gap {row_problems}")

    # lanes face the pin edge of their own weight memory, and the ring node sits in channel N west of row 1
    margin = round(UNIT_MARGIN * dbu)
    areas = {}
    for name, (master, *_) in layout["components"].items():
        match = re.match(r"u_lane\[(\d+)\]", unescape(name))
        if master == WEIGHT_MASTER and match:
            x1, y1, x2, y2 = box_of(name)
            facing = (y2, die_y2) if layout["components"][name][3] == "FS" else (die_y1, y1)
            areas[f"lane {match.group(1)}"] = (x1 - margin, facing[0], x2 + margin, facing[1])
    if len(found) == 4:
        row1 = [box_of(name) for name in found[0]]
        areas["ring node"] = (die_x1, min(box[1] for box in row1), min(box[0] for box in row1), die_y2)
    unit_problems = [] if len(areas) == 7 else [f"{len(areas)} unit areas"]
    for unit, (x1, y1, x2, y2) in sorted(areas.items()):
        prefix = "u_ring_node." if unit == "ring node" else f"u_lane[{unit.split()[1]}]."
        places = [(x, y) for name, (master, x, y, _) in layout["components"].items()
                  if x is not None and unescape(name).startswith(prefix) and library.get(master, {}).get("register")]
        inside = sum(1 for x, y in places if x1 <= x <= x2 and y1 <= y <= y2)
        share = inside / len(places) if places else 0.0
        print(f"      {unit}: {inside} of {len(places)} registers in x {um(x1):.0f} to {um(x2):.0f}, "
              f"y {um(y1):.0f} to {um(y2):.0f} um")
        if share < UNIT_SHARE:
            unit_problems.append(f"{unit} {share:.1%}")
    check(not unit_problems, f"at least {UNIT_SHARE:.0%} of each unit's registers in its own area {unit_problems}")

    # scan chains
    drivers, loads = {}, defaultdict(list)
    pins_of = defaultdict(dict)
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            pins_of[inst][pin] = net
            master = layout["components"].get(inst, (None,))[0]
            direction = macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_net = {unescape(name): pin["net"] for name, pin in layout["pins"].items()}
    net_port = {net: port for port, net in port_net.items()}
    master_of = lambda inst: layout["components"][inst][0]


    def buffer(inst):
        pins = macros[master_of(inst)]["pins"]
        inputs = [p for p, i in pins.items() if i["direction"] == "INPUT" and i["use"] not in ("POWER", "GROUND")]
        outputs = [p for p, i in pins.items() if i["direction"] == "OUTPUT"]
        functions = library.get(master_of(inst), {}).get("functions", {})
        if len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) in (inputs[0], "!" + inputs[0]):
            return inputs[0], outputs[0], functions[outputs[0]].startswith("!")
        return None

    def source(net, through_gates=False):
        for _ in range(64):
            if net in net_port:
                return ("port", net_port[net])
            if net not in drivers:
                return ("none", net)
            inst, _ = drivers[net]
            if through_gates and library.get(master_of(inst), {}).get("clock_gate") and "CLK" in pins_of[inst]:
                net = pins_of[inst]["CLK"]
            elif buffer(inst):
                net = pins_of[inst].get(buffer(inst)[0])
            else:
                return ("cell", inst)
        return ("none", net)

    def reach(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if net_port.get(current, "").startswith("scan_out"):
                found.append(net_port[current])
            for inst, pin in loads[current]:
                cell = buffer(inst)
                if pin == "SCD":
                    found.append(inst)
                elif cell and cell[0] == pin and not cell[2]:
                    stack.append(pins_of[inst].get(cell[1]))
        return found

    def constant(inst):
        return not any(info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")
                       for info in macros[master_of(inst)]["pins"].values())

    registers = [name for name, (master, *_) in layout["components"].items()
                 if library.get(master, {}).get("register")]
    plain = [name for name in registers if not library[master_of(name)]["scan"]]
    domain = {name: source(pins_of[name].get("CLK"), through_gates=True) for name in registers}
    chain_plan = settings["SCAN_CHAINS"].split()
    clocks = []
    for clock, count in zip(chain_plan[::2], chain_plan[1::2]):
        clocks += [clock] * int(count)
    chained = defaultdict(int)
    chain_problems = [f"{len(plain)} registers without scan, such as {plain[:3]}"] if plain else []
    for index, clock in enumerate(clocks):
        flops = []
        step = reach(port_net.get(f"scan_in[{index}]"))
        while len(step) == 1 and step[0] in layout["components"] and len(flops) <= len(registers):
            flops.append(step[0])
            step = reach(pins_of[step[0]].get("Q"))
        if not flops or step != [f"scan_out[{index}]"]:
            chain_problems.append(f"chain {index} breaks after {len(flops)} flops at {step[:3]}")
            continue
        domains = {domain[flop] for flop in flops}
        if domains != {("port", clock)}:
            chain_problems.append(f"chain {index} on {sorted(domains)}, wanted {clock}")
        kind, origin = source(pins_of[flops[-1]].get("D"))
        if kind == "cell" and (constant(origin) or (origin in domain and domain[origin] != domain[flops[-1]])):
            chain_problems.append(f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
        for flop in flops:
            chained[flop] += 1
            if source(pins_of[flop].get("SCE")) != ("port", "scan_en"):
                chain_problems.append(f"{flop} takes its scan enable from elsewhere")
        print(f"      chain {index}: {len(flops)} flops on {clock}")
    missed = [flop for flop in registers if chained[flop] != 1]
    if missed:
        chain_problems.append(f"{len(missed)} registers on no chain or on two, such as {missed[:3]}")
    check(not chain_problems, f"{len(registers)} registers are scan flops on {len(clocks)} chains of one clock "
          f"domain each {chain_problems[:4]}")

    # routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    check(top_layer == "Metal5" and layout["routed_layers"] <= set(SIGNAL_LAYERS),
          f"signals routed on Metal1 to {top_layer}, wires seen on {sorted(layout['routed_layers'])}")
    supply_layers = {layer for _, layer, _ in layout["special"]}
    long_shapes = {layer for _, layer, box in layout["special"]
                   if max(box[2] - box[0], box[3] - box[1]) > 20 * dbu}
    check(not any(layer.startswith("TopMetal2") or layer == "TopVia2" for layer in supply_layers)
          and long_shapes <= SUPPLY_STRAP_LAYERS,
          f"supply straps on {sorted(long_shapes)} (Metal1 rails, Metal5 and TopMetal1 only), "
          f"nothing above TopMetal1")

    # reserved Metal5 tracks
    pitch = round(number("METAL5_TRACK_PITCH") * dbu)
    offset = round(number("METAL5_TRACK_OFFSET") * dbu)
    step = int(number("RESERVED_TRACK_STEP"))
    half = round(number("RESERVED_TRACK_WIDTH") * dbu) // 2
    tracks = [t for t in layout["tracks"] if t[0] == "Y" and t[4] == "Metal5"]
    check(len(tracks) == 1 and tracks[0][1] == offset and tracks[0][3] == pitch,
          f"Metal5 tracks horizontal from {um(offset)} um at {um(pitch)} um pitch: {tracks}")
    reserved = list(range(offset, die_y2 + 1, step * pitch))
    obstructions = {((box[1] + box[3]) // 2) for kind, box in layout["blockages"] if kind == "Metal5"
                    and box[3] - box[1] == 2 * half and box[0] <= die_x1 and box[2] >= die_x2}
    missing = [y for y in reserved if y not in obstructions]
    check(not missing, f"{len(reserved)} reserved tracks, every {step}th, each a {um(2 * half)} um obstruction "
          f"across the die; missing at {[um(y) for y in missing[:3]]}")
    near = []
    strap_tracks = set()
    for net, layer, box in layout["special"]:
        if layer != "Metal5":
            continue
        keep = 340 * dbu // 1000 if min(box[2] - box[0], box[3] - box[1]) >= 390 * dbu // 1000 else 310 * dbu // 1000
        first = (box[1] - keep - offset) // (step * pitch)
        for k in range(first, first + 3 + (box[3] - box[1]) // (step * pitch)):
            centre = offset + k * step * pitch
            if box[1] - keep < centre < box[3] + keep:
                near.append((net, um(box[1]), um(box[3]), um(centre)))
        if box[2] - box[0] > 20 * dbu:
            strap_tracks.update(range((box[1] - offset + pitch - 1) // pitch, (box[3] - offset) // pitch + 1))
    share = len(strap_tracks) / ((die_y2 - offset) // pitch + 1)
    check(not near, f"Metal5 supply shapes keep 0.31 um (0.34 um when 0.39 um wide) from reserved tracks "
          f"{near[:3]}")
    check(share <= 0.15, f"Metal5 straps cover {share:.1%} of the Metal5 tracks (at most 15%)")

    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
