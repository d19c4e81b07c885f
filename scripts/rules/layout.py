import re
from pathlib import Path


class LayoutError(Exception):
    pass


# placed position of a point of a box of size (w, h); a via uses (0, 0)
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def place_rect(rect, orient, origin, size=(0, 0)):
    if orient not in ORIENTATIONS:
        raise LayoutError(f"unknown orientation {orient}")
    x1, y1 = ORIENTATIONS[orient](rect[0], rect[1], *size)
    x2, y2 = ORIENTATIONS[orient](rect[2], rect[3], *size)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def bounding_box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def generated_via(params):
    cut_width, cut_height = params["CUTSIZE"]
    bottom, cut, top = params["LAYERS"]
    space_x, space_y = params["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = params["ENCLOSURE"]
    rows, columns = params.get("ROWCOL", (1, 1))
    cx, cy = params.get("ORIGIN", (0, 0))
    offset = params.get("OFFSET", (0, 0, 0, 0))
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2
    return [
        (bottom, (cx + offset[0] - half_width - bottom_x, cy + offset[1] - half_height - bottom_y,
                  cx + offset[0] + half_width + bottom_x, cy + offset[1] + half_height + bottom_y)),
        (cut, (cx - half_width, cy - half_height, cx + half_width, cy + half_height)),
        (top, (cx + offset[2] - half_width - top_x, cy + offset[3] - half_height - top_y,
               cx + offset[2] + half_width + top_x, cy + offset[3] + half_height + top_y)),
    ]


class Lef:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def routing_layers(self, shapes):
        return {layer for layer, _ in shapes if self.layers.get(layer, {}).get("type") == "ROUTING"}


LEF_OPENERS = {
    None: {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING",
           "NONDEFAULTRULE"},
    "MACRO": {"PIN", "OBS"},
    "PIN": {"PORT"},
    "NONDEFAULTRULE": {"LAYER", "VIA"},
}
GENERATED_VIA_KEYS = {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}


def read_lef(paths, dbu):
    lef = Lef(dbu)
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"missing LEF {path}")
        text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
        read_lef_tokens(re.findall(r'"[^"]*"|;|[^\s;]+', text), lef, path)
    return lef


def read_lef_tokens(tokens, lef, path):
    to_dbu = lambda value: round(float(value) * lef.dbu)
    stack = []
    i = 0
    while i < len(tokens):
        word = tokens[i].upper()
        kind = stack[-1]["kind"] if stack else None

        # block ends
        if word == "END":
            if not stack:
                return
            block = stack.pop()
            i += 1
            if block["name"] is not None and i < len(tokens) and tokens[i] == block["name"]:
                i += 1
            if block["kind"] == "VIA" and block["params"]:
                block["shapes"].extend(generated_via(block["params"]))
            continue

        # block starts
        if word in LEF_OPENERS.get(kind, ()):
            i += 1
            name = None
            if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                name = word
            elif word not in ("PORT", "OBS"):
                name = tokens[i]
                i += 1
            while i < len(tokens) and tokens[i].upper() in ("DEFAULT", "GENERATE"):
                i += 1
            block = {"kind": word, "name": name, "layer": None, "params": {}}
            if kind is None and word == "LAYER":
                lef.layers[name] = {"type": None, "width": None}
            elif word == "VIA":
                block["shapes"] = []
                if kind is None:
                    lef.vias[name] = {"shapes": block["shapes"]}
            elif word == "MACRO":
                lef.macros[name] = {"class": None, "size": None, "origin": (0, 0), "pins": {}, "obs": []}
            elif word == "PIN":
                block["macro"] = stack[-1]["name"]
                lef.macros[block["macro"]]["pins"][name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif word == "OBS":
                block["shapes"] = lef.macros[stack[-1]["name"]]["obs"]
            elif word == "PORT":
                block["shapes"] = lef.macros[stack[-1]["macro"]]["pins"][stack[-1]["name"]]["shapes"]
            stack.append(block)
            continue

        # statements
        try:
            end = tokens.index(";", i)
        except ValueError:
            raise LayoutError(f"{path}: cannot read the statement at '{' '.join(tokens[i:i + 6])}'")
        words = tokens[i:end]
        i = end + 1
        if not stack:
            continue
        block = stack[-1]
        key = words[0].upper()
        if kind == "LAYER" and len(stack) == 1:
            if key == "TYPE":
                lef.layers[block["name"]]["type"] = words[1].upper()
            elif key == "WIDTH" and len(words) == 2:
                lef.layers[block["name"]]["width"] = to_dbu(words[1])
        elif kind == "SITE" and key == "SIZE":
            lef.sites[block["name"]] = (to_dbu(words[1]), to_dbu(words[3]))
        elif kind == "MACRO":
            macro = lef.macros[block["name"]]
            if key == "CLASS":
                macro["class"] = " ".join(w.upper() for w in words[1:])
            elif key == "SIZE":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
        elif kind == "PIN":
            pin = lef.macros[block["macro"]]["pins"][block["name"]]
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1].upper()
        elif "shapes" in block:
            read_lef_geometry(key, words, block, lef, to_dbu, path)
    if stack:
        raise LayoutError(f"{path}: {stack[-1]['kind']} {stack[-1]['name']} is not closed")


def read_lef_geometry(key, words, block, lef, to_dbu, path):
    shapes = block["shapes"]
    values = [w for w in words[1:] if w.upper() != "MASK"]
    if key == "LAYER":
        block["layer"] = words[1]
    elif key == "RECT":
        numbers = [to_dbu(v) for v in (values[1:] if len(values) == 5 else values)]
        if len(numbers) != 4:
            raise LayoutError(f"{path}: cannot read {' '.join(words)}")
        shapes.append((block["layer"], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
    elif key == "POLYGON":
        numbers = [to_dbu(v) for v in (values[1:] if len(values) % 2 else values)]
        shapes.append((block["layer"], bounding_box(list(zip(numbers[0::2], numbers[1::2])))))
    elif key == "VIA" and block["kind"] != "VIA":
        x, y, name = to_dbu(values[-3]), to_dbu(values[-2]), values[-1]
        if name not in lef.vias:
            raise LayoutError(f"{path}: unknown via {name}")
        shapes.extend((layer, place_rect(rect, "N", (x, y))) for layer, rect in lef.vias[name]["shapes"])
    elif block["kind"] == "VIA" and key in GENERATED_VIA_KEYS:
        if key == "LAYERS":
            block["params"][key] = words[1:]
        else:
            block["params"][key] = [int(v) if key == "ROWCOL" else to_dbu(v) for v in words[1:]]
    elif key in ("PATH", "ITERATE"):
        raise LayoutError(f"{path}: cannot read {' '.join(words)}")


class Def:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.components = {}
        self.pins = []
        self.blockages = []
        self.specials = []
        self.nets = {}
        self.fills = []
        self.ndr_widths = {}
        self.sections = set()


DEF_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "NONDEFAULTRULES",
                "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "STYLES"}


def def_statements(path):
    pending = ""
    for piece in Path(path).read_text(errors="replace").split(";"):
        if pending:
            piece = pending + ";" + piece
            pending = ""
        if piece.count('"') % 2:
            pending = piece
            continue
        yield piece
    if pending.strip():
        raise LayoutError(f"{path}: unterminated string")


def read_def(path, wanted, optional=frozenset()):
    if not Path(path).is_file():
        raise LayoutError(f"missing DEF {path}")
    layout = Def()
    section = None
    for piece in def_statements(path):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        key = words[0]
        if section is None and key in DEF_SECTIONS:
            section = key
            layout.sections.add(key)
            continue
        try:
            if section is None:
                read_def_header(words, layout)
            elif section in wanted or section in optional:
                if words[0] != "-":
                    raise LayoutError("an entry must start with '-'")
                ENTRY_READERS[section](words, layout)
        except (IndexError, ValueError, KeyError) as error:
            raise LayoutError(f"{path}: cannot read '{' '.join(words[:12])} ...' ({error!r})")
        except LayoutError as error:
            raise LayoutError(f"{path}: {error} in '{' '.join(words[:12])} ...'")
    for name in wanted:
        if name not in layout.sections:
            raise LayoutError(f"{path}: no {name} section")
    if layout.dbu is None or layout.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    return layout


def read_def_header(words, layout):
    key = words[0]
    if key == "UNITS":
        layout.dbu = int(words[3])
    elif key == "DIEAREA":
        numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
        layout.die = bounding_box(list(zip(numbers[0::2], numbers[1::2])))
    elif key == "ROW":
        layout.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                            "orient": words[5], "count": int(words[7]), "step": int(words[11])})
    elif key == "TRACKS":
        layout.tracks.append({"axis": words[1], "start": int(words[2]), "count": int(words[4]),
                              "step": int(words[6]), "layers": words[words.index("LAYER") + 1:]})


def options(words, start):
    # the '+' groups of an entry, as lists of words
    groups = []
    for word in words[start:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return groups


def numbers_in(words):
    return [int(w) for w in words if w not in ("(", ")")]


def read_via(words, layout):
    shapes = []
    params = {}
    for group in options(words, 2):
        if group[0] == "RECT":
            shapes.append((group[1], tuple(numbers_in(group[2:]))))
        elif group[0] == "POLYGON":
            values = numbers_in(group[2:])
            shapes.append((group[1], bounding_box(list(zip(values[0::2], values[1::2])))))
        elif group[0] == "LAYERS":
            params["LAYERS"] = group[1:4]
        elif group[0] in GENERATED_VIA_KEYS:
            params[group[0]] = [int(v) for v in group[1:]]
        elif group[0] == "MASK":
            raise LayoutError("masked via shapes are not read")
    layout.vias[words[1]] = {"shapes": generated_via(params) if params else shapes}


def read_component(words, layout):
    place = None
    for group in options(words, 3):
        if group[0] in ("PLACED", "FIXED", "COVER"):
            place = (int(group[2]), int(group[3]), group[5])
    layout.components[words[1]] = {"master": words[2], "place": place}


def read_pin(words, layout):
    pin = {"name": words[1], "net": None, "use": "SIGNAL", "ports": []}
    port = None
    for group in options(words, 2):
        key = group[0]
        if key == "NET":
            pin["net"] = group[1]
        elif key == "USE":
            pin["use"] = group[1]
        elif key == "PORT" or (port is None and key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "vias": [], "place": None}
            pin["ports"].append(port)
        if key == "LAYER":
            values = numbers_in(group[group.index("("):])
            port["shapes"].append((group[1], tuple(values)))
        elif key == "POLYGON":
            values = numbers_in(group[group.index("("):])
            port["shapes"].append((group[1], bounding_box(list(zip(values[0::2], values[1::2])))))
        elif key == "VIA":
            values = numbers_in(group[group.index("("):])
            port["vias"].append((group[1], (values[0], values[1])))
        elif key in ("PLACED", "FIXED", "COVER"):
            port["place"] = (int(group[2]), int(group[3]), group[5])
    layout.pins.append(pin)


def pin_shapes(pin, layout, lef):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise LayoutError(f"pin {pin['name']} is not placed")
        x, y, orient = port["place"]
        for layer, rect in port["shapes"]:
            shapes.append((layer, place_rect(rect, orient, (x, y))))
        for name, (vx, vy) in port["vias"]:
            for layer, rect in via_shapes(name, layout, lef):
                shapes.append((layer, place_rect(place_rect(rect, "N", (vx, vy)), orient, (x, y))))
    return shapes


def read_blockage(words, layout):
    if words[1] == "PLACEMENT":
        return
    if words[1] != "LAYER":
        raise LayoutError(f"unknown blockage {words[1]}")
    layer = words[2]
    component = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
    for rect in rects_and_polygons(words, 3):
        layout.blockages.append((layer, rect, component))


def rects_and_polygons(words, start):
    i = start
    while i < len(words):
        if words[i] == "RECT":
            yield tuple(numbers_in(words[i + 1:i + 9]))
            i += 9
        elif words[i] == "POLYGON":
            end = i + 1
            while end < len(words) and words[end] == "(":
                end += 4
            values = numbers_in(words[i + 1:end])
            yield bounding_box(list(zip(values[0::2], values[1::2])))
            i = end
        else:
            i += 1


def read_fill(words, layout):
    if words[1] != "LAYER":
        raise LayoutError("via fill is not read")
    layout.fills.extend((words[2], rect) for rect in rects_and_polygons(words, 3))


def read_ndr(words, layout):
    widths = layout.ndr_widths.setdefault(words[1], {})
    for group in options(words, 2):
        if group[0] == "LAYER" and "WIDTH" in group:
            widths[group[1]] = int(group[group.index("WIDTH") + 1])


def split_net(words):
    connections = []
    i = 2
    while i < len(words) and words[i] == "(":
        close = words.index(")", i)
        connections.append((words[i + 1], words[i + 2]))
        i = close + 1
    return connections, i


WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRING_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def split_options(words, start):
    # net options, with each wiring statement kept whole
    wiring = []
    others = []
    i = start
    while i < len(words):
        if words[i] != "+":
            raise LayoutError(f"unexpected '{words[i]}'")
        key = words[i + 1]
        end = i + 2
        while end < len(words) and not (words[end] == "+" and words[end + 1] not in WIRING_OPTIONS):
            end += 1
        (wiring if key in WIRING_STARTS else others).append(words[i + 1:end])
        i = end
    return wiring, others


def read_net(words, layout):
    connections, i = split_net(words)
    wiring, others = split_options(words, i)
    net = {"name": words[1], "connections": connections, "wiring": wiring, "use": "SIGNAL", "rule": None}
    for group in others:
        if group[0] == "USE":
            net["use"] = group[1]
        elif group[0] == "NONDEFAULTRULE":
            net["rule"] = group[1]
    layout.nets[words[1]] = net


def read_special(words, layout):
    connections, i = split_net(words)
    wiring, others = split_options(words, i)
    net = {"name": words[1], "connections": connections, "wiring": wiring, "extra": [], "use": None}
    for group in others:
        if group[0] == "USE":
            net["use"] = group[1]
        elif group[0] in ("RECT", "POLYGON", "VIA"):
            net["extra"].append(group)
    layout.specials.append(net)


ENTRY_READERS = {
    "VIAS": read_via, "COMPONENTS": read_component, "PINS": read_pin, "BLOCKAGES": read_blockage,
    "NETS": read_net, "SPECIALNETS": read_special, "FILLS": read_fill, "NONDEFAULTRULES": read_ndr,
}


def via_shapes(name, layout, lef):
    if name in layout.vias:
        return layout.vias[name]["shapes"]
    if name in lef.vias:
        return lef.vias[name]["shapes"]
    raise LayoutError(f"unknown via {name}")


def walk_wiring(statement, layout, lef, special, rule=None):
    try:
        return wiring_pieces(statement, layout, lef, special, rule)
    except (IndexError, ValueError, LayoutError) as error:
        raise LayoutError(f"cannot read the wiring '{' '.join(statement[:10])} ...' ({error})")


def wiring_pieces(statement, layout, lef, special, rule):
    # ("wire", layer, rect, length) for each segment and ("via", name, point, orientation) for each via
    pieces = []
    i = 1
    if statement[0] == "SHIELD":
        i += 1
    while i < len(statement):
        layer = statement[i]
        i += 1
        if special:
            width = int(statement[i])
            i += 1
        else:
            width = layout.ndr_widths.get(rule, {}).get(layer) or lef.layers.get(layer, {}).get("width")
        if width is None:
            raise LayoutError(f"no width for {layer}")
        previous = None
        while i < len(statement) and statement[i] != "NEW":
            word = statement[i]
            if word == "+" or word in ("TAPERRULE", "STYLE", "MASK"):
                i += 3 if word == "+" else 2
            elif word == "TAPER":
                i += 1
            elif word in ("(", "VIRTUAL"):
                start = i + (word == "VIRTUAL")
                close = statement.index(")", start)
                values = statement[start + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if previous is not None and word == "(" and (previous[:2] != (x, y) or extension):
                    pieces.append(wire_piece(layer, width, previous, (x, y, extension)))
                previous = (x, y, extension)
                i = close + 1
            elif word == "RECT":
                close = statement.index(")", i)
                dx1, dy1, dx2, dy2 = (int(v) for v in statement[i + 2:close])
                pieces.append(("wire", layer, (previous[0] + dx1, previous[1] + dy1,
                                               previous[0] + dx2, previous[1] + dy2), 0))
                i = close + 1
            elif word == "DO":
                columns, rows = int(statement[i + 1]), int(statement[i + 3])
                step_x, step_y = int(statement[i + 5]), int(statement[i + 6])
                _, name, (x0, y0), orient = pieces.pop()
                pieces.extend(("via", name, (x0 + c * step_x, y0 + r * step_y), orient)
                              for c in range(columns) for r in range(rows))
                i += 7
            else:
                orient = statement[i + 1] if i + 1 < len(statement) and statement[i + 1] in ORIENTATIONS else None
                if previous is None:
                    raise LayoutError(f"via {word} has no point")
                layers = lef.routing_layers(via_shapes(word, layout, lef))
                if layer not in layers:
                    raise LayoutError(f"via {word} does not reach {layer}")
                pieces.append(("via", word, (previous[0], previous[1]), orient or "N"))
                if len(layers) == 2:
                    layer = (layers - {layer}).pop()
                    if not special:
                        width = layout.ndr_widths.get(rule, {}).get(layer) or lef.layers[layer]["width"]
                i += 2 if orient else 1
        i += 1
    return pieces


def wire_piece(layer, width, start, end):
    (x1, y1, e1), (x2, y2, e2) = start, end
    low, high = width // 2, width - width // 2
    if y1 == y2:
        left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
        return ("wire", layer, (left, y1 - low, right, y1 + high), abs(x2 - x1))
    if x1 == x2:
        bottom, top = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
        return ("wire", layer, (x1 - low, bottom, x1 + high, top), abs(y2 - y1))
    raise LayoutError(f"diagonal wire on {layer} from ({x1} {y1}) to ({x2} {y2})")


def placed_via(name, point, orient, layout, lef):
    return [(layer, place_rect(rect, orient, point)) for layer, rect in via_shapes(name, layout, lef)]


def component_shapes(component, lef, pin=None):
    macro = lef.macros.get(component["master"])
    if macro is None:
        raise LayoutError(f"no LEF for {component['master']}")
    if component["place"] is None:
        raise LayoutError(f"{component['master']} instance is not placed")
    x, y, orient = component["place"]
    shapes = macro["pins"][pin]["shapes"] if pin is not None else macro["obs"] + [
        shape for entry in macro["pins"].values() for shape in entry["shapes"]]
    ox, oy = macro["origin"]
    return [(layer, place_rect((r[0] + ox, r[1] + oy, r[2] + ox, r[3] + oy), orient, (x, y), macro["size"]))
            for layer, r in shapes]


def read_config(path, names):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in settings]
    if missing:
        raise LayoutError(f"{path}: no {', '.join(missing)}")
    return {name: settings[name] for name in names}


class LibertyGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"missing Liberty {path}")
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
        root = parse_liberty(tokens, path)
        for library in root.children:
            for group in library.children:
                if group.kind == "cell":
                    cells[group.args[0]] = LibertyCell(group)
    if not cells:
        raise LayoutError("no Liberty cells read")
    return cells


def parse_liberty(tokens, path):
    root = LibertyGroup("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif token == ";":
            i += 1
        elif tokens[i + 1] == ":":
            parts = []
            j = i + 2
            while tokens[j] not in (";", "}") and not (parts and tokens[j + 1] in (":", "(")):
                parts.append(tokens[j].strip('"'))
                j += 1
            stack[-1].attrs[token] = " ".join(parts)
            i = j
        elif tokens[i + 1] == "(":
            close = tokens.index(")", i)
            args = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = LibertyGroup(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                i = close + 2
            else:
                i = close + 1
        else:
            raise LayoutError(f"{path}: cannot read Liberty at '{' '.join(tokens[i:i + 5])}'")
    if len(stack) != 1:
        raise LayoutError(f"{path}: unbalanced braces")
    return root


class LibertyCell:
    def __init__(self, group):
        self.name = group.args[0]
        self.attrs = group.attrs
        self.pins = {child.args[0]: child.attrs for child in group.children if child.kind in ("pin", "bus")}
        kinds = {child.kind for child in group.children}
        self.scan = "test_cell" in kinds
        self.clock_gate = "clock_gating_integrated_cell" in self.attrs
        self.filler = self.attrs.get("is_filler_cell") == "true"

    def signal_pins(self):
        return [name for name, attrs in self.pins.items() if attrs.get("direction") in ("input", "output", "inout")]

    def clock_pins(self):
        return [name for name, attrs in self.pins.items() if attrs.get("clock") == "true"]

    def clock_gate_pins(self):
        clock = [n for n, a in self.pins.items() if a.get("clock_gate_clock_pin") == "true"]
        output = [n for n, a in self.pins.items() if a.get("clock_gate_out_pin") == "true"]
        return (clock[0], output[0]) if len(clock) == 1 and len(output) == 1 else None

    def buffer_pins(self):
        # (input, output) of a buffer or inverter, else None
        inputs = [n for n, a in self.pins.items() if a.get("direction") == "input"]
        outputs = [n for n, a in self.pins.items() if a.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]].get("function", "").replace(" ", "")
        name = inputs[0]
        if function in (name, f"!{name}", f"{name}'", f"!({name})", f"({name})'"):
            return inputs[0], outputs[0]
        return None
