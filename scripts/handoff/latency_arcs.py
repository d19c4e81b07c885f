#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")


class ModelError(Exception):
    pass


def read_latencies(path):
    latencies = {}
    for line in Path(path).read_text().splitlines():
        port, clock, slew, latency = line.split("\t")
        latencies.setdefault((port, clock), {})[float(slew)] = float(latency)
    return latencies


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ModelError("a group of the model is not closed")


def related_slews(text):
    slews = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{", text):
        body = text[match.end():group_end(text, match.end() - 1)]
        if re.search(r"variable_1 : related_pin_transition;", body):
            index = re.search(r'index_1\("([^"]*)"\)', body).group(1)
            slews[match.group(1)] = [float(value) for value in index.split(",")]
    return slews


def number(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def raise_table(table, rows, latencies, where):
    """The values of a constraint table with each row raised by the latency at its clock slew."""
    lines = re.findall(r'"([^"]*)"', table)
    if len(lines) != len(rows):
        raise ModelError(f"{where}: {len(lines)} rows of values against {len(rows)} clock slews")
    raised = []
    for line, slew in zip(lines, rows):
        latency = next((value for key, value in latencies.items() if abs(key - slew) < 1e-9), None)
        if latency is None:
            raise ModelError(f"{where}: no latency measured at a clock slew of {slew} ns")
        raised.append(",".join(number(float(value) + latency) for value in line.split(",")))
    return 'values("' + '",\\\n "'.join(raised) + '");'


def main():
    parser = argparse.ArgumentParser(description="Raises the setup and recovery arcs of a timing model by the "
                                                 "clock latency that the design's bounds on those ports ignore.")
    parser.add_argument("--model", required=True, help="Liberty model as the timer wrote it")
    parser.add_argument("--latencies", required=True, help="port, clock, clock slew and latency in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.model).read_text()
        latencies = read_latencies(args.latencies)
        slews = related_slews(text)
        edits, done = [], {}
        for (port, clock), by_slew in sorted(latencies.items()):
            match = re.search(r'^\s*pin\("' + re.escape(port) + r'"\) \{', text, re.M)
            if match is None:
                raise ModelError(f"the model has no pin {port}")
            pin_end = group_end(text, match.end() - 1)
            for timing in re.finditer(r"timing\(\) \{", text[match.end():pin_end]):
                start = match.end() + timing.start()
                end = group_end(text, start + timing.end() - timing.start() - 1)
                body = text[start:end]
                related = re.search(r'related_pin : "([^"]*)";', body)
                kind = re.search(r"timing_type : (\w+);", body)
                if not related or related.group(1) != clock or not kind or kind.group(1) not in CHECKS:
                    continue
                for table in re.finditer(r"(rise|fall)_constraint\((\w+)\) \{\s*(values\(.*?\);)", body, re.S):
                    where = f"{port} {kind.group(1)} {table.group(1)} against {clock}"
                    if table.group(2) not in slews:
                        raise ModelError(f"{where}: template {table.group(2)} has no clock slew axis")
                    edits.append((start + table.start(3), start + table.end(3),
                                  raise_table(table.group(3), slews[table.group(2)], by_slew, where)))
                    done.setdefault((port, clock), []).append(where)
            if (port, clock) not in done:
                raise ModelError(f"{port} has no setup or recovery arc against {clock} to raise")
        pieces, last = [], 0
        for start, end, values in sorted(edits):
            pieces += [text[last:start], values]
            last = end
        pieces.append(text[last:])
        Path(args.out).write_text("".join(pieces))
    except (ModelError, OSError, ValueError) as error:
        print(f"latency_arcs: {error}", file=sys.stderr)
        return 1

    tables = sum(len(found) for found in done.values())
    print(f"latency_arcs: {args.out}, {tables} tables of {len(done)} ports raised by the clock latency")
    for (port, clock), by_slew in sorted(latencies.items()):
        print(f"  {port} against {clock}: {min(by_slew.values()):.4f} to {max(by_slew.values()):.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
