#!/usr/bin/env python3
"""Check that no register cleared by an asynchronous reset branch feeds logic that is not cleared with it."""

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_sram_inputs import (  # noqa: E402
    Netlist, default_libraries, parse_expression, pin_bits, strip_comments, tokenize)

CORE_CLOCK = "clk"
CORE_RESET = "u_core_reset"
RING_RESET = "u_ring_reset"
SYNCHRONIZERS = ("u_ring_node.u_core_to_ring", "u_ring_node.u_ring_to_core")
FUNCTIONAL_MODE = ("scan_en", "test_mode")
HIGH = "1'b1"
LOW = "1'b0"
RULES = {
    "A": "core reset, asynchronous branch into logic not cleared with it",
    "B": "ring reset, asynchronous branch into the core clock domain",
}


class CheckError(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token is None or not (token[0].isalpha() or token[0] == "_"):
            raise CheckError(f"cannot read the function {text!r}")
        else:
            node = ("name", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise CheckError(f"cannot read the function {text!r}")
    return tree


def function_names(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(function_names(part) for part in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """Truth table of a Liberty function over the pins that it names."""

    def __init__(self, text):
        tree = parse_function(text)
        self.names = sorted(function_names(tree))
        self.table = []
        for row in range(1 << len(self.names)):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(self.names)}
            self.table.append(evaluate(tree, values))

    def rows(self, known):
        fixed = 0
        free = []
        for bit, name in enumerate(self.names):
            if name in known:
                fixed |= known[name] << bit
            else:
                free.append(bit)
        for pattern in range(1 << len(free)):
            row = fixed
            for position, bit in enumerate(free):
                row |= ((pattern >> position) & 1) << bit
            yield row

    def value(self, known):
        results = {self.table[row] for row in self.rows(known)}
        return results.pop() if len(results) == 1 else None

    def depends(self, known, name):
        if name not in self.names or name in known:
            return False
        bit = 1 << self.names.index(name)
        return any(self.table[row] != self.table[row | bit] for row in self.rows(known) if not row & bit)


# liberty cells

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_flags = set()
        self.gate_roles = {}
        self.groups = {}
        self.attributes = {}
        self.kind = None
        self.clock_pins = set()
        self.data_pins = set()
        self.asynchronous_pins = set()
        self.enable_pins = set()
        self.next_state = None

    def direction(self, pin):
        return self.directions.get(pin.split("[")[0])

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def names_in(text):
    return function_names(parse_function(text)) if text else set()


def classify(cell):
    outputs = cell.outputs()
    if "memory" in cell.groups:
        cell.kind = "macro"
        cell.clock_pins = set(cell.clock_flags)
        cell.data_pins = set(cell.inputs()) - cell.clock_pins
    elif "clock_gating_integrated_cell" in cell.attributes:
        cell.kind = "clock gate"
        cell.clock_pins = {pin for pin, role in cell.gate_roles.items() if role == "clock_gate_clock_pin"}
        cell.enable_pins = {pin for pin, role in cell.gate_roles.items() if role == "clock_gate_enable_pin"}
        if len(cell.clock_pins) != 1 or not cell.enable_pins:
            return
    elif "ff" in cell.groups or "latch" in cell.groups:
        register = "ff" in cell.groups
        group = cell.groups["ff" if register else "latch"]
        cell.kind = "register" if register else "latch"
        cell.clock_pins = names_in(group.get("clocked_on" if register else "enable"))
        data = group.get("next_state" if register else "data_in")
        cell.data_pins = names_in(data)
        cell.next_state = Function(data) if data else None
        cell.asynchronous_pins = names_in(group.get("clear")) | names_in(group.get("preset"))
    elif "statetable" in cell.groups:
        return
    elif outputs and all(pin in cell.functions for pin in outputs):
        cell.functions = {pin: Function(cell.functions[pin]) for pin in outputs}
        if any(set(function.names) - set(cell.inputs()) for function in cell.functions.values()):
            cell.functions = {}
            return
        cell.kind = "logic"
    elif not outputs:
        cell.kind = "passive"


# the kit's macro views leave the semicolon off some attributes, so a value also ends at the line end
LIBERTY_ITEM = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]*)\s*;?")


def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = LibraryCell(name)
            elif len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]].groups.setdefault(kind, {})
            continue
        if match.group(0) == "}":
            if stack:
                stack.pop()
            continue
        attribute, value = match.group(3), match.group(4).strip().strip('"')
        if len(stack) >= 1 and stack[-1][0] == "cell":
            cells[stack[-1][1]].attributes[attribute] = value
        elif len(stack) >= 2 and stack[-2][0] == "cell":
            cell = cells[stack[-2][1]]
            kind, name = stack[-1]
            if kind in ("pin", "bus"):
                for pin in (part.strip() for part in name.split(",")):
                    if attribute == "direction":
                        cell.directions[pin] = value
                    elif attribute == "function":
                        cell.functions[pin] = value
                    elif attribute == "clock" and value == "true":
                        cell.clock_flags.add(pin)
                    elif attribute.startswith("clock_gate_") and value == "true":
                        cell.gate_roles[pin] = attribute
            elif kind in ("ff", "latch"):
                cell.groups[kind][attribute] = value


# netlist

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = list(tokenize(strip_comments(text)))
    body = None
    position = 0
    while position < len(tokens):
        if tokens[position] == "module":
            end = tokens.index("endmodule", position)
            if tokens[position + 1] == top:
                body = tokens[position + 2:end]
            position = end + 1
        else:
            position += 1
    if body is None:
        raise CheckError(f"no module {top} in {path}")

    netlist = Netlist()
    statements = []
    current = []
    for token in body:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    if current:
        raise CheckError(f"unfinished statement in {top}: {' '.join(current[:8])}")

    for number, statement in enumerate(statements):
        keyword = statement[0]
        if keyword in DECLARATIONS:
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
            if len(left) != len(right):
                raise CheckError(f"assign of {len(right)} bits to {len(left)}: {' '.join(statement)}")
            netlist.assigns += list(zip(left, right))
        elif keyword == "(" and number == 0:
            continue
        elif len(statement) > 3 and statement[2] == "(":
            master, name = statement[0], statement[1]
            connections = {}
            index = 3
            while statement[index] != ")":
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    raise CheckError(f"instance {name}: only named connections can be read")
                pin = statement[index + 1]
                if statement[index + 3] == ")":
                    index += 4
                    continue
                bits, after = parse_expression(statement, index + 3, netlist)
                if statement[after] != ")":
                    raise CheckError(f"instance {name}: cannot read the connection of {pin}")
                connections[pin] = bits
                index = after + 1
            netlist.instances.append((master, name, connections))
        else:
            raise CheckError(f"cannot read the statement: {' '.join(statement[:8])}")
    return netlist


class Instance:
    def __init__(self, name, master, cell, connections):
        self.name = name
        self.master = master
        self.cell = cell
        self.pins = {}
        for pin, bits in connections.items():
            for pin_name, bit in pin_bits(pin, bits):
                self.pins[pin_name] = bit
        self.dependencies = {}
        self.clocks = set()
        self.branch = None

    @property
    def kind(self):
        return self.cell.kind

    def role(self, pin):
        base = pin.split("[")[0]
        if base in self.cell.clock_pins:
            return "clock"
        if base in self.cell.asynchronous_pins:
            return "asynchronous"
        if base in self.cell.enable_pins:
            return "enable"
        if base in self.cell.data_pins:
            return "data"
        return "other"


ASSIGN = LibraryCell("assign")
ASSIGN.directions = {"A": "input", "Y": "output"}
ASSIGN.functions = {"Y": "A"}
classify(ASSIGN)


class Design:
    def __init__(self, netlist, cells):
        self.instances = []
        unknown = set()
        unclassified = set()
        for master, name, connections in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
            elif cell.kind is None:
                unclassified.add(master)
            else:
                self.instances.append(Instance(name, master, cell, connections))
        if unknown:
            raise CheckError(f"no Liberty for {', '.join(sorted(unknown))}")
        if unclassified:
            raise CheckError(f"cannot classify the cells {', '.join(sorted(unclassified))}")
        for target, source in netlist.assigns:
            self.instances.append(Instance(f"assign {target}", "assign", ASSIGN, {"A": [source], "Y": [target]}))

        self.port_bits = {}
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                self.port_bits[bit] = (port, direction)

        self.drivers = {}
        self.loads = {}
        for instance in self.instances:
            for pin, bit in instance.pins.items():
                direction = instance.cell.direction(pin)
                if direction == "output":
                    if bit in (HIGH, LOW) or bit in self.drivers or self.port_bits.get(bit, ("", ""))[1] == "input":
                        raise CheckError(f"net {bit} has more than one driver ({instance.name}/{pin})")
                    self.drivers[bit] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(bit, []).append((instance, pin))
                elif direction is None:
                    raise CheckError(f"{instance.master} has no pin {pin} ({instance.name})")

    # constants of functional mode
    def propagate_constants(self):
        self.values = {HIGH: 1, LOW: 0}
        for port in FUNCTIONAL_MODE:
            for bit, (name, direction) in self.port_bits.items():
                if name == port and direction == "input":
                    self.values[bit] = 0
        queue = deque(self.values)
        for instance in self.instances:
            if instance.kind == "logic" and not instance.cell.inputs():
                for pin, function in instance.cell.functions.items():
                    if pin in instance.pins:
                        self.values[instance.pins[pin]] = function.value({})
                        queue.append(instance.pins[pin])
        while queue:
            bit = queue.popleft()
            for instance, _ in self.loads.get(bit, []):
                if instance.kind != "logic":
                    continue
                known = self.known(instance)
                for pin, function in instance.cell.functions.items():
                    output = instance.pins.get(pin)
                    if output is None or output in self.values:
                        continue
                    value = function.value(known)
                    if value is not None:
                        self.values[output] = value
                        queue.append(output)
        for instance in self.instances:
            if instance.kind == "logic":
                known = self.known(instance)
                for pin, function in instance.cell.functions.items():
                    if instance.pins.get(pin) in self.values:
                        instance.dependencies[pin] = []
                    else:
                        instance.dependencies[pin] = [name for name in function.names if function.depends(known, name)]

    def known(self, instance):
        return {pin: self.values[bit] for pin, bit in instance.pins.items() if bit in self.values}

    def active(self, instance, pin):
        """Whether a data pin matters to the next state with the constants in place."""
        if instance.role(pin) != "data" or instance.cell.next_state is None:
            return True
        return instance.cell.next_state.depends(self.known(instance), pin)

    # back through buffers, inverters and constant-selected multiplexers
    def trace_back(self, bit, through_gates=False):
        seen = set()
        while True:
            if bit in self.values:
                return ("constant", self.values[bit])
            if bit in seen:
                return ("loop", bit)
            seen.add(bit)
            if bit not in self.drivers:
                port = self.port_bits.get(bit)
                if port and port[1] == "input":
                    return ("port", port[0])
                return ("undriven", bit)
            instance, pin = self.drivers[bit]
            if instance.kind == "logic":
                inputs = instance.dependencies[pin]
                if len(inputs) != 1 or inputs[0] not in instance.pins:
                    return ("logic", instance)
                bit = instance.pins[inputs[0]]
            elif through_gates and instance.kind == "clock gate":
                bit = instance.pins.get(next(iter(instance.cell.clock_pins)))
                if bit is None:
                    return ("undriven", f"{instance.name} clock")
            else:
                return ("cell", instance)

    def sequential(self):
        kinds = ("register", "latch", "clock gate", "macro")
        return [instance for instance in self.instances if instance.kind in kinds]


def listing(items, shown=10):
    text = "; ".join(items[:shown])
    return text + (f" and {len(items) - shown} more" if len(items) > shown else "")


def describe(end):
    kind = end[0]
    if kind in ("cell", "logic"):
        return f"{kind} {end[1].name}"
    return f"{kind} {end[1]}"


def within(name, prefix):
    return name.startswith(prefix + ".")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized or placed netlist (flat Verilog)")
    parser.add_argument("--top", default="berea_bf")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's slow corner)")
    parser.add_argument("--verbose", action="store_true", help="list the registers of both reset branches")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty or default_libraries():
        read_liberty(path, cells)
    for cell in cells.values():
        classify(cell)
    design = Design(read_netlist(arguments.netlist, arguments.top), cells)
    design.propagate_constants()
    sequential = design.sequential()

    # clocks
    untraced = []
    for instance in sequential:
        for pin in sorted(instance.cell.clock_pins - set(instance.pins)):
            untraced.append(f"{instance.name}/{pin} (unconnected)")
        for pin, bit in instance.pins.items():
            if instance.role(pin) != "clock":
                continue
            end = design.trace_back(bit, through_gates=True)
            if end[0] == "port":
                instance.clocks.add(end[1])
            elif end[0] != "constant":
                untraced.append(f"{instance.name}/{pin} ({describe(end)})")
    if untraced:
        raise CheckError(f"clock not traced to a port: {listing(untraced)}")

    # reset synchronizers and their branches
    for prefix in (CORE_RESET, RING_RESET):
        if not any(within(instance.name, prefix) for instance in sequential):
            raise CheckError(f"no register of the reset synchronizer {prefix}")
    branches = {CORE_RESET: [], RING_RESET: []}
    foreign = []
    for instance in sequential:
        sources = set()
        for pin, bit in instance.pins.items():
            if instance.role(pin) != "asynchronous":
                continue
            end = design.trace_back(bit)
            if end[0] != "constant":
                sources.add(end)
        if not sources:
            continue
        if any(within(instance.name, prefix) for prefix in branches):
            continue
        owners = {prefix for end in sources for prefix in branches if end[0] == "cell" and within(end[1].name, prefix)}
        if len(owners) != 1 or any(end[0] != "cell" for end in sources):
            foreign.append(f"{instance.name} ({', '.join(sorted(describe(end) for end in sources))})")
            continue
        instance.branch = owners.pop()
        branches[instance.branch].append(instance)
    if foreign:
        raise CheckError(f"asynchronous clear from neither reset synchronizer: {listing(foreign)}")
    for prefix, registers in branches.items():
        if not registers:
            raise CheckError(f"no register is cleared by the asynchronous branch of {prefix}")

    # synchronizer first stages
    first_stages = {}
    for prefix in SYNCHRONIZERS:
        members = {instance for instance in sequential if within(instance.name, prefix) and instance.kind == "register"}
        stages = []
        for instance in members:
            sources = [design.trace_back(bit) for pin, bit in instance.pins.items() if instance.role(pin) == "data"]
            if not any(end[0] == "cell" and end[1] in members for end in sources):
                stages.append(instance)
        if not stages or len(stages) == len(members):
            raise CheckError(f"no two-stage synchronizer {prefix}")
        first_stages[prefix] = stages
    synchronizer_inputs = {instance for stages in first_stages.values() for instance in stages}

    # forward through logic to the first sequential pins
    def endpoints(start):
        reached = set()
        queue = deque(start.pins[pin] for pin in start.cell.outputs() if pin in start.pins)
        seen = set(queue)
        while queue:
            bit = queue.popleft()
            port = design.port_bits.get(bit)
            if port and port[1] == "output":
                reached.add(("port", port[0], bit))
            for instance, pin in design.loads.get(bit, []):
                if instance.kind == "logic":
                    for output, inputs in instance.dependencies.items():
                        target = instance.pins.get(output)
                        if pin in inputs and target is not None and target not in seen:
                            seen.add(target)
                            queue.append(target)
                elif instance.kind != "passive" and design.active(instance, pin):
                    reached.add(("pin", instance, pin))
        return reached

    violations = []
    ports = {prefix: set() for prefix in branches}
    for start in branches[CORE_RESET]:
        for end in endpoints(start):
            if end[0] == "port":
                ports[CORE_RESET].add(end[1])
                continue
            _, instance, pin = end
            role = instance.role(pin)
            if instance in synchronizer_inputs and role == "data":
                continue
            if instance.branch == CORE_RESET and (role == "data" or (instance.kind == "latch" and role == "clock")):
                continue
            violations.append(("A", start, instance, pin))
    for start in branches[RING_RESET]:
        for end in endpoints(start):
            if end[0] == "port":
                ports[RING_RESET].add(end[1])
                continue
            _, instance, pin = end
            if CORE_CLOCK not in instance.clocks:
                continue
            if instance in synchronizer_inputs and instance.role(pin) == "data":
                continue
            violations.append(("B", start, instance, pin))

    # report
    registers = [instance for instance in sequential if instance.kind == "register"]
    clocks = sorted({clock for instance in registers for clock in instance.clocks})
    per_clock = ", ".join(f"{sum(clock in instance.clocks for instance in registers)} on {clock}" for clock in clocks)
    kinds = {kind: sum(instance.kind == kind for instance in sequential) for kind in ("latch", "clock gate", "macro")}
    print(f"{len(registers)} registers ({per_clock}), {kinds['latch']} latches, "
          f"{kinds['clock gate']} clock gates, {kinds['macro']} macros")
    print("reset synchronizers: " + ", ".join(
        f"{prefix} {sum(within(instance.name, prefix) for instance in registers)} registers" for prefix in branches))
    for prefix, registers in branches.items():
        print(f"{len(registers)} registers cleared by the asynchronous branch of {prefix}, "
              f"reaching the output ports {', '.join(sorted(ports[prefix])) or 'none'}")
        if arguments.verbose:
            for instance in sorted(registers, key=lambda instance: instance.name):
                print(f"  {instance.name} ({', '.join(sorted(instance.clocks))})")
    for prefix, stages in first_stages.items():
        print(f"{len(stages)} first stages in {prefix}")

    violations.sort(key=lambda item: (item[0], item[1].name, item[2].name, item[3]))
    for rule, start, instance, pin in violations:
        print(f"{rule}  {start.name} -> {instance.name}/{pin} ({instance.kind}, {instance.role(pin)})")
    for rule, text in RULES.items():
        count = sum(violation[0] == rule for violation in violations)
        print(f"rule {rule} ({text}): {count} violation{'' if count == 1 else 's'}")
    print(f"reset paths: {'FAIL' if violations else 'pass'}")
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_reset_paths.py: {error}", file=sys.stderr)
        print("reset paths: FAIL")
        sys.exit(2)
