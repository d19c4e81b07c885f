#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="berea_bf")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_port.py: no module {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in arguments.port:
        if name not in ports:
            sys.exit(f"remove_port.py: {name} is no port of {arguments.top}")
    kept = [port for port in ports if port not in arguments.port]
    body_start = header.end()
    body = text[body_start:]
    for name in arguments.port:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + name + ";", body, count=1)
        if not count:
            sys.exit(f"remove_port.py: {name} is not declared as an output on a line of its own")
    result = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body
    with open(arguments.output, "w") as output:
        output.write(result)


if __name__ == "__main__":
    main()
