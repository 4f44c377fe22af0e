#!/usr/bin/env python3
"""Compare the stage results of two build folders.

Each stage's database, netlist, DEF and scan chain list must match byte for byte. The SPEF may differ
only in its *DATE line, and the GDS only in the dates of its library and structure records. The
global route databases are listed but allowed to differ, since the global router has been seen to
write two pairs of records in another order from one run to the next with the same routes. Exits 1
when any other file differs or is missing in either folder.
"""

import argparse
import os
import sys

EXACT = ["synth.v", "synth.odb", "floorplan.odb", "global_placed.odb", "placed.odb", "cts.odb",
         "scan_chains.tsv", "routed.odb", "eco.odb", "final.odb", "final.v", "final.def"]
LISTED = ["global_routed.odb", "global_route_repaired.odb"]
GDS_DATED = (0x01, 0x05)  # BGNLIB and BGNSTR carry the dates


def differing_bytes(first, second):
    if len(first) != len(second):
        return max(len(first), len(second))
    return sum(1 for a, b in zip(first, second) if a != b)


def spef_lines(data):
    return [line for line in data.splitlines() if not line.startswith(b"*DATE")]


def gds_records(data):
    """Yield each record's type and body, with the dated records' bodies left out."""
    index = 0
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            raise ValueError(f"record of length {length} at byte {index}")
        kind = data[index + 2]
        yield kind, b"" if kind in GDS_DATED else data[index + 4:index + length]
        index += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="a build's batch_splitter folder")
    parser.add_argument("second", help="another build's batch_splitter folder")
    args = parser.parse_args()
    failures = 0
    for name in EXACT + LISTED + ["final.spef", "final.gds"]:
        paths = [os.path.join(folder, name) for folder in (args.first, args.second)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"compare: {name}: FAILED, missing {', '.join(missing)}")
            failures += 1
            continue
        first, second = (open(path, "rb").read() for path in paths)
        if first == second:
            print(f"compare: {name}: identical")
            continue
        count = differing_bytes(first, second)
        if name in LISTED:
            print(f"compare: {name}: differs in {count} bytes (listed, allowed)")
        elif name == "final.spef" and spef_lines(first) == spef_lines(second):
            print(f"compare: {name}: identical but for the *DATE line")
        elif name == "final.gds":
            try:
                same = list(gds_records(first)) == list(gds_records(second))
            except ValueError as error:
                print(f"compare: {name}: FAILED, cannot read the GDS ({error})")
                failures += 1
                continue
            if same:
                print(f"compare: {name}: identical but for the library and structure dates ({count} bytes)")
            else:
                print(f"compare: {name}: FAILED, records differ")
                failures += 1
        else:
            print(f"compare: {name}: FAILED, differs in {count} bytes")
            failures += 1
    if failures:
        print(f"compare: FAILED, {failures} files differ or are missing")
        return 1
    print("compare: the two builds match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
