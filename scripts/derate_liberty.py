#!/usr/bin/env python3
# Liberty aging derate

import argparse
import re
import sys

# Timing types of a written block model
LATE_DELAYS = {"combinational", "rising_edge", "falling_edge", "max_clock_tree_path"}
SETUP_CHECKS = {"setup_rising", "setup_falling"}
KEPT = {"hold_rising", "hold_falling", "min_clock_tree_path"}

DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
SLEW_TABLES = {"rise_transition", "fall_transition"}

TABLE = re.compile(r"(\w+)\s*\(\s*[\w.]*\s*\)\s*\{([^{}]*)\}")
VALUES = re.compile(r"values\s*\(([^()]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Scale the late arcs of a block timing model by an aging factor.")
    parser.add_argument("source", help="Liberty model as written")
    parser.add_argument("target", help="aged Liberty model")
    parser.add_argument("--aging", type=float, required=True, help="late cell derate, for example 1.06")
    parser.add_argument("--latency", action="append", default=[], metavar="PIN=PS",
                        help="mean clock arrival at the registers behind a clock pin, in ps")
    return parser.parse_args()


# Find each group of a name, braces matched
def find_groups(text, name):
    for match in re.finditer(r"\b" + name + r"\s*\(\s*\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), position + 1
                    break
        else:
            raise ValueError(f"unclosed {name} group at offset {match.start()}")


def scale_values(table_body, transform):
    def scale_list(match):
        return "values(" + NUMBER.sub(lambda number: f"{transform(float(number.group())):.5f}", match.group(1)) + ")"

    scaled, count = VALUES.subn(scale_list, table_body)
    if count != 1:
        raise ValueError(f"table with {count} values lists")
    return scaled


def derate_timing(group, aging, latencies, counts):
    timing_type = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", group)
    if not timing_type:
        raise ValueError("timing group without timing_type:\n" + group)
    timing_type = timing_type.group(1)
    related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', group)

    if timing_type in KEPT:
        counts["kept " + timing_type] = counts.get("kept " + timing_type, 0) + 1
        return group
    if timing_type in LATE_DELAYS:
        tables = DELAY_TABLES
        transform = lambda value: aging * value
    elif timing_type in SETUP_CHECKS:
        pin = related.group(1).strip() if related else None
        if pin not in latencies:
            raise ValueError(f"no clock latency given for setup arcs related to {pin}")
        tables = CHECK_TABLES
        transform = lambda value: aging * value + (aging - 1) * latencies[pin]
    else:
        raise ValueError(f"unexpected timing type {timing_type}")

    def scale_table(match):
        kind, body = match.group(1), match.group(2)
        if kind not in DELAY_TABLES | CHECK_TABLES | SLEW_TABLES:
            raise ValueError(f"unexpected table {kind} in a {timing_type} arc")
        if kind not in tables:
            return match.group(0)
        head = match.string[match.start():match.start(2)]
        return head + scale_values(body, transform) + "}"

    scaled, tables_found = TABLE.subn(scale_table, group)
    if tables_found == 0:
        raise ValueError(f"{timing_type} arc without tables")
    counts["scaled " + timing_type] = counts.get("scaled " + timing_type, 0) + 1
    return scaled


def main():
    arguments = parse_arguments()
    latencies = {}
    for entry in arguments.latency:
        pin, _, value = entry.partition("=")
        latencies[pin] = float(value)
    with open(arguments.source) as source:
        text = source.read()

    # Check the time unit, since latencies are given in ps
    unit = re.search(r'\btime_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) != "1ps":
        sys.exit(f"derate: {arguments.source} has time unit {unit.group(1) if unit else 'none'}, not 1ps")

    # Scale each timing group
    counts = {}
    pieces = []
    last = 0
    try:
        for start, end in find_groups(text, "timing"):
            pieces.append(text[last:start])
            pieces.append(derate_timing(text[start:end], arguments.aging, latencies, counts))
            last = end
    except ValueError as error:
        sys.exit(f"derate: {arguments.source}: {error}")
    pieces.append(text[last:])
    if not any(key.startswith("scaled") for key in counts):
        sys.exit(f"derate: no late arc found in {arguments.source}")

    with open(arguments.target, "w") as target:
        target.write("".join(pieces))
    clocks = ", ".join(f"{pin} {value:.1f} ps" for pin, value in sorted(latencies.items()))
    print(f"derate: late arcs aged by {arguments.aging:g}, setup with clock arrivals {clocks or 'none'}")
    for key in sorted(counts):
        print(f"derate: {counts[key]:6d} {key}")
    print(f"derate: {arguments.target} written")


if __name__ == "__main__":
    main()
