#!/usr/bin/env python3
"""Check that each net of the start netlist that an ECO's edits join carries the function that the
edits assume. Registers, inputs and macro outputs get random values, some of them steered to the
cases that matter (the stall terms, the event handshake, the ERROR address), and every net is simulated 64 patterns a
word; a net passes when it equals its function on every pattern."""

import argparse
import os
import re
import subprocess
import sys

import numpy as np

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                       "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
WORDS = 64
PATTERNS = WORDS * 64


def fail(message):
    raise SystemExit(f"eco_nets.py: {message}")


def cell_functions(path):
    text = open(path).read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            block = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', block)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = pins
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s+\(", ")&(", expression)


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");") + 2:]
    instances = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.S):
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        fail(f"no instances read from {path}")
    return instances


class Simulation:
    def __init__(self, netlist, cells, seed):
        self.cells = cells
        self.instances = read_netlist(netlist)
        self.random = np.random.default_rng(seed)
        self.driver = {}
        self.register_output = {}
        self.flop_outputs = set()
        for instance in self.instances:
            master, name, pins = instance
            library = cells.get(master, {})
            for pin, net in pins.items():
                if library.get(pin, (None,))[0] == "output":
                    self.driver[net.lstrip("\\")] = (instance, pin)
            if "Q" in pins:
                self.flop_outputs.add(pins["Q"].lstrip("\\"))
            if "$_" in name and "Q" in pins:
                self.register_output[name.split("$_")[0]] = pins["Q"].lstrip("\\")
        self.value = {}

    def register(self, name):
        net = self.register_output.get(name)
        if net is None:
            fail(f"no register {name} in the netlist")
        return net

    def preset(self, name, values, width=None):
        if width is None:
            self.value[self.register(name)] = pack(values & 1)
            return
        for bit in range(width):
            self.value[self.register(f"{name}[{bit}]")] = pack((values >> bit) & 1)

    def random_word(self):
        return self.random.integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)

    def get(self, net):
        net = net.lstrip("\\")
        if net in ("1'b1", "1'h1"):
            return np.full(WORDS, np.uint64(2 ** 64 - 1))
        if net in ("1'b0", "1'h0"):
            return np.zeros(WORDS, dtype=np.uint64)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            found = self.driver.get(current)
            function = None
            if found is not None:
                (master, name, pins), pin = found
                function = self.cells[master][pin][1]
            if function is None or "IQ" in function:
                self.value[current] = self.random_word()
                stack.pop()
                continue
            if function.strip() in ("0", "1"):
                self.value[current] = self.get(f"1'b{function.strip()}")
                stack.pop()
                continue
            expression = python_expression(function)
            names = set(re.findall(r"[A-Za-z_]\w*", expression))
            missing = [pins[name].lstrip("\\") for name in names if pins[name].lstrip("\\") not in self.value
                       and not pins[name].startswith("1'")]
            if missing:
                stack.extend(missing)
                continue
            self.value[current] = eval(expression, {}, {name: self.get(pins[name]) for name in names})
            stack.pop()
        return self.value[net]

    def bits(self, net):
        return np.unpackbits(self.get(net).view(np.uint8), bitorder="little").astype(np.int64)

    def read(self, name, width=None):
        if width is None:
            return self.bits(self.register(name))
        return sum(self.bits(self.register(f"{name}[{bit}]")) << bit for bit in range(width))


def pack(values):
    return np.packbits(np.asarray(values, dtype=np.uint8), bitorder="little").view(np.uint64)


def signed(value, width):
    return np.where(value >= 1 << (width - 1), value - (1 << width), value)


def steer(simulation, random):
    # the core's stall terms and the ring node mostly in the states that read or write ERROR
    def mostly(value, width):
        return np.where(random.integers(0, 4, PATTERNS) > 0, value, random.integers(0, 1 << width, PATTERNS))

    def often():
        return (random.integers(0, 4, PATTERNS) > 0).astype(np.int64)

    def seldom():
        return (random.integers(0, 4, PATTERNS) == 0).astype(np.int64)

    ring = "u_ring_node."
    simulation.preset(ring + "register_address", mostly(4, 6), 6)
    simulation.preset(ring + "phase", mostly(3, 2), 2)
    simulation.preset(ring + "byte_index", random.integers(0, 4, PATTERNS), 2)
    simulation.preset(ring + "settle_count", mostly(3, 2), 2)
    simulation.preset(ring + "events_pending", np.where(random.integers(0, 2, PATTERNS) == 1, 0,
                                                        random.integers(0, 16, PATTERNS)), 4)
    for name in ("served", "taken_valid", "u_core_to_ring.second_stage[3]"):
        simulation.preset(ring + name, often())
    simulation.preset("core_settled", often())
    for name in ("u_ring_to_core.second_stage[2]", "event_request", "event_acknowledge"):
        simulation.preset(ring + name, seldom())
    for name in ("core_enable", "core_busy", "u_writer.snap_ready"):
        simulation.preset(name, often())


def functions_of(simulation):
    read = simulation.read
    ring = "u_ring_node."
    core_reset_n = np.where(simulation.bits("test_mode") == 1, simulation.bits("rst_n"),
                            read("u_core_reset.sync_stage[1]"))
    ring_reset_n = np.where(simulation.bits("test_mode") == 1, simulation.bits("ring_rst_n"),
                            read("u_ring_reset.async_stage[1]"))
    address = read(ring + "register_address", 6)
    phase = read(ring + "phase", 2)
    served = read(ring + "served")
    write_packet = read(ring + "write_packet")
    byte_index = read(ring + "byte_index", 2)
    pending = read(ring + "events_pending", 4)
    ready = (read("core_settled") == 1) & (read(ring + "event_request") == 0) & \
        (read(ring + "u_ring_to_core.second_stage[2]") == 0)
    read_first = (phase == 3) & (served == 1) & (write_packet == 0) & (byte_index == 0)

    # bit 4 of the byte that the node forwards in release 1.3
    read_bit = {5: read(ring + "frame_count[4]"), 6: read(ring + "weight_word[4]")}
    value = np.zeros(PATTERNS, dtype=np.int64)
    for register, bit in read_bit.items():
        value |= np.where(address == register, bit, 0)
    forwarded = np.where((phase == 3) & (served == 1) & (write_packet == 0),
                         np.where(byte_index == 0, value, read(ring + "assembly[4]")),
                         read(ring + "taken_data[4]"))

    # the register that holds event_stale keeps its complement, since the scan flop has no set
    return {
        "snap_valid": simulation.bits("snap_valid") == 1,
        "snap_ready": read("u_writer.snap_ready") == 1,
        "core enable": read("core_enable") == 1,
        "core busy": read("core_busy") == 1,
        "core reset asserted": core_reset_n == 0,
        "ring reset released": ring_reset_n == 1,
        "no event pending": pending == 0,
        "event start": ready & (pending != 0),
        "event handshake busy": ~ready,
        "ERROR write": (read(ring + "taken_valid") == 1) & (phase == 3) & (served == 1) & (write_packet == 1) &
        (byte_index == 3) & (address == 4),
        "event counted": (read(ring + "settle_count", 2) == 3) & (read(ring + "u_core_to_ring.second_stage[3]") == 1) &
        (read(ring + "event_acknowledge") == 0) & (read(ring + "event_stale") == 1),
        "not the first read byte": ~read_first,
        "ERROR address": address == 4,
        "forwarded bit 4": forwarded == 1,
    }


EDITS_DUMP = r"""
source [lindex $argv 0]
foreach {net function} $::eco_net_functions { puts "function\t$net\t$function" }
foreach spare $::eco_spares { foreach {pin net} [lindex $spare 2] { puts "joined\t$net" } }
"""


def read_edits(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=EDITS_DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"tclsh could not read {path}: {result.stderr.strip()}")
    functions, joined, made = {}, [], set()
    for line in result.stdout.splitlines():
        kind, *fields = line.split("\t")
        if kind == "function":
            functions[fields[0].replace("\\", "")] = fields[1]
        elif kind == "joined":
            joined.append(fields[0].replace("\\", ""))
        elif kind == "made":
            made.add(fields[0].replace("\\", ""))
    return functions, joined, made


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("edits", help="the edits, a Tcl file with eco_spares and eco_net_functions")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions, joined, made = read_edits(arguments.edits)
    if not functions:
        fail("the edits name no net function")
    simulation = Simulation(arguments.netlist, cell_functions(arguments.liberty), arguments.seed)
    registers = simulation.flop_outputs
    failed = 0
    for net in sorted(set(joined)):
        exists = net in simulation.driver or net in registers
        found = simulation.driver.get(net)
        tied = found is not None and simulation.cells[found[0][0]][found[1]][1] in ("0", "1")
        if exists and net not in registers and not tied and net not in functions:
            print(f"FAIL  {net}: joined by the edits with no stated function")
            failed += 1
    steer(simulation, np.random.default_rng(arguments.seed + 1))
    expected = functions_of(simulation)
    for net, function in functions.items():
        if function not in expected:
            fail(f"unknown function '{function}' for {net}")
        if net not in simulation.driver:
            print(f"FAIL  {net}: not driven in the netlist")
            failed += 1
            continue
        target = expected[function]
        if not target.any() or target.all():
            fail(f"the patterns never change '{function}'")
        differ = int((simulation.bits(net) != target.astype(np.int64)).sum())
        if differ:
            print(f"FAIL  {net} is not '{function}' in {differ} of {PATTERNS} patterns")
            failed += 1
        else:
            print(f"pass  {net} is '{function}' ({PATTERNS} patterns, {int(target.sum())} true)")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
