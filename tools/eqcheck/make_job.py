#!/usr/bin/env python3
"""Write an eqcheck job file for the RTL reference against a gate netlist."""

import argparse
import sys


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, help="reference from the RTL")
    parser.add_argument("--candidate", required=True, help="gate netlist")
    parser.add_argument("--boxes", required=True, help="ports of the black boxes")
    parser.add_argument("--top", default="berea_bf")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600, help="wall time in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", default="report.json")
    parser.add_argument("--log", default="eqcheck.log")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    constants = []
    for item in arguments.constant:
        port, separator, value = item.partition("=")
        if not separator or value not in ("0", "1"):
            sys.exit(f"make_job.py: constant {item!r} is not PORT=0 or PORT=1")
        constants.append(f"{port}: {value}")

    lines = [
        "input_paths:",
        f"  - {listed([arguments.golden, arguments.boxes])}",
        f"  - {listed([arguments.candidate, arguments.boxes])}",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {listed(arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(arguments.clock)}",
    ]
    if len(arguments.clock) > 1:
        # the guard against pulses is defined for one clock, so glitches and crossings stay with sign-off
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if arguments.hints:
        lines.append(f"hints: {listed(arguments.hints)}")
    lines += [
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        f"report_json: {quoted(arguments.report)}",
        f"log_file: {quoted(arguments.log)}",
    ]
    with open(arguments.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
