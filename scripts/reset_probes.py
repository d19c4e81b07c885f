#!/usr/bin/env python3

import argparse
import re
import sys

GROUPS = ("events_pending", "events_held", "error")
BITS = 5
SCOPE = "u_ring_node"
BENCH_INSTANCE = "dut"

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SPARE = re.compile(r"^(\w+)\[(\d+)\]=(\S+)$")


def fail(message):
    raise SystemExit(f"reset_probes.py: {message}")


def read_instances(path):
    instances = {}
    for cell, name, connections in STATEMENT.findall(open(path).read()):
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def tie_nets(instances):
    nets = set()
    for cell, pins in instances.values():
        if "tie" in cell:
            nets.update(net for pin, net in pins.items() if pin in ("L_HI", "L_LO"))
    return nets


def is_register(pins):
    return "CLK" in pins and "Q" in pins


def probe_reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"{BENCH_INSTANCE}.{name}.Q"
    return f"{BENCH_INSTANCE}.\\{name} .Q"


def main():
    parser = argparse.ArgumentParser(description="Probe list of the event registers for the reset simulation")
    parser.add_argument("netlist")
    parser.add_argument("--spare", action="append", default=[], metavar="GROUP[BIT]=INSTANCE",
                        help="a spare register that carries an event bit in this netlist")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    spares = {}
    for text in arguments.spare:
        match = SPARE.match(text)
        if not match or match.group(1) not in GROUPS or int(match.group(2)) >= BITS:
            fail(f"cannot read spare '{text}', expected one of {', '.join(GROUPS)} with a bit below {BITS}")
        spares[(match.group(1), int(match.group(2)))] = match.group(3)

    instances = read_instances(arguments.netlist)
    ties = tie_nets(instances)
    errors = []
    lines = []

    for group in GROUPS:
        for bit in range(BITS):
            label = f"{group}[{bit}]"
            own = re.compile(rf"{SCOPE}\.{group}\[{bit}\](\$|$)")
            found = [name for name, (cell, pins) in instances.items() if own.match(name) and is_register(pins)]
            spare = spares.get((group, bit))

            if spare and found:
                errors.append(f"{label} has its own register {found[0]}, but spare {spare} is named for it")
                continue
            if len(found) > 1:
                errors.append(f"{label} matches {len(found)} registers: {', '.join(found)}")
                continue

            # a spare is in use only when the edits moved its data pin off the cluster's tie cell
            if spare:
                if spare not in instances or not is_register(instances[spare][1]):
                    errors.append(f"spare {spare} named for {label} is not a register of this netlist")
                    continue
                data = instances[spare][1].get("D", "")
                if data in ties or re.fullmatch(r"1'b[01]", data):
                    errors.append(f"spare {spare} named for {label} is not in use (D on {data})")
                    continue
                found = [spare]

            if not found:
                errors.append(f"{label} has no register of that name and no spare is named for it")
                continue
            lines.append(f"assign {group}_probe[{bit}] = {probe_reference(found[0])};")

    if errors:
        for error in errors:
            print(f"reset_probes.py: {error}", file=sys.stderr)
        fail(f"no probe list for {arguments.netlist}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"probes: {len(lines)} registers, {len(spares)} of them spares, in {arguments.output}")


if __name__ == "__main__":
    main()
