#!/usr/bin/env python3
"""Checks the spare cells of a Berea-BF layout pin by pin and against the specification's tables."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REGIONS = [f"lane{lane}" for lane in range(6)] + ["memory", "output", "ring_node"]
MASTERS = {
    "reg": "sg13g2_sdfrbpq_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "a21oi": "sg13g2_a21oi_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_4",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
COMBINATIONAL = ["nand2", "nor2", "inv", "a21oi", "xor2", "mux2", "buf"]
OUTPUTS = {"nand2": "Y", "nor2": "Y", "inv": "Y", "a21oi": "Y", "xor2": "X", "mux2": "X", "buf": "X"}
TIES = {
    "tielo": ("L_LO", [("reg", "D"), ("nor2", "A"), ("nor2", "B"), ("inv", "A"), ("a21oi", "A1"),
                       ("a21oi", "A2"), ("a21oi", "B1"), ("buf", "A")]),
    "tiehi": ("L_HI", [("reg", "RESET_B"), ("nand2", "A"), ("nand2", "B"), ("xor2", "A"), ("xor2", "B"),
                       ("mux2", "A0"), ("mux2", "A1"), ("mux2", "S")]),
}
REGISTER_PINS = {"CLK", "SCE", "SCD", "Q"}
SPARE_NAME = re.compile(r"spare_(lane[0-5]|memory|output|ring_node)_(0|[1-9][0-9]*)_(" + "|".join(MASTERS) + ")")
WEIGHT_MACRO = "u_lane[{}].u_weight_memory.g_word32.u_macro"

CLOCK_PORTS = ("clk", "ring_clk")
SCAN_ENABLE = "scan_en"
SCAN_IN = re.compile(r"scan_in\[(\d+)\]")
# repair sizes a register by its load, and puts inverter pairs on long scan nets, so a spare register
# may be any drive of the scan flop with reset, and paths may pass inverters in even numbers
REGISTER_DRIVES = re.compile(r"sg13g2_sdfrbpq_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv)_\d+")
CHAIN_CELL = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)")
ANY_PATH_CELL = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)")

TABLE_TITLE = "Spare cells by region"
COLUMNS = {
    "Region": "region",
    "Registers served": None,
    "Clusters": "clusters",
    "Spare registers on clk": "clk",
    "Spare registers on ring_clk": "ring_clk",
    "Combinational spares": "combinational",
    "Tie cells": "ties",
    "Spare cells": "cells",
}

USED_TITLE = "Spare cells in use"
USED_COLUMNS = {"Instance": "instance", "Region": "region", "Cluster": "cluster", "Release": "release",
                "Function": "function"}
RELEASE = re.compile(r"\d+\.\d+")

COUNTS = ["clusters", "clk", "ring_clk", "combinational", "ties", "cells"]
COUNT_NAMES = {"clusters": "clusters", "clk": "registers on clk", "ring_clk": "registers on ring_clk",
               "combinational": "combinational spares", "ties": "tie cells", "cells": "spare cells"}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the flow settings {path}: {error.strerror}")
    for line in lines:
        if match := pattern.match(line):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sites, macros = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        text = re.sub(r"PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS", "", text, flags=re.S)
        site = macro = pin = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            try:
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    if words[0] == "SIZE" and site:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and len(words) > 1 and words[1] == site:
                        site = None
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] in ("DIRECTION", "USE") and pin:
                    macro["pins"][pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = pin = None
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    return sites, macros


class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pins_of = defaultdict(dict)


def connections(tokens, start, where):
    found = []
    i = start
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", ";"):
            return found, True
        if token != "(":
            raise InputError(f"{where}: cannot read '{' '.join(tokens)}'")
        try:
            end = tokens.index(")", i)
        except ValueError:
            raise InputError(f"{where}: unclosed connection in '{' '.join(tokens)}'")
        item = tokens[i + 1:end]
        if len(item) < 2 or item[0] == "*":
            raise InputError(f"{where}: cannot read the connection '( {' '.join(item)} )'")
        found.append((None, unescape(item[1])) if item[0] == "PIN" else (unescape(item[0]), item[1]))
        i = end + 1
    return found, False


def component(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{where}: cannot read component '{' '.join(tokens)}'")
    name, master = unescape(tokens[1]), tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for i, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[i - 1] == "+":
            try:
                if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                    raise ValueError
                status, x, y, orient = token, int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]
            except (IndexError, ValueError):
                raise InputError(f"{where}: cannot read the placement of {name}")
    return name, {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def read_def(path):
    layout = Layout()
    declared = {}
    section = None
    statement = []
    net = None
    in_connections = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # design header, rows and section starts
            if section is None:
                if stripped[0] not in "URCPNE":
                    continue
                words = stripped.split()
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.dbu = int(words[3])
                elif words[0] == "ROW":
                    try:
                        x, y = int(words[3]), int(words[4])
                        columns, rows, step_x, step_y = 1, 1, 0, 0
                        if len(words) > 7 and words[6] == "DO":
                            columns, rows = int(words[7]), int(words[9])
                        if len(words) > 11 and words[10] == "STEP":
                            step_x, step_y = int(words[11]), int(words[12])
                    except (IndexError, ValueError):
                        raise InputError(f"{where}: cannot read '{stripped}'")
                    layout.rows.append({"site": words[2], "x": x, "y": y, "columns": columns, "rows": rows,
                                        "step": (step_x, step_y)})
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                    counted = 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if stripped == f"END {section}":
                if counted != declared[section]:
                    raise InputError(f"{where}: {section} declares {declared[section]} items, {counted} read")
                section = None
                continue

            # connections of each net; its routing is skipped
            if section == "NETS":
                if stripped[0] != "-" and not in_connections:
                    continue
                tokens = stripped.split()
                if tokens[0] == "-":
                    if len(tokens) < 2:
                        raise InputError(f"{where}: cannot read '{stripped}'")
                    net = unescape(tokens[1])
                    if net in layout.nets:
                        raise InputError(f"{where}: net {net} appears twice")
                    layout.nets[net] = []
                    counted += 1
                    in_connections = True
                    tokens = tokens[2:]
                if in_connections:
                    found, done = connections(tokens, 0, where)
                    layout.nets[net].extend(found)
                    in_connections = not done
                continue

            # components and ports, one statement to each semicolon
            statement.extend(stripped.split())
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, item = component(statement, where)
                if name in layout.components:
                    raise InputError(f"{where}: component {name} appears twice")
                layout.components[name] = item
            else:
                if statement[0] != "-" or len(statement) < 3:
                    raise InputError(f"{where}: cannot read pin '{' '.join(statement[:8])}'")
                port = {"direction": None, "net": None}
                for i, token in enumerate(statement[:-1]):
                    if token in ("DIRECTION", "NET") and statement[i - 1] == "+":
                        port[token.lower()] = unescape(statement[i + 1])
                layout.ports[unescape(statement[1])] = port
            counted += 1
            statement = []
    if section is not None or not ended:
        raise InputError(f"{path}: the DEF ends before END DESIGN")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
    if layout.dbu is None or not layout.rows:
        raise InputError(f"{path}: no UNITS or no ROW")
    for name, members in layout.nets.items():
        for inst, pin in members:
            if inst is None:
                if pin not in layout.ports:
                    raise InputError(f"{path}: net {name} names the unknown port {pin}")
                continue
            if inst not in layout.components:
                raise InputError(f"{path}: net {name} names the unknown component {inst}")
            layout.pins_of[inst][pin] = name
    return layout


class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.drivers = {}

    def master(self, inst):
        name = self.layout.components[inst]["master"]
        if name not in self.macros:
            raise InputError(f"no LEF macro {name} (cell {inst})")
        return self.macros[name]

    def direction(self, inst, pin):
        if inst is None:
            direction = self.layout.ports[pin]["direction"]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        pins = self.master(inst)["pins"]
        if pin not in pins:
            raise InputError(f"cell {inst} ({self.layout.components[inst]['master']}) has no pin {pin}")
        return pins[pin]["direction"]

    def driver_list(self, net):
        if net not in self.drivers:
            self.drivers[net] = [member for member in self.layout.nets[net]
                                 if self.direction(*member) == "OUTPUT"]
        return self.drivers[net]

    def others(self, net, member):
        return [other for other in self.layout.nets[net] if other != member]

    def inputs(self, inst):
        return [pin for pin, info in self.master(inst)["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    def trace_back(self, net, allowed, through_gates=False):
        # ends on ("port", name), ("cell", (inst, pin)) or ("open", reason), with the cells passed
        cells = []
        for _ in range(256):
            if net is None:
                return "open", "an unconnected pin", cells
            drivers = self.driver_list(net)
            if len(drivers) != 1:
                return "open", f"net {net} with {len(drivers)} drivers", cells
            inst, pin = drivers[0]
            if inst is None:
                return "port", pin, cells
            master = self.layout.components[inst]["master"]
            inputs = self.inputs(inst)
            if allowed.fullmatch(master) and len(inputs) == 1:
                cells.append(inst)
                net = self.layout.pins_of[inst].get(inputs[0])
            elif through_gates and pin == "GCLK" and "CLK" in inputs:
                cells.append(inst)
                net = self.layout.pins_of[inst].get("CLK")
            else:
                return "cell", (inst, pin), cells
        return "open", "a loop", cells

    def inversions(self, cells):
        return sum(1 for cell in cells if INVERTER.fullmatch(self.layout.components[cell]["master"]))

    def domain(self, inst):
        kind, source, _ = self.trace_back(self.layout.pins_of[inst].get("CLK"), ANY_PATH_CELL, through_gates=True)
        return source if kind == "port" else None

    def next_in_chain(self, name, shared=False):
        # a register in use shares its Q with its logic, so only one of its loads needs to lead to the chain
        pins_of, components = self.layout.pins_of, self.layout.components
        ends = []
        stack = [(pins_of[name].get("Q"), (name, "Q"), 0)]
        seen = set()
        while stack:
            net, member, inverted = stack.pop()
            if net is None:
                if not shared or member == (name, "Q"):
                    return None, 0, "is open, so the register is on no chain"
                continue
            if net in seen:
                return None, 0, "runs through a loop of buffers"
            seen.add(net)
            loads = self.others(net, member)
            if not shared and len(loads) != 1:
                shown = ", ".join(f"{inst}/{pin}" if inst else f"port {pin}" for inst, pin in loads[:4])
                return None, 0, f"reaches {len(loads)} pins on net {net} ({shown})"
            for inst, pin in loads:
                if inst is None:
                    if not shared:
                        return None, 0, f"ends a chain at port {pin}"
                    continue
                master = components[inst]["master"]
                inputs = self.inputs(inst)
                outputs = [p for p, info in self.master(inst)["pins"].items()
                           if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL"]
                if CHAIN_CELL.fullmatch(master) and inputs == [pin] and len(outputs) == 1:
                    step = 1 if INVERTER.fullmatch(master) else 0
                    stack.append((pins_of[inst].get(outputs[0]), (inst, outputs[0]), inverted + step))
                elif pin == "SCD" and inst != name and self.is_scan_flop(inst):
                    ends.append((inst, inverted))
                elif not shared:
                    return None, 0, f"reaches {inst}/{pin} ({master}), not the SCD of another scan flop"
        if len(ends) != 1:
            shown = ", ".join(inst for inst, _ in ends[:4])
            return None, 0, f"leads to the SCD of {len(ends)} scan flops{f' ({shown})' if ends else ''}, wanted one"
        return ends[0][0], ends[0][1], None

    def is_scan_flop(self, inst):
        pins = self.master(inst)["pins"]
        return all(pin in pins for pin in ("CLK", "SCD", "SCE", "Q"))


def read_spec(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the specification {path}: {error.strerror}")


def list_table(lines, path, title_text):
    title = re.compile(r"(\s*)\.\. list-table::\s*" + re.escape(title_text) + r"\s*$")
    starts = [(i, title.match(line)) for i, line in enumerate(lines) if title.match(line)]
    if len(starts) != 1:
        raise InputError(f"{path}: {len(starts)} list-tables titled '{title_text}', wanted one")
    first, match = starts[0]
    indent = len(match.group(1))

    # rows and cells of the list-table
    rows = []
    cell_indent = None
    for number in range(first + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        depth = len(line) - len(line.lstrip())
        if depth <= indent:
            break
        text = line.strip()
        if text.startswith(":") and not rows:
            continue
        if text.startswith("* - ") or text == "* -":
            rows.append([text[3:].strip()])
            cell_indent = depth + 2
        elif rows and depth == cell_indent and (text.startswith("- ") or text == "-"):
            rows[-1].append(text[1:].strip())
        elif rows and depth > cell_indent:
            rows[-1][-1] = f"{rows[-1][-1]} {text}".strip()
        else:
            raise InputError(f"{path}:{number + 1}: cannot read the table line '{text}'")
    if not rows:
        raise InputError(f"{path}: the table '{title_text}' has no header")

    header = [re.sub(r"\s+", " ", cell.replace("``", "")).strip() for cell in rows[0]]
    return header, rows[1:]


def check_header(path, title, header, columns):
    unknown = [cell for cell in header if cell not in columns]
    missing = [cell for cell in columns if cell not in header]
    if unknown or missing:
        raise InputError(f"{path}: table '{title}' columns {header}: unknown {unknown}, missing {missing}")


def read_table(lines, path):
    header, rows = list_table(lines, path, TABLE_TITLE)
    check_header(path, TABLE_TITLE, header, COLUMNS)
    if not rows:
        raise InputError(f"{path}: the table '{TABLE_TITLE}' has no rows")
    table = {}
    for cells in rows:
        if len(cells) != len(header):
            raise InputError(f"{path}: table row {cells} has {len(cells)} cells, the header {len(header)}")
        row = dict(zip(header, cells))
        region = row["Region"]
        if region not in REGIONS + ["total"] or region in table:
            raise InputError(f"{path}: table row of unknown or repeated region '{region}'")
        table[region] = {}
        for column, key in COLUMNS.items():
            if key in (None, "region"):
                continue
            value = row[column]
            if not re.fullmatch(r"\d{1,3}(,\d{3})+|\d+", value):
                raise InputError(f"{path}: table cell '{value}' of {region}, {column} is not a number")
            table[region][key] = int(value.replace(",", ""))
    missing = [region for region in REGIONS + ["total"] if region not in table]
    if missing:
        raise InputError(f"{path}: table '{TABLE_TITLE}' has no row for {missing}")
    return table


# a table whose one row names the instance "none", with every other cell empty, lists no spare in use
def read_used(lines, path):
    header, rows = list_table(lines, path, USED_TITLE)
    check_header(path, USED_TITLE, header, USED_COLUMNS)
    used = {}
    if len(rows) == 1 and rows[0][0] == "none":
        if len(rows[0]) != len(header) or any(rows[0][1:]):
            raise InputError(f"{path}: the row 'none' of the table '{USED_TITLE}' must have {len(header)} cells, "
                             f"all but the first empty")
        return used
    for cells in rows:
        if len(cells) != len(header):
            raise InputError(f"{path}: table row {cells} has {len(cells)} cells, the header {len(header)}")
        row = {USED_COLUMNS[column]: cell.replace("``", "").strip() for column, cell in zip(header, cells)}
        name = row["instance"]
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(3) in TIES:
            raise InputError(f"{path}: '{name}' in the table '{USED_TITLE}' is not the name of a spare register "
                             f"or combinational spare")
        if name in used:
            raise InputError(f"{path}: {name} appears twice in the table '{USED_TITLE}'")
        if (row["region"], row["cluster"]) != (match.group(1), match.group(2)):
            raise InputError(f"{path}: {name} is listed in region {row['region']}, cluster {row['cluster']}, "
                             f"its name gives {match.group(1)}, {match.group(2)}")
        if not RELEASE.fullmatch(row["release"]):
            raise InputError(f"{path}: release '{row['release']}' of {name} is not a release number")
        if not row["function"]:
            raise InputError(f"{path}: {name} has no function in the table '{USED_TITLE}'")
        used[name] = {"region": match.group(1), "cluster": int(match.group(2)), "kind": match.group(3),
                      "release": row["release"], "function": row["function"]}
    return used


def table_problems(table, used):
    problems = []
    in_use = {region: defaultdict(int) for region in REGIONS}
    for name, spare in used.items():
        in_use[spare["region"]]["reg" if spare["kind"] == "reg" else "combinational"] += 1
        if spare["cluster"] >= table[spare["region"]]["clusters"]:
            problems.append(f"specification tables: {name} is in use, but {spare['region']} has "
                            f"{table[spare['region']]['clusters']} clusters")
    for region in REGIONS:
        row = table[region]
        expected = {"clk + ring_clk": (row["clk"] + row["ring_clk"], row["clusters"] - in_use[region]["reg"]),
                    "combinational": (row["combinational"], 7 * row["clusters"] - in_use[region]["combinational"]),
                    "ties": (row["ties"], 2 * row["clusters"]),
                    "cells": (row["cells"], row["clk"] + row["ring_clk"] + row["combinational"])}
        for name, (value, wanted) in expected.items():
            if value != wanted:
                problems.append(f"specification table, {region}: {name} is {value}, its other columns and the "
                                f"spares in use give {wanted}")
    for key in COUNTS:
        total = sum(table[region][key] for region in REGIONS)
        if table["total"][key] != total:
            problems.append(f"specification table, total {COUNT_NAMES[key]} is {table['total'][key]}, "
                            f"the regions add up to {total}")
    return problems


def region_boxes(layout, sites, macros, halo):
    core = None
    for row in layout.rows:
        if row["site"] not in sites:
            raise InputError(f"no LEF site {row['site']} for the rows")
        width, height = (round(value * layout.dbu) for value in sites[row["site"]])
        box = (row["x"], row["y"], row["x"] + (row["columns"] - 1) * row["step"][0] + width,
               row["y"] + (row["rows"] - 1) * row["step"][1] + height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))
    lanes, snapshots = {}, []
    for name, item in layout.components.items():
        macro = macros.get(item["master"])
        if macro is None or macro["class"] != "BLOCK":
            continue
        if item["x"] is None:
            raise InputError(f"macro {name} is not placed")
        lane = next((k for k in range(6) if name == WEIGHT_MACRO.format(k)), None)
        if lane is not None:
            lanes[lane] = (cell_box(layout, item, macros), item["orient"])
        elif not name.startswith("u_lane["):
            snapshots.append(cell_box(layout, item, macros))
    if sorted(lanes) != list(range(6)):
        raise InputError(f"weight macros found for lanes {sorted(lanes)}, wanted 0 to 5")
    if not snapshots:
        raise InputError("no snapshot macros")

    # lanes face the pin edge of their own weight macro; the ring node takes the pocket west of row 1
    regions = {}
    ring_east, ring_south = core[2], None
    for lane in sorted(lanes, key=lambda k: lanes[k][0][0], reverse=True):
        box, orient = lanes[lane]
        if orient == "FS":
            regions[f"lane{lane}"] = (box[0], box[3] + halo, box[2], core[3])
            ring_east = min(ring_east, box[0] - halo)
            ring_south = box[1]
        else:
            regions[f"lane{lane}"] = (box[0], core[1], box[2], box[1] - halo)
    if ring_south is None:
        raise InputError("no weight macro with its pins north, so no ring node region")
    regions["ring_node"] = (core[0], ring_south, ring_east, core[3])

    snapshot_east = max(box[2] + halo for box in snapshots)
    south = min(box[1] for box in snapshots)
    north = max(box[3] for box in snapshots)
    regions["output"] = (snapshot_east, south, core[2], north)
    middle = (south + north) // 2
    lower = [box[3] + halo for box in snapshots if box[3] < middle]
    upper = [box[1] - halo for box in snapshots if box[3] >= middle]
    if not lower or not upper:
        raise InputError("the snapshot macros do not form two rows")
    regions["memory"] = (core[0], max(lower), snapshot_east, min(upper))
    return core, regions


def cell_box(layout, item, macros):
    width, height = (round(value * layout.dbu) for value in macros[item["master"]]["size"])
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def check_masters(macros):
    covered = {kind: set() for kind in MASTERS}
    for tie, (output, loads) in TIES.items():
        covered[tie].add(output)
        for kind, pin in loads:
            covered[kind].add(pin)
    for kind, pin in OUTPUTS.items():
        covered[kind].add(pin)
    covered["reg"] |= REGISTER_PINS
    for kind, master in MASTERS.items():
        if master not in macros:
            raise InputError(f"no LEF macro {master}")
        signal = {pin for pin, info in macros[master]["pins"].items() if info["use"] == "SIGNAL"}
        if signal != covered[kind]:
            raise InputError(f"{master} has the signal pins {sorted(signal)}, the check knows {sorted(covered[kind])}")


def source_text(layout, kind, source):
    if kind == "open":
        return source
    if kind == "port":
        return f"port {source}"
    return f"{source[0]}/{source[1]} ({layout.components[source[0]]['master']})"


def check(layout, netlist, macros, regions, chain_clocks, used, failures):
    um = lambda value: f"{value / layout.dbu:.2f}"
    spares = {}
    clusters = defaultdict(dict)
    for name, item in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            failures.append(f"{name} ({item['master']}) is named spare_ outside the naming convention")
            continue
        region, cluster, kind = match.group(1), int(match.group(2)), match.group(3)
        if item["master"] != MASTERS[kind] and not (kind == "reg" and REGISTER_DRIVES.fullmatch(item["master"])):
            failures.append(f"{name} is {item['master']}, a {kind} spare must be {MASTERS[kind]}")
            continue
        spares[name] = {"region": region, "cluster": cluster, "kind": kind, "domain": None, "clock_path": "",
                        "moved": [], "used": False}
        clusters[(region, cluster)][kind] = name
    if not spares:
        failures.append("no spare cells in the layout")

    # cluster membership and numbering
    for region in REGIONS:
        numbers = sorted(cluster for r, cluster in clusters if r == region)
        if numbers != list(range(len(numbers))):
            failures.append(f"{region}: clusters numbered {numbers}, wanted 0 to {len(numbers) - 1}")
    for (region, cluster), members in sorted(clusters.items()):
        missing = [kind for kind in MASTERS if kind not in members]
        if missing:
            failures.append(f"spare_{region}_{cluster}: no {', '.join(missing)}")

    # placement inside the region
    for name, spare in spares.items():
        item = layout.components[name]
        if item["status"] not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {item['status']}")
            continue
        box = cell_box(layout, item, macros)
        region = regions[spare["region"]]
        if not inside(box, region):
            failures.append(f"{name} at ({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])}) um lies outside "
                            f"the {spare['region']} region ({um(region[0])}, {um(region[1])}) to "
                            f"({um(region[2])}, {um(region[3])}) um")

    def describe(net):
        if net is None:
            return "no net"
        drivers = netlist.driver_list(net)
        source = ", ".join(f"{inst}/{pin}" if inst else f"port {pin}" for inst, pin in drivers) or "nothing"
        return f"net {net} driven by {source}"

    # spares in use against the layout
    for name in sorted(used):
        if name not in layout.components:
            failures.append(f"{name} of the table '{USED_TITLE}' is not in the layout")

    # inputs that have left their tie cell
    for (region, cluster), members in sorted(clusters.items()):
        for tie, (output, loads) in TIES.items():
            if tie not in members:
                continue
            net = layout.pins_of[members[tie]].get(output)
            for kind, pin in loads:
                if kind in members:
                    held = layout.pins_of[members[kind]].get(pin)
                    if net is None or held != net:
                        spares[members[kind]]["moved"].append((pin, held))

    # a register is in use once its D has left the tie, whatever its reset does
    for name, spare in sorted(spares.items()):
        moved = [pin for pin, _ in spare["moved"]]
        spare["used"] = "D" in moved if spare["kind"] == "reg" else bool(moved)
        if name in used and not spare["used"]:
            still = "its D is" if spare["kind"] == "reg" else "every input is"
            failures.append(f"{name} is in the table '{USED_TITLE}', but {still} still on its tie cell")
        elif spare["used"] and name not in used:
            shown = ", ".join(f"{pin} on {describe(held)}" for pin, held in spare["moved"])
            failures.append(f"{name} has left its ties but is not in the table '{USED_TITLE}': {shown}")
    in_use = {name for name, spare in spares.items() if spare["used"] or name in used}

    # tie cells and the inputs that they hold
    for (region, cluster), members in sorted(clusters.items()):
        kept = {(inst, pin) for inst in members.values() if inst in in_use for pin in netlist.inputs(inst)}
        for tie, (output, loads) in TIES.items():
            if tie not in members:
                continue
            tie_name = members[tie]
            net = layout.pins_of[tie_name].get(output)
            wanted = {(members[kind], pin) for kind, pin in loads if kind in members and members[kind] not in in_use}
            if net is None:
                if wanted:
                    failures.append(f"{tie_name}/{output} is unconnected")
            else:
                extra = [f"{inst}/{pin}" if inst else f"port {pin}"
                         for inst, pin in netlist.others(net, (tie_name, output))
                         if (inst, pin) not in wanted and (inst, pin) not in kept]
                if extra:
                    failures.append(f"{tie_name} also drives {', '.join(sorted(extra))}")
            for inst, pin in sorted(wanted):
                held = layout.pins_of[inst].get(pin)
                if net is None or held != net:
                    failures.append(f"{inst}/{pin} is on {describe(held)}, not on {tie_name}")

    # outputs of free spares stay open, those of spares in use drive a load
    for name, spare in spares.items():
        if spare["kind"] not in OUTPUTS:
            continue
        pin = OUTPUTS[spare["kind"]]
        net = layout.pins_of[name].get(pin)
        loads = netlist.others(net, (name, pin)) if net is not None else []
        if spare["used"] and name in used:
            if not loads:
                failures.append(f"{name}/{pin} drives nothing, though the spare is in use")
        elif name not in in_use and loads:
            shown = ", ".join(f"{inst}/{p}" if inst else f"port {p}" for inst, p in loads[:4])
            failures.append(f"{name}/{pin} is not open, net {net} also reaches {shown}")

    # inputs of spares in use; the scan pins of a register follow below
    for name in sorted(in_use):
        spare = spares[name]
        if not (spare["used"] and name in used):
            continue
        for pin in netlist.inputs(name):
            if spare["kind"] == "reg" and pin in REGISTER_PINS:
                continue
            net = layout.pins_of[name].get(pin)
            if net is None or len(netlist.driver_list(net)) != 1:
                failures.append(f"{name}/{pin} is on {describe(net)}, wanted one driver")

    # registers: clock, scan enable, scan data in and out
    for name, spare in sorted(spares.items()):
        if spare["kind"] != "reg":
            continue
        pins = layout.pins_of[name]
        kind, source, cells = netlist.trace_back(pins.get("CLK"), CLOCK_CELL)
        if kind == "port" and source in CLOCK_PORTS and netlist.inversions(cells) % 2 == 0:
            spare["domain"] = source
            spare["clock_path"] = f"{len(cells)} buffers and inverters"
        elif kind == "port" and source in CLOCK_PORTS:
            spare["domain"] = source
            spare["clock_path"] = "inverted"
            failures.append(f"{name}/CLK takes {source} through {netlist.inversions(cells)} inverters, "
                            f"so it is clocked on the falling edge")
        else:
            spare["domain"] = netlist.domain(name)
            spare["clock_path"] = "through other cells"
            failures.append(f"{name}/CLK reaches {source_text(layout, kind, source)}, not clk or ring_clk "
                            f"through clock buffers and inverters only")
        domain = spare["domain"]

        kind, source, cells = netlist.trace_back(pins.get("SCE"), BUFFER)
        if (kind, source) != ("port", SCAN_ENABLE):
            failures.append(f"{name}/SCE reaches {source_text(layout, kind, source)}, "
                            f"not {SCAN_ENABLE} through buffers and inverters only")
        elif netlist.inversions(cells) % 2:
            failures.append(f"{name}/SCE takes {SCAN_ENABLE} through {netlist.inversions(cells)} inverters")

        kind, source, cells = netlist.trace_back(pins.get("SCD"), CHAIN_CELL)
        if netlist.inversions(cells) % 2:
            failures.append(f"{name}/SCD passes {netlist.inversions(cells)} inverters, so the chain inverts there")
        if kind == "port" and SCAN_IN.fullmatch(source):
            index = int(SCAN_IN.fullmatch(source).group(1))
            chain_clock = chain_clocks[index] if index < len(chain_clocks) else None
            if chain_clock != domain:
                failures.append(f"{name}/SCD comes from {source}, a chain on {chain_clock}, "
                                f"the register is on {domain}")
        elif kind == "cell" and source[1] == "Q" and source[0] != name and netlist.is_scan_flop(source[0]):
            other = netlist.domain(source[0])
            if other != domain:
                failures.append(f"{name}/SCD comes from {source[0]}/Q on {other}, the register is on {domain}")
        else:
            failures.append(f"{name}/SCD comes from {source_text(layout, kind, source)}, not the Q of another "
                            f"scan flop or a scan_in port through buffers and delay cells")

        following, inverted, problem = netlist.next_in_chain(name, shared=name in in_use)
        if following is not None:
            if netlist.domain(following) != domain:
                problem = f"reaches {following}/SCD on {netlist.domain(following)}, the register is on {domain}"
            elif inverted % 2:
                problem = f"reaches {following}/SCD through {inverted} inverters"
        if problem:
            failures.append(f"{name}/Q {problem}")

    return spares, clusters


def counts_by_region(spares, clusters):
    counts = {region: defaultdict(int) for region in REGIONS}
    for region, cluster in clusters:
        counts[region]["clusters"] += 1
    for spare in spares.values():
        row = counts[spare["region"]]
        if spare["used"]:
            row["used"] += 1
            continue
        row[spare["kind"]] += 1
        if spare["kind"] == "reg":
            row[spare["domain"] if spare["domain"] in CLOCK_PORTS else "unknown"] += 1
            row["cells"] += 1
        elif spare["kind"] in COMBINATIONAL:
            row["combinational"] += 1
            row["cells"] += 1
        else:
            row["ties"] += 1
    counts["total"] = defaultdict(int)
    for region in REGIONS:
        for key, value in counts[region].items():
            counts["total"][key] += value
    return counts


# free spares of each kind, and the spares in use, that the two tables give
def expected_by_kind(table, used):
    wanted = {region: {kind: table[region]["clusters"] for kind in MASTERS} for region in REGIONS + ["total"]}
    for region in wanted:
        wanted[region]["used"] = 0
    for spare in used.values():
        for region in (spare["region"], "total"):
            wanted[region][spare["kind"]] -= 1
            wanted[region]["used"] += 1
    return wanted


def report_table(counts, table, by_kind):
    columns = [("clusters", "clusters"), ("clk", "reg clk"), ("ring_clk", "reg ring_clk")] + \
        [(kind, kind) for kind in COMBINATIONAL] + [("combinational", "comb"), ("tielo", "tielo"),
                                                    ("tiehi", "tiehi"), ("ties", "ties"), ("cells", "spare cells"),
                                                    ("used", "in use")]
    lines = ["  ".join([f"{'region':<10}"] + [f"{title:>{max(len(title), 7)}}" for _, title in columns])]
    for region in REGIONS + ["total"]:
        fields = [f"{region:<10}"]
        for key, title in columns:
            found = counts[region][key]
            if table is None or by_kind is None:
                wanted = None
            elif key in table[region]:
                wanted = table[region][key]
            else:
                wanted = by_kind[region][key]
            text = str(found) if wanted is None or wanted == found else f"{found} ({wanted})"
            fields.append(f"{text:>{max(len(title), 7)}}")
        lines.append("  ".join(fields))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings with FLOORPLAN_MACRO_HALO and SCAN_CHAINS")
    parser.add_argument("--spec", required=True,
                        help="the specification with the tables of spare cells by region and in use")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--list", dest="list_file", help="file for the list of every spare cell")
    parser.add_argument("--source", help="the DEF's own path where --def is a copy, for the report")
    args = parser.parse_args()

    failures = []
    lines = [f"spare cells of {args.source or args.def_file}"]
    counts = None
    table = by_kind = None
    try:
        settings = read_settings(args.config)
        for key in ("FLOORPLAN_MACRO_HALO", "SCAN_CHAINS"):
            if not settings.get(key):
                raise InputError(f"{args.config} sets no {key}")
        plan = settings["SCAN_CHAINS"].split()
        try:
            chain_clocks = [clock for clock, count in zip(plan[::2], plan[1::2]) for _ in range(int(count))]
            halo_um = float(settings["FLOORPLAN_MACRO_HALO"])
        except ValueError:
            raise InputError(f"{args.config}: cannot read SCAN_CHAINS or FLOORPLAN_MACRO_HALO")
        spec = read_spec(args.spec)
        table = read_table(spec, args.spec)
        used = read_used(spec, args.spec)
        failures += table_problems(table, used)
        by_kind = expected_by_kind(table, used)
        sites, macros = read_lef(args.lef)
        check_masters(macros)
        layout = read_def(args.def_file)
        netlist = Netlist(layout, macros)
        _, regions = region_boxes(layout, sites, macros, round(halo_um * layout.dbu))
        spares, clusters = check(layout, netlist, macros, regions, chain_clocks, used, failures)
        counts = counts_by_region(spares, clusters)
    except InputError as error:
        failures.append(f"cannot check: {error}")
        counts = None

    # free spares against the specification
    if counts is not None and by_kind is not None:
        for region in REGIONS + ["total"]:
            found = counts[region]
            wanted = table[region]
            differ = [f"{COUNT_NAMES[key]} {found[key]} against {wanted[key]}" for key in COUNTS
                      if found[key] != wanted[key]]
            differ += [f"free {kind} {found[kind]} against {by_kind[region][kind]}" for kind in MASTERS
                       if found[kind] != by_kind[region][kind]]
            if found["unknown"]:
                differ.append(f"{found['unknown']} registers on no clock port")
            if differ:
                failures.append(f"{region}: {', '.join(differ)}")

    if counts is not None:
        lines += report_table(counts, table, by_kind)
        lines.append("figures in parentheses are the specification's where they differ")
        if args.list_file:
            listing = [f"{'cell':<28} {'master':<18} {'region':<10} {'cluster':>7}  {'x um':>9} {'y um':>9}  "
                       f"{'use':<6}  clock"]
            for name in sorted(spares, key=lambda n: (REGIONS.index(spares[n]["region"]), spares[n]["cluster"], n)):
                spare, item = spares[name], layout.components[name]
                place = (f"{item['x'] / layout.dbu:9.2f} {item['y'] / layout.dbu:9.2f}" if item["x"] is not None
                         else f"{'unplaced':>19}")
                clock = f"{spare['domain']} ({spare['clock_path']})" if spare["kind"] == "reg" else ""
                use = "tie" if spare["kind"] in TIES else "in use" if spare["used"] else "free"
                listing.append(f"{name:<28} {item['master']:<18} {spare['region']:<10} {spare['cluster']:>7}  "
                               f"{place}  {use:<6}  {clock}".rstrip())
            Path(args.list_file).parent.mkdir(parents=True, exist_ok=True)
            Path(args.list_file).write_text("\n".join(listing) + "\n")
    lines += [f"FAIL  {failure}" for failure in failures]
    if failures:
        lines.append(f"spare check: FAIL, {len(failures)} items failed")
    else:
        total = counts["total"]
        lines.append(f"spare check: PASS, {total['cells']} free spare cells, {total['used']} in use and "
                     f"{total['ties']} tie cells in {total['clusters']} clusters")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    shown = lines if len(failures) <= 60 else lines[:len(lines) - len(failures) - 1] + \
        [f"FAIL  {failure}" for failure in failures[:60]] + [f"... {len(failures) - 60} more in {args.out}", lines[-1]]
    print("\n".join(shown))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
