#!/usr/bin/env python3
"""Derated timing report: the derate on each arc of the worst setup path of each clock and mode.

Reads the path reports that report_derated_timing.tcl writes for each mode (JSON for the clock paths,
and the data path's points at full precision), one timed with the SDC's derates and one through the
same pins without, and writes a table of every arc of each path: its delay without and with the
derates, their ratio, and the aging share of that ratio. It fails when the path of a clock and mode
is missing or unreadable, when the two timings do not follow the same pins, or when an arc of 2 ps or
more on the launch side (launch clock, clock to output, data) carries another late derate than the
arguments give for it.
"""

import argparse
import json
import math
import sys

PS = 1e12
# Arcs shorter than this are listed but not judged, since rounding in the JSON moves their ratio
JUDGED_PS = 2.0
TOLERANCE = 0.005


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of the JSON path reports")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--variation", type=float, required=True, help="late cell and wire derate before aging")
    parser.add_argument("--aging", type=float, required=True, help="late cell derate for aging")
    parser.add_argument("--macro", default="fakeram", help="name start of the SRAM macros")
    parser.add_argument("--macro-late", type=float, required=True, help="late cell derate of the SRAMs before aging")
    return parser.parse_args()


def read_check(path):
    """Return the one path of a JSON path report."""
    with open(path) as source:
        text = source.read()
    checks = json.loads(text[text.index("{"):])["checks"]
    if len(checks) != 1:
        raise ValueError(f"{path}: {len(checks)} paths, not 1")
    return checks[0]


def read_points(path):
    """Return the slack and the data path's points (pin, arrival in ps) of a points file."""
    slack = None
    points = []
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}: unparsed line {line!r}")
            if fields[0] == "slack" and slack is None:
                slack = float(fields[1])
            else:
                points.append((fields[0], float(fields[1])))
    if slack is None or not points:
        raise ValueError(f"{path}: no slack or no points")
    return slack, points


def rounding(seconds):
    """Return the largest rounding error in ps of a JSON arrival, which has four significant digits."""
    if seconds == 0:
        return 0.0
    return 0.5 * 10 ** (math.floor(math.log10(abs(seconds))) - 3) * PS


def clock_arcs(points, section):
    """Return the arcs between consecutive JSON points: section, from pin, to pin, cell, kind, delay and
    rounding error in ps."""
    found = []
    for before, after in zip(points, points[1:]):
        same = before["instance"] and before["instance"] == after["instance"]
        found.append((section, before["pin"], after["pin"], after["cell"], "cell" if same else "wire",
                      (after["arrival"] - before["arrival"]) * PS,
                      rounding(after["arrival"]) + rounding(before["arrival"])))
    return found


def path_arcs(check, points):
    """Return the arcs of the launch clock, the launch (clock to output), the data path and the capture
    clock, in order. The data path comes from the points file, at full precision."""
    cells = {point["pin"]: (point["instance"], point["cell"]) for point in check["source_path"]}
    if [pin for pin, _ in points] != [point["pin"] for point in check["source_path"]]:
        raise ValueError("the points file and the JSON report give other data path pins")
    clock_points = check.get("source_clock_path", [])
    found = clock_arcs(clock_points, "launch clock")
    if clock_points and clock_points[-1]["instance"] == cells[points[0][0]][0]:
        launch = clock_points[-1]
        found.append(("launch", launch["pin"], points[0][0], launch["cell"], "cell",
                      points[0][1] - launch["arrival"] * PS, rounding(launch["arrival"])))
    for (before, start), (after, end) in zip(points, points[1:]):
        instance, cell = cells[after]
        kind = "cell" if instance and instance == cells[before][0] else "wire"
        found.append(("data", before, after, cell, kind, end - start, 0.0))
    found += clock_arcs(check.get("target_clock_path", []), "capture clock")
    return found


def expected(arc, args):
    """Return the late derate that the SDC should put on an arc of the launch side, and its aging part."""
    _, _, _, cell, kind, _, _ = arc
    if kind == "wire":
        return args.variation, 1.0
    if cell.startswith(args.macro):
        return args.macro_late * args.aging, args.aging
    return args.variation * args.aging, args.aging


def main():
    args = parse_args()
    lines = []
    failures = []
    summary = []
    for mode in args.modes:
        for clock in args.clocks:
            stem = f"{args.work}/{mode}_{clock}"
            try:
                derated = read_check(f"{stem}_derated.json")
                plain = read_check(f"{stem}_plain.json")
                derated_slack, derated_points = read_points(f"{stem}_derated.tsv")
                plain_slack, plain_points = read_points(f"{stem}_plain.tsv")
                derated_arcs = path_arcs(derated, derated_points)
                plain_arcs = path_arcs(plain, plain_points)
            except (OSError, ValueError, KeyError, IndexError) as error:
                failures.append(f"mode {mode} clock {clock}: no path read ({error})")
                continue
            if [arc[:3] for arc in derated_arcs] != [arc[:3] for arc in plain_arcs]:
                failures.append(f"mode {mode} clock {clock}: the path without derates follows other pins")
                continue
            lines.append(f"Mode {mode}, clock {clock}: worst setup path at SS")
            lines.append(f"  Startpoint {derated['startpoint']}")
            lines.append(f"  Endpoint   {derated['endpoint']} (path group {derated['path_group']})")
            lines.append(f"  Slack {derated_slack:.1f} ps with the derates, {plain_slack:.1f} ps without; "
                         f"data arrival {derated_points[-1][1]:.1f} and {plain_points[-1][1]:.1f} ps")
            lines.append(f"  Startpoint arrival {derated_points[0][1]:.1f} and {plain_points[0][1]:.1f} ps "
                         "(clock latency and clock to output, or the port's input delay)")
            lines.append(f"  {'Section':<14} {'To pin':<58} {'Cell':<24} {'Kind':<5} "
                         f"{'Plain':>7} {'Derated':>8} {'Factor':>7} {'Aging':>6}")
            judged = 0
            for arc, other in zip(derated_arcs, plain_arcs):
                section, _, to_pin, cell, kind, delay, error = arc
                plain_delay, plain_error = other[5], other[6]
                factor_text = "      -"
                aging_text = "     -"
                if abs(plain_delay) >= JUDGED_PS:
                    factor = delay / plain_delay
                    factor_text = f"{factor:7.3f}"
                    if section != "capture clock":
                        want, aging = expected(arc, args)
                        if kind == "cell":
                            aging_text = f"{factor / (want / aging):6.3f}"
                        # Allow the JSON's rounding of the clock arrivals on top of the tolerance
                        allowed = TOLERANCE * plain_delay + error + want * plain_error
                        judged += 1
                        if abs(delay - want * plain_delay) > allowed:
                            failures.append(f"mode {mode} clock {clock}: {kind} arc to {to_pin} has derate "
                                            f"{factor:.3f}, the SDC should give {want:.3f}")
                lines.append(f"  {section:<14} {to_pin[-58:]:<58} {cell[:24]:<24} {kind:<5} "
                             f"{plain_delay:7.1f} {delay:8.1f} {factor_text} {aging_text}")
            if not judged:
                failures.append(f"mode {mode} clock {clock}: no arc of {JUDGED_PS:.0f} ps or more to judge")
            lines.append("")
            summary.append(f"{mode}/{clock} {derated_slack:.1f} ps")
    with open(args.report, "w") as report:
        report.write("Derated setup paths at SS, the worst of each clock's path group in each mode\n")
        report.write(f"The SDC's late derate: {args.variation} x {args.aging} on cells (variation and aging), "
                     f"{args.variation} on wires, {args.macro_late} x {args.aging} on the SRAMs.\n")
        report.write("Plain: the same pins timed with no derate. Factor: derated over plain delay, for arcs of "
                     f"{JUDGED_PS:.0f} ps or more. Aging: the factor over the variation derate, on launch-side "
                     "cell arcs.\n")
        report.write("Launch-side arcs are judged against the late derate. Capture clock arcs are shown only: "
                     "at a port the capture edge is the budget's reference register, timed late.\n\n")
        report.write("\n".join(lines))
        for failure in failures:
            report.write(f"FAILED: {failure}\n")
    for failure in failures:
        print(f"check: derated timing FAILED, {failure}")
    if failures:
        return 1
    print(f"check: derated timing, worst setup slack at SS by mode and clock: {', '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
