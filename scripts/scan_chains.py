#!/usr/bin/env python3
"""List the scan chains of a netlist, each from its scan_in port through the SCD pins
of the scan flops to a scan_out port."""

import argparse
import os
import re
import sys
from collections import defaultdict

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"


def default_libraries():
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(root, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(root, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
        os.path.join(root, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
    ]


def fail(message):
    raise SystemExit(f"scan_chains.py: {message}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.signal_types = {}
        self.clock_pins = set()
        self.state_variables = []
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        inputs = self.inputs()
        outputs = self.outputs()
        return len(inputs) == 1 and len(outputs) == 1 and self.functions.get(outputs[0]) == inputs[0]

    def is_inverter(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})")

    def scan_pin(self, signal_type):
        for pin, kind in self.signal_types.items():
            if kind == signal_type:
                return pin
        return None

    def true_output(self):
        """The output that carries the flop's state without inversion."""
        if not self.state_variables:
            return None
        for pin in self.outputs():
            if self.functions.get(pin, "").strip() == self.state_variables[0]:
                return pin
        return None


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);")
    stack = []
    for match in pattern.finditer(text):
        if match.group(1):
            kind = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cells[name] = Cell(name)
            elif kind in ("ff", "latch") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]].state_variables = [part.strip() for part in name.split(",")]
            continue
        if match.group(0) == "}":
            if stack:
                stack.pop()
            continue
        attribute = match.group(3)
        value = match.group(4).strip().strip('"')
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
            continue

        # pins of the cell itself, or of its test_cell for the scan roles
        if stack[-1][0] != "pin":
            continue
        pin = stack[-1][1]
        in_test_cell = len(stack) == 4 and stack[2][0] == "test_cell"
        if len(stack) == 3:
            if attribute == "direction":
                cell.directions[pin] = value
            elif attribute == "function":
                cell.functions[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clock_pins.add(pin)
        if (len(stack) == 3 or in_test_cell) and attribute == "signal_type":
            cell.signal_types[pin] = value


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(text):
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield ("escaped", token[1:])
        else:
            yield ("plain", re.sub(r"\s+", "", token))


def constant_bits(token):
    width, _, digits = token.partition("'")
    digits = digits.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
    digits = digits[1:].replace("_", "")
    size = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return [("constant", "x")] * size
    value = int(digits, base)
    return [("constant", str((value >> bit) & 1)) for bit in reversed(range(size))]


class Netlist:
    """One flat module: ports, vector ranges, assigns and instances by bit."""

    def __init__(self):
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [("bit", name, index) for index in range(high, low + step, step)]
        return [("net", name)]


def parse_expression(tokens, position, netlist):
    """Bits of one expression, most significant first, and the position after it."""
    kind, token = tokens[position]
    if kind == "plain" and token == "{":
        bits = []
        position += 1
        while tokens[position] != ("plain", "}"):
            if tokens[position] == ("plain", ","):
                position += 1
                continue
            part, position = parse_expression(tokens, position, netlist)
            bits += part
        return bits, position + 1
    if kind == "plain" and "'" in token:
        return constant_bits(token), position + 1
    if kind == "plain" and token.isdigit():
        return constant_bits(f"32'd{token}"), position + 1
    position += 1
    if tokens[position] == ("plain", "["):
        high = int(tokens[position + 1][1])
        if tokens[position + 2] == ("plain", ":"):
            low = int(tokens[position + 3][1])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [("bit", token, index) for index in range(high, low + step, step)], position
    return netlist.bits(token), position


def read_netlist(path):
    tokens = list(tokenize(strip_comments(open(path).read())))
    modules = [index for index, token in enumerate(tokens) if token == ("plain", "module")]
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    netlist = Netlist()
    position = modules[0] + 2
    while tokens[position] != ("plain", ";"):
        position += 1
    position += 1

    while tokens[position] != ("plain", "endmodule"):
        kind, word = tokens[position]

        # declarations
        if kind == "plain" and word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            position += 1
            vector = None
            while tokens[position][1] in ("wire", "reg", "signed"):
                position += 1
            if tokens[position] == ("plain", "["):
                vector = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position] != ("plain", ";"):
                if tokens[position] != ("plain", ","):
                    name = tokens[position][1]
                    if vector is not None:
                        netlist.ranges[name] = vector
                    if word in ("input", "output", "inout"):
                        netlist.directions[name] = word
                position += 1
            position += 1
            continue

        # assigns join two nets bit by bit
        if kind == "plain" and word == "assign":
            left, position = parse_expression(tokens, position + 1, netlist)
            if tokens[position] != ("plain", "="):
                fail(f"{path}: cannot read an assign near token {position}")
            right, position = parse_expression(tokens, position + 1, netlist)
            if len(right) > len(left):
                right = right[len(right) - len(left):]
            right = [("constant", "0")] * (len(left) - len(right)) + right
            netlist.assigns += list(zip(left, right))
            position += 1
            continue

        # instances
        cell = word
        position += 1
        if tokens[position] == ("plain", "#"):
            depth = 0
            position += 1
            while True:
                if tokens[position] == ("plain", "("):
                    depth += 1
                elif tokens[position] == ("plain", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = tokens[position][1]
        position += 2
        pins = {}
        while tokens[position] != ("plain", ")"):
            if tokens[position] == ("plain", ","):
                position += 1
                continue
            if tokens[position] != ("plain", "."):
                fail(f"{path}: instance {name} has a connection by order, which is not read")
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position] == ("plain", ")"):
                bits = []
            else:
                bits, position = parse_expression(tokens, position, netlist)
            pins[pin] = bits
            position += 1
        netlist.instances[name] = (cell, pins)
        position += 2
    return netlist


def bit_name(bit):
    if bit[0] == "bit":
        return f"{bit[1]}[{bit[2]}]"
    if bit[0] == "constant":
        return f"1'b{bit[1]}"
    return bit[1]


class Connectivity:
    """Electrical nets after assigns, with the cell pins and ports on each."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.ports = defaultdict(list)
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                direction = cell.directions.get(pin) if cell else None
                if direction == "output":
                    self.drivers[net].append((instance, pin))
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        for port, direction in netlist.directions.items():
            for bit in netlist.bits(port):
                self.ports[self.find(bit)].append((bit_name(bit), direction))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # a constant stays the name of the net, so ties can be seen
        if first[0] == "constant":
            first, second = second, first
        self.parent[first] = second

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return self.find(bits[0])

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def source(self, net, through_gates):
        """The port, constant or cell pin that drives a net, looking back through buffers."""
        for depth in range(256):
            if net[0] == "constant":
                return ("constant", bit_name(net))
            inputs = [name for name, direction in self.ports.get(net, []) if direction == "input"]
            if inputs:
                return ("port", inputs[0])
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven", bit_name(net)) if not drivers else ("contention", bit_name(net))
            instance, pin = drivers[0]
            cell = self.cell(instance)
            if cell.is_buffer() or (through_gates and cell.is_inverter()):
                net = self.pin_net(instance, cell.inputs()[0])
            elif through_gates and cell.clock_gate and cell.clock_pins:
                net = self.pin_net(instance, sorted(cell.clock_pins)[0])
            else:
                return ("cell", f"{instance}/{pin} ({cell.name})")
            if net is None:
                return ("undriven", f"{instance}")
        fail(f"buffers loop back on {bit_name(net)}")

    def enable_source(self, net):
        """The driver of a scan enable net through buffers and inverters, with the count of inverters.

        Timing repair may rebuffer the scan enable tree with inverter pairs, so an even count of
        inverters from the port is the same signal."""
        inversions = 0
        for depth in range(256):
            if net is None:
                return ("undriven", "", inversions)
            if net[0] == "constant":
                return ("constant", bit_name(net), inversions)
            inputs = [name for name, direction in self.ports.get(net, []) if direction == "input"]
            if inputs:
                return ("port", inputs[0], inversions)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "contention", bit_name(net), inversions)
            instance, pin = drivers[0]
            cell = self.cell(instance)
            if not (cell.is_buffer() or cell.is_inverter()):
                return ("cell", f"{instance}/{pin} ({cell.name})", inversions)
            inversions += cell.is_inverter()
            net = self.pin_net(instance, cell.inputs()[0])
        fail(f"buffers loop back on {bit_name(net)}")

    def reached(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters.

        Each is returned with the count of inverters on the way.
        """
        scan_inputs = []
        out_ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            out_ports += [(name, inversions) for name, direction in self.ports.get(net, []) if direction == "output"]
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if cell.is_buffer() or cell.is_inverter():
                    output = self.pin_net(instance, cell.outputs()[0])
                    if output is not None:
                        pending.append((output, inversions + cell.is_inverter()))
                elif cell.scan_pin("test_scan_in") == pin:
                    scan_inputs.append((instance, inversions))
        return scan_inputs, out_ports


def port_index(name, prefix):
    match = re.fullmatch(rf"{prefix}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def trace(connectivity):
    netlist = connectivity.netlist
    scan_flops = sorted(
        instance for instance, (cell_name, _) in netlist.instances.items()
        if cell_name in connectivity.cells and connectivity.cells[cell_name].scan_pin("test_scan_in")
    )
    if SCAN_IN not in netlist.directions:
        fail(f"the netlist has no {SCAN_IN} port")
    chains = []
    errors = []
    on_chain = {}

    for bit in sorted(netlist.bits(SCAN_IN), key=lambda bit: bit[-1]):
        start = bit_name(bit)
        flops = []
        end = None
        net = connectivity.find(bit)
        while True:
            scan_inputs, out_ports = connectivity.reached(net)
            where = flops[-1] if flops else start
            out_ports = [(port, count) for port, count in out_ports if port_index(port, SCAN_OUT) is not None]
            # timing repair may rebuffer a link with inverter pairs, which leave the data as it is
            for name, inversions in scan_inputs + out_ports:
                if inversions % 2:
                    errors.append(f"{start}: the link from {where} to {name} passes {inversions} inverters")
            scan_inputs = [name for name, _ in scan_inputs]
            scan_outputs = [name for name, _ in out_ports]
            if len(scan_inputs) > 1:
                errors.append(f"{start}: the link after {where} forks to {len(scan_inputs)} scan inputs, "
                              f"such as {scan_inputs[:3]}")
                break
            if scan_inputs and scan_outputs:
                errors.append(f"{start}: the link after {where} reaches both {scan_inputs[0]} and {scan_outputs[0]}")
                break
            if scan_outputs:
                if len(scan_outputs) > 1:
                    errors.append(f"{start}: the chain ends on several ports, {scan_outputs}")
                end = scan_outputs[0]
                break
            if not scan_inputs:
                errors.append(f"{start}: the chain breaks after {where}, which reaches no scan input "
                              f"and no {SCAN_OUT} port")
                break
            flop = scan_inputs[0]
            if flop in on_chain:
                errors.append(f"{start}: {flop} is reached again, after being on the chain from {on_chain[flop]}")
                break
            on_chain[flop] = start
            flops.append(flop)
            cell = connectivity.cell(flop)
            output = cell.true_output()
            if output is None:
                errors.append(f"{start}: {flop} ({cell.name}) has no true state output")
                break
            net = connectivity.pin_net(flop, output)
            if net is None:
                errors.append(f"{start}: the output of {flop} is not connected")
                break
        if end is not None and port_index(end, SCAN_OUT) != port_index(start, SCAN_IN):
            errors.append(f"{start}: the chain ends on {end}")
        chains.append({"scan_in": start, "scan_out": end, "flops": flops})

    # scan enables and clocks of the chained flops
    for chain in chains:
        clocks = defaultdict(int)
        for flop in chain["flops"]:
            cell = connectivity.cell(flop)
            enable_net = connectivity.pin_net(flop, cell.scan_pin("test_scan_enable"))
            enable = connectivity.enable_source(enable_net) if enable_net else ("undriven", flop, 0)
            if enable[:2] != ("port", SCAN_ENABLE) or enable[2] % 2:
                errors.append(f"{chain['scan_in']}: the scan enable of {flop} comes from "
                              f"{enable[0]} {enable[1]} through {enable[2]} inverters, not {SCAN_ENABLE}")
            clock_pins = sorted(cell.clock_pins) or ["CLK"]
            clock_net = connectivity.pin_net(flop, clock_pins[0])
            clock = connectivity.source(clock_net, through_gates=True) if clock_net else ("undriven", flop)
            clocks[clock[1] if clock[0] == "port" else f"{clock[0]} {clock[1]}"] += 1
        chain["clock"] = ", ".join(sorted(clocks)) if clocks else "-"
        if len(clocks) > 1:
            errors.append(f"{chain['scan_in']}: flops on more than one clock, {dict(clocks)}")
        elif clocks and chain["clock"] not in netlist.directions:
            errors.append(f"{chain['scan_in']}: the clock is not a port but {chain['clock']}")

    unchained = [flop for flop in scan_flops if flop not in on_chain]
    if unchained:
        errors.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, such as {unchained[:3]}")
    return chains, scan_flops, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file for cell pins and functions (repeatable)")
    parser.add_argument("--list", help="write the chains with their ordered flops here")
    parser.add_argument("--lengths", help="write the chain lengths here, one hexadecimal word a chain")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty or default_libraries():
        read_liberty(path, cells)
    netlist = read_netlist(args.netlist)
    missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    chains, scan_flops, errors = trace(Connectivity(netlist, cells))

    print(f"{'chain':<7}{'in':<14}{'out':<14}{'clock':<12}{'flops':>6}")
    for index, chain in enumerate(chains):
        end = chain["scan_out"] or "-"
        print(f"{index:<7}{chain['scan_in']:<14}{end:<14}{chain['clock']:<12}{len(chain['flops']):>6}")
    chained = sum(len(chain["flops"]) for chain in chains)
    print(f"{chained} of {len(scan_flops)} scan flops on {len(chains)} chains")

    if args.list:
        with open(args.list, "w") as listing:
            for index, chain in enumerate(chains):
                end = chain["scan_out"] or "-"
                listing.write(f"chain {index} {chain['scan_in']} {end} {chain['clock']} {len(chain['flops'])}\n")
                for flop in chain["flops"]:
                    listing.write(f"  {flop}\n")
    if args.lengths and not errors:
        with open(args.lengths, "w") as lengths:
            for chain in chains:
                lengths.write(f"{len(chain['flops']):x}\n")

    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
