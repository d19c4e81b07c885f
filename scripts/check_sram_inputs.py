#!/usr/bin/env python3
"""Check that no register behind an SRAM input pin has an asynchronous reset or set.

An asynchronously asserted reset could move an SRAM input inside the macro's hold
window and corrupt the stored words, so every register whose output reaches
A_MEN, A_WEN, A_REN, A_ADDR, A_DIN or A_BM through combinational cells must have
RESET_B and SET_B tied high.
"""

import argparse
import os
import re
import sys
from collections import deque

SRAM_PREFIX = "RM_IHPSG13_"
SRAM_INPUTS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
ASYNCHRONOUS_PINS = ("RESET_B", "SET_B")
HIGH = "1'b1"
LOW = "1'b0"


def default_libraries():
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(root, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
        os.path.join(root, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"),
        os.path.join(root, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
    ]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);")
    stack = []
    for match in header.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            kind, name = stack[-1]
            if kind == "cell":
                cells[name] = Cell(name)
            elif kind in ("ff", "latch", "statetable") and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]].sequential = True
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif len(stack) >= 2 and stack[-2][0] == "cell" and stack[-1][0] in ("pin", "bus"):
            cell = cells[stack[-2][1]]
            pin = stack[-1][1]
            value = match.group(4).strip().strip('"')
            if match.group(3) == "direction":
                cell.directions[pin] = value
            elif match.group(3) == "function":
                cell.functions[pin] = value


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, digits = token.partition("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
    digits = digits[1:].replace("_", "")
    if any(character in "xXzZ" for character in digits):
        raise SystemExit(f"check_sram_inputs.py: unknown constant {token}")
    value = int(digits, base)
    size = int(width) if width else 32
    return [HIGH if (value >> bit) & 1 else LOW for bit in reversed(range(size))]


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_expression(tokens, position, netlist):
    """Bits of one connection expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, netlist)
            bits += part
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    return netlist.bits(name), position


def read_netlist(path, top):
    tokens = list(tokenize(strip_comments(open(path).read())))
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "module":
            end = tokens.index("endmodule", position)
            modules.append(tokens[position + 1:end])
            position = end + 1
        else:
            position += 1
    chosen = [module for module in modules if module[0] == top]
    if not chosen:
        raise SystemExit(f"check_sram_inputs.py: no module {top} in {path}")
    body = chosen[0]
    netlist = Netlist()
    statements = []
    current = []
    for token in body[1:]:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    for statement in statements:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            index = 1
            declared = None
            if statement[index] == "[":
                declared = (int(statement[index + 1]), int(statement[index + 3]))
                index += 5
            for name in statement[index:-1]:
                if name == ",":
                    continue
                if declared:
                    netlist.ranges[name] = declared
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(statement[1:equals], 0, netlist)
            right, _ = parse_expression(statement[equals + 1:-1], 0, netlist)
            for target, source in zip(reversed(left), reversed(right)):
                netlist.assigns.append((target, source))
        elif keyword in ("(", ")", ";"):
            continue
        elif len(statement) > 2 and statement[2] == "(":
            master, name = statement[0], statement[1]
            connections = {}
            index = 3
            while index < len(statement) and statement[index] != ")":
                if statement[index] == "." and statement[index + 2] == "(":
                    pin = statement[index + 1]
                    if statement[index + 3] == ")":
                        index += 4
                        continue
                    bits, after = parse_expression(statement, index + 3, netlist)
                    connections[pin] = bits
                    index = after + 1
                else:
                    index += 1
            netlist.instances.append((master, name, connections))
    return netlist


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{index}]", bit) for index, bit in zip(reversed(range(len(bits))), bits)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized or placed netlist (flat Verilog)")
    parser.add_argument("--top", default="berea_bf")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's slow corner)")
    parser.add_argument("--verbose", action="store_true", help="list every register checked")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty or default_libraries():
        read_liberty(path, cells)
    netlist = read_netlist(arguments.netlist, arguments.top)

    # drivers of every net
    drivers = {}
    for target, source in netlist.assigns:
        drivers[target] = ("assign", None, [source])
    sequential = {}
    srams = []
    unknown = set()
    for master, name, connections in netlist.instances:
        cell = cells.get(master)
        if cell is None:
            if connections:
                unknown.add(master)
            continue
        if master.startswith(SRAM_PREFIX):
            srams.append((name, connections))
        inputs = [bit for pin, bits in connections.items() if cell.directions.get(pin) == "input" for bit in bits]
        for pin, bits in connections.items():
            if cell.directions.get(pin) != "output":
                continue
            for bit in bits:
                drivers[bit] = (master, name, inputs, pin)
        if cell.sequential:
            sequential[name] = (master, connections)
    if unknown:
        raise SystemExit(f"check_sram_inputs.py: no Liberty for {', '.join(sorted(unknown))}")
    if not srams:
        raise SystemExit(f"check_sram_inputs.py: no {SRAM_PREFIX}* macro in {arguments.netlist}")

    # constants through tie cells, buffers and inverters
    def constant(bit, seen=()):
        if bit in (HIGH, LOW):
            return bit
        driver = drivers.get(bit)
        if driver is None or bit in seen:
            return None
        if driver[0] == "assign":
            return constant(driver[2][0], seen + (bit,))
        master, _, inputs, pin = driver
        function = cells[master].functions.get(pin, "")
        if function in ("1", "0"):
            return HIGH if function == "1" else LOW
        if len(inputs) == 1 and function in ("A", "!A"):
            value = constant(inputs[0], seen + (bit,))
            if value is None or function == "A":
                return value
            return LOW if value == HIGH else HIGH
        return None

    # walk back from the SRAM inputs to the first registers
    registers = {}
    ports = set()
    start = []
    for name, connections in srams:
        for pin in SRAM_INPUTS:
            for pin_name, bit in pin_bits(pin, connections.get(pin, [])):
                start.append((bit, f"{name}/{pin_name}"))
    visited = set()
    queue = deque(start)
    while queue:
        bit, sink = queue.popleft()
        if bit in (HIGH, LOW) or bit in visited:
            continue
        visited.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            base = bit.split("[")[0]
            if netlist.ports.get(base) == "input":
                ports.add(base)
                continue
            raise SystemExit(f"check_sram_inputs.py: net {bit} behind {sink} has no driver")
        if driver[0] == "assign":
            queue.append((driver[2][0], sink))
            continue
        master, name, inputs, _ = driver
        if name in sequential or master.startswith(SRAM_PREFIX):
            registers.setdefault(name, sink)
            continue
        for source in inputs:
            queue.append((source, sink))

    # reset and set pins of those registers
    failures = []
    checked = 0
    for name, sink in sorted(registers.items()):
        if name not in sequential:
            continue
        master, connections = sequential[name]
        checked += 1
        for pin in ASYNCHRONOUS_PINS:
            if pin not in cells[master].directions:
                continue
            bits = connections.get(pin)
            if not bits or constant(bits[0]) != HIGH:
                net = bits[0] if bits else "unconnected"
                failures.append(f"{name} ({master}) {pin} on {net}, drives {sink}")
        if arguments.verbose:
            print(f"checked {name} ({master}), drives {sink}")

    print(f"{len(srams)} SRAM macros, {checked} registers checked behind their inputs")
    if ports:
        print("input ports reached through logic: " + ", ".join(sorted(ports)))
    if failures:
        print(f"FAIL: {len(failures)} registers with an asynchronous reset or set drive SRAM inputs")
        for line in failures:
            print("  " + line)
        return 1
    print("PASS: every such register has its reset and set pins tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
