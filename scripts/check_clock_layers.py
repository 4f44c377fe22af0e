#!/usr/bin/env python3
"""Clock layer check"""

import re
import sys

TRUNK_LAYERS = ("M6", "M7")
LEAST_SHARE = 95.0


def read_def(path):
    """Return the components' masters, and each net's pins, use and wire length by layer."""
    masters = {}
    nets = {}
    section = None
    with open(path) as source:
        text = source.read()
    # Make each END line a statement of its own, since it carries no semicolon
    text = re.sub(r"\bEND\s+(\w+)", r"; END \1 ;", text)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            section = "components"
            words = words[2:]
        elif words[0] == "NETS":
            section = "nets"
            words = words[2:]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "components" and words and words[0] == "-":
            masters[words[1]] = words[2]
        elif section == "nets" and words and words[0] == "-":
            current = {"pins": [], "use": "SIGNAL", "length": {}}
            nets[words[1]] = current
            parse_net(words[2:], current)
    return masters, nets


def parse_net(words, net):
    """Fill in a net's pins, use and routed length by layer from its DEF words."""
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "(" and layer is None:
            net["pins"].append((words[index + 1], words[index + 2]))
            index += 4
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] == "USE":
            net["use"] = words[index + 2]
            index += 3
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index += 7
            continue
        if word == "VIRTUAL":
            last = (int(words[index + 2]), int(words[index + 3]))
            index += 5
            continue
        if word == "(" and layer is not None:
            x_word, y_word = words[index + 1], words[index + 2]
            end = index + 3
            while words[end] != ")":
                end += 1
            x = last[0] if x_word == "*" else int(x_word)
            y = last[1] if y_word == "*" else int(y_word)
            if last is not None:
                net["length"][layer] = net["length"].get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end + 1
            continue
        index += 1


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_clock_layers.py DEF CLOCK_PORT REPORT")
    def_path, port, report_path = sys.argv[1:]
    masters, nets = read_def(def_path)
    print(f"check: clock layers of {port} in {def_path}")

    # Walk the tree from the clock port through buffers, inverters and clock gates
    # A net whose loads reach any other cell (a flop, a clock gate or an SRAM) is a leaf net, and
    # the nets whose loads are all buffers or inverters form the trunk above the leaf level. The
    # net's driver (Y of a buffer or inverter, GCLK of a gate) is no load: a gate's output net that
    # drives buffers is trunk. Until main run 7 the check took the driving gate for a load, and so
    # counted 268 such nets as leaf nets.
    by_pin = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            by_pin.setdefault(pin[0], []).append((name, pin[1]))
    start = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
    if not start:
        sys.exit(f"check: FAILED, no net reaches the port {port}")
    seen = set()
    trunk = []
    leaves = []
    queue = list(start)
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        leaf = False
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN":
                continue
            master = masters[instance]
            if re.match(r"(BUF|INV|CKINV|HB)", master):
                if pin == "Y":
                    continue
                queue.extend(other for other, _ in by_pin[instance] if other != name)
            elif re.match(r"ICG", master):
                if pin == "GCLK":
                    continue
                leaf = True
                queue.extend(other for other, other_pin in by_pin[instance] if other_pin == "GCLK")
            else:
                leaf = True
        (leaves if leaf else trunk).append(name)

    # Sum the routed length by layer
    def lengths(names):
        total = {}
        for name in names:
            for layer, length in nets[name]["length"].items():
                total[layer] = total.get(layer, 0) + length
        return total

    trunk_length = lengths(trunk)
    leaf_length = lengths(leaves)
    units = 1000.0
    trunk_total = sum(trunk_length.values())
    upper = sum(trunk_length.get(layer, 0) for layer in TRUNK_LAYERS)
    share = 100.0 * upper / trunk_total if trunk_total else 0.0

    with open(report_path, "w") as report:
        report.write(f"Clock layers of {port}: {len(trunk)} trunk nets, {len(leaves)} leaf nets\n\n")
        report.write(f"{'Layer':8}{'Trunk um':>12}{'Leaf um':>12}\n")
        for layer in sorted(set(trunk_length) | set(leaf_length), key=lambda name: (len(name), name)):
            report.write(f"{layer:8}{trunk_length.get(layer, 0) / units:12.1f}{leaf_length.get(layer, 0) / units:12.1f}\n")
        report.write(f"\nTrunk on {' and '.join(TRUNK_LAYERS)}: {share:.1f}% of {trunk_total / units:.1f} um"
                     f" (at least {LEAST_SHARE:.0f}%)\n")
    print(f"check: {len(trunk)} trunk nets, {trunk_total / units:.1f} um, {share:.1f}% on {' and '.join(TRUNK_LAYERS)}")

    if not trunk or trunk_total == 0:
        sys.exit("check: clock layers FAILED, the trunk has no routed wire")
    if share < LEAST_SHARE:
        sys.exit(f"check: clock layers FAILED, {share:.1f}% of the trunk on {' and '.join(TRUNK_LAYERS)}")
    print("check: clock layers passed")


if __name__ == "__main__":
    main()
