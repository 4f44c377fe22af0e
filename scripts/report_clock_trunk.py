#!/usr/bin/env python3
"""Clock trunk report"""

import argparse
import importlib.util
import os
import sys

# Reuse the DEF reader and tree walk of the clock layer check
HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("check_clock_layers", os.path.join(HERE, "check_clock_layers.py"))
LAYERS = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(LAYERS)


def read_guides(path, wanted, wire_only=False):
    """Return each wanted net's guide length by layer, taking the long side of each box.

    With wire_only, square boxes are left out. They are one routing cell each, the via stacks
    at pins and at layer changes, and would otherwise count on every layer a stack passes.
    """
    guides = {}
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                name = words[0]
            elif len(words) == 5 and name in wanted:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
                length = guides.setdefault(name, {})
                if wire_only and x2 - x1 == y2 - y1:
                    continue
                length[words[4]] = length.get(words[4], 0) + max(x2 - x1, y2 - y1)
    return guides


def sum_layers(lengths):
    total = {}
    for length in lengths:
        for layer, value in length.items():
            total[layer] = total.get(layer, 0) + value
    return total


def summary_text(length, dbu):
    total = sum(length.values())
    high = sum(length.get(layer, 0) for layer in ("M6", "M7"))
    layers = " ".join(f"{layer}:{value / dbu:.0f}" for layer, value in sorted(length.items()) if value)
    return f"{total / dbu:.0f} um, {100.0 * high / total:.1f}% on M6 and M7 ({layers})"


def layer_text(length, dbu):
    total = sum(length.values())
    text = " ".join(f"{layer}:{value / dbu:.1f}" for layer, value in sorted(length.items()) if value)
    high = sum(length.get(layer, 0) for layer in ("M6", "M7"))
    share = 100.0 * high / total if total else 0.0
    return f"{total / dbu:8.1f} {share:6.1f}%  {text}"


def main():
    parser = argparse.ArgumentParser(description="List the longest clock trunk nets by layer")
    parser.add_argument("def_path")
    parser.add_argument("--guides", help="global route guides of the same design")
    parser.add_argument("--ports", nargs="+", default=["core_clk", "reg_clk"])
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    # Split each clock's tree as the clock layer check does
    try:
        dbu, masters, nets = LAYERS.read_def(arguments.def_path)
        trunk = []
        leaves = []
        for port in arguments.ports:
            port_trunk, port_leaves = LAYERS.walk_tree(masters, nets, port)
            if not port_trunk:
                raise LAYERS.CheckError(f"the {port} tree has no trunk net")
            print(f"report: {len(port_trunk)} trunk nets and {len(port_leaves)} leaf nets under {port}")
            trunk.extend(port_trunk)
            leaves.extend(port_leaves)
    except LAYERS.CheckError as error:
        sys.exit(f"report: FAILED, {error}")

    # Rank the trunk nets by routed length, or by guide length before detailed routing
    guides = read_guides(arguments.guides, set(trunk)) if arguments.guides else {}
    missing = [name for name in trunk if arguments.guides and name not in guides]
    if missing:
        sys.exit(f"report: FAILED, no guide for {len(missing)} trunk nets, {missing[0]} first")

    def routed(name):
        return sum(nets[name]["length"].values())

    total = sum(routed(name) for name in trunk)
    if total == 0 and not guides:
        sys.exit("report: FAILED, the trunk has no routed wire and no guides were given")
    if total:
        trunk.sort(key=routed, reverse=True)
    else:
        trunk.sort(key=lambda name: sum(guides[name].values()), reverse=True)
    print(f"report: {len(trunk)} trunk nets and {len(leaves)} leaf nets under {' and '.join(arguments.ports)}")
    if total:
        print("report: trunk wire " + summary_text(sum_layers(nets[name]["length"] for name in trunk), dbu))
    else:
        print("report: trunk wire not routed")
    if guides:
        print("report: trunk guides " + summary_text(sum_layers(guides[name] for name in trunk), dbu))
        wire = read_guides(arguments.guides, set(trunk), wire_only=True)
        print("report: trunk guides without via stacks " + summary_text(sum_layers(wire.values()), dbu))
    uses = {}
    for name in trunk:
        uses[nets[name]["use"]] = uses.get(nets[name]["use"], 0) + 1
    print("report: trunk nets by use " + ", ".join(f"{use} {count}" for use, count in sorted(uses.items())))

    # Where the trunk's wire below M6 lies: by the nets' wire below M6 for each pin, and in short nets
    if total:
        print("report: trunk wire below M6 by the net's wire below M6 a pin")
        print(f"  {'a pin um':>10} {'nets':>6} {'pins':>6} {'below M6 um':>12} {'M6/M7 um':>10}")
        bounds = [(0.0, 0.3), (0.3, 0.6), (0.6, 1.0), (1.0, 2.0), (2.0, float("inf"))]
        for low, high in bounds:
            count = pins = below = upper = 0
            for name in trunk:
                length = nets[name]["length"]
                net_upper = LAYERS.upper_length(length) / dbu
                net_below = LAYERS.below_m6(length) / dbu
                net_pins = len(nets[name]["pins"])
                if low <= net_below / net_pins < high:
                    count += 1
                    pins += net_pins
                    below += net_below
                    upper += net_upper
            print(f"  {low:4.1f} to {high:<4.1f} {count:6d} {pins:6d} {below:12.1f} {upper:10.1f}")
        short = [name for name in trunk if routed(name) < 5 * dbu]
        short_below = sum(LAYERS.below_m6(nets[name]["length"]) for name in short) / dbu
        print(f"report: {len(short)} trunk nets under 5 um, {sum(len(nets[name]['pins']) for name in short)} pins, "
              f"{sum(routed(name) for name in short) / dbu:.1f} um, {short_below:.1f} um of it below M6")

    # List the longest, routed and, where given, as guided
    top = trunk[:arguments.count]
    print(f"{'routed um':>9} {'M6/M7':>7}  layers (um), then guides")
    for name in top:
        print(f"{name}  use {nets[name]['use']}, {len(nets[name]['pins'])} pins")
        if total:
            print("  routed " + layer_text(nets[name]["length"], dbu))
        if guides:
            print("  guides " + layer_text(guides[name], dbu))


if __name__ == "__main__":
    main()
