#!/usr/bin/env python3
import argparse
import sys
from collections import deque

from layout import (LayoutError, component_shapes, grow, inside, pin_shapes, placed_via, read_def, read_lef,
                    read_liberty, walk_wiring)

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS"}
TRUNK_LAYERS = {"Metal4", "Metal5"}
ACCESS_LAYERS = {"Metal1", "Metal2", "Metal3"}


def trace_clocks(layout, cells, ports):
    # trunk nets drive a buffer, inverter or clock gate, or come from a clock port; leaf nets drive registers only
    net_of = {}
    for net in layout.nets.values():
        for connection in net["connections"]:
            net_of[connection] = net["name"]
    queue = deque()
    for port in ports:
        if ("PIN", port) not in net_of:
            raise LayoutError(f"no net on clock port {port}")
        queue.append((port, net_of[("PIN", port)]))

    trunks, leaves, others = {}, {}, []
    register_pins = 0
    while queue:
        clock, name = queue.popleft()
        if name in trunks or name in leaves:
            continue
        drives_tree = ("PIN", clock) in layout.nets[name]["connections"]
        for instance, pin in layout.nets[name]["connections"]:
            if instance == "PIN":
                continue
            master = layout.components[instance]["master"]
            if master not in cells:
                raise LayoutError(f"no Liberty for {master}, a load of clock net {name}")
            cell = cells[master]
            if cell.pins.get(pin, {}).get("direction") == "output":
                continue
            buffer, gate = cell.buffer_pins(), cell.clock_gate_pins()
            if buffer and pin == buffer[0]:
                output = buffer[1]
            elif gate and pin == gate[0]:
                output = gate[1]
            elif pin in cell.clock_pins():
                register_pins += 1
                continue
            else:
                others.append(f"{instance}/{pin} ({master})")
                continue
            drives_tree = True
            if (instance, output) in net_of:
                queue.append((clock, net_of[(instance, output)]))
        (trunks if drives_tree else leaves)[name] = clock
    return trunks, leaves, others, register_pins


def access_boxes(net, layout, lef, reach):
    pins = {pin["name"]: pin for pin in layout.pins}
    boxes = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            shapes = pin_shapes(pins[pin], layout, lef)
        else:
            shapes = component_shapes(layout.components[instance], lef, pin)
        boxes.extend(grow(rect, reach) for _, rect in shapes)
    return boxes


def is_access(shapes, boxes):
    return all(layer in ACCESS_LAYERS and any(inside(rect, box) for box in boxes) for layer, rect in shapes)


def check(layout, lef, cells, ports, reach_um=1.0, listed=5):
    trunks, leaves, others, register_pins = trace_clocks(layout, cells, ports)
    unrouted = [name for name in trunks if not layout.nets[name]["wiring"]]
    if unrouted:
        raise LayoutError(f"{len(unrouted)} of {len(trunks)} clock trunk nets have no wiring "
                          f"({', '.join(unrouted[:5])})")
    reach = round(reach_um * layout.dbu)

    trunk_length = 0
    wires, vias = [], []
    for name in trunks:
        net = layout.nets[name]
        boxes = access_boxes(net, layout, lef, reach)
        for statement in net["wiring"]:
            for piece in walk_wiring(statement, layout, lef, False, net["rule"]):
                if piece[0] == "wire":
                    _, layer, rect, length = piece
                    if layer in TRUNK_LAYERS:
                        trunk_length += length
                    elif not is_access([(layer, rect)], boxes):
                        wires.append((name, layer, rect, length))
                    continue
                _, via, point, orient = piece
                shapes = [(layer, rect) for layer, rect in placed_via(via, point, orient, layout, lef)
                          if lef.layers.get(layer, {}).get("type") == "ROUTING" and layer not in TRUNK_LAYERS]
                if shapes and not is_access(shapes, boxes):
                    vias.append((name, via, point))

    um = lambda value: f"{value / layout.dbu:.2f}"
    per_clock = ", ".join(f"{port} {sum(1 for c in trunks.values() if c == port)}" for port in ports)
    lines = [
        f"clock trunk nets: {len(trunks)} ({per_clock}), leaf nets {len(leaves)}, "
        f"register clock pins {register_pins}",
        f"pin access: a wire or via on Metal1 to Metal3 lying wholly within {reach_um} um "
        f"of a pin shape of the net (a pin of one of its instances, or the block pin)",
        f"trunk wire on {' and '.join(sorted(TRUNK_LAYERS))}: {um(trunk_length)} um",
        f"trunk wire elsewhere beyond pin access: {len(wires)} segments "
        f"({um(sum(w[3] for w in wires))} um), {len(vias)} vias",
    ]
    if others:
        lines.append(f"clock loads that are neither tree cells nor clock pins: {len(others)} "
                     f"({', '.join(others[:3])})")
    for name, layer, rect, length in wires[:listed]:
        lines.append(f"  {name} {layer}: ({um(rect[0])} {um(rect[1])}) ({um(rect[2])} {um(rect[3])}), "
                     + (f"{um(length)} um" if length else "patch"))
    for name, via, point in vias[:listed]:
        lines.append(f"  {name} {via} at ({um(point[0])} {um(point[1])})")
    return len(wires) + len(vias), lines


def main():
    parser = argparse.ArgumentParser(description="Counts clock trunk wiring off Metal4 and Metal5.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", default=None, help="clock port (clk and ring_clk by default)")
    parser.add_argument("--reach", type=float, default=1.0, help="pin access reach in um")
    parser.add_argument("--list", type=int, default=5, help="segments and vias to list")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_path, SECTIONS)
        lef = read_lef(args.lef, layout.dbu)
        cells = read_liberty(args.liberty)
        count, lines = check(layout, lef, cells, args.clock or ["clk", "ring_clk"], args.reach, args.list)
    except (LayoutError, ValueError) as error:
        print(f"clock trunk layers: cannot check: {error}")
        return 2
    print("\n".join(lines))
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
