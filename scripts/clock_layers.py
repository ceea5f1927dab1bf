#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("core_clk", "hclk")
GATE_PREFIX = "ICG"
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


def parse(path):
    units = None
    masters = {}
    net_pins = {}
    net_wires = {}
    section = None
    current = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit("clock_layers: FAIL no UNITS line in %s" % path)
    units = int(match.group(1))
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1]] = words[2]
        elif section == "NETS" and words[0] == "-":
            current = words[1]
            pins = []
            wires = defaultdict(float)
            i = 2
            while i < len(words) and words[i] == "(":
                pins.append((words[i + 1], words[i + 2]))
                i += 4
            layer = None
            last = None
            while i < len(words):
                word = words[i]
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                    layer = words[i + 1]
                    last = None
                    i += 2
                    continue
                if word == "RECT":
                    i += 6
                    continue
                if word == "VIRTUAL":
                    last = (int(words[i + 2]), int(words[i + 3]))
                    i += 5
                    continue
                if word == "(" and layer is not None:
                    x, y = words[i + 1], words[i + 2]
                    if last is not None:
                        nx = last[0] if x == "*" else int(x)
                        ny = last[1] if y == "*" else int(y)
                        wires[layer] += abs(nx - last[0]) + abs(ny - last[1])
                        last = (nx, ny)
                    else:
                        last = (int(x), int(y))
                    i += 4 if i + 3 < len(words) and words[i + 3] == ")" else 3
                    continue
                if word == "+" and i + 1 < len(words) and words[i + 1] not in ("ROUTED", "FIXED", "COVER"):
                    layer = None
                i += 1
            net_pins[current] = pins
            net_wires[current] = wires
    return units, masters, net_pins, net_wires


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_layers.py ROUTED.def")
    units, masters, net_pins, net_wires = parse(sys.argv[1])
    nets_of = defaultdict(list)
    for net, pins in net_pins.items():
        for inst, pin in pins:
            nets_of[(inst, pin)].append(net)

    def output_net(inst):
        for pin in ("Y", "GCLK"):
            for net in nets_of.get((inst, pin), []):
                return net
        return None

    def walk(starts):
        seen = set()
        gates = set()
        queue = list(starts)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in net_pins[net]:
                master = masters.get(inst, "")
                if master.startswith(GATE_PREFIX) and pin == "CLK":
                    gates.add(inst)
                elif REPEATER.match(master) and pin == "A":
                    following = output_net(inst)
                    if following:
                        queue.append(following)
        return seen, gates

    # the trunk runs from the ports through repeaters to the gates' clock inputs, the trees from their outputs
    port_nets = [net for net, pins in net_pins.items() if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in pins)]
    if len(port_nets) != len(CLOCK_PORTS):
        sys.exit("clock_layers: FAIL found %d clock port nets, expected %d" % (len(port_nets), len(CLOCK_PORTS)))
    trunk, gates = walk(port_nets)
    if not gates:
        sys.exit("clock_layers: FAIL no root gate reached from the clock ports")
    tree, _ = walk([net for gate in gates for net in nets_of.get((gate, "GCLK"), [])])
    for name, nets in (("trunk", trunk), ("below the gates", tree)):
        total = defaultdict(float)
        for net in nets:
            for layer, length in net_wires[net].items():
                total[layer] += length / units
        length = sum(total.values())
        if length == 0:
            sys.exit("clock_layers: FAIL no routed wire on the %s" % name)
        shares = ", ".join("%s %.0f um (%.1f%%)" % (layer, total[layer], 100 * total[layer] / length)
                           for layer in sorted(total, key=lambda item: int(item[1:])))
        print("clock_layers: %s: %d nets, %.0f um: %s" % (name, len(nets), length, shares))
    print("clock_layers: %d root gates" % len(gates))


if __name__ == "__main__":
    main()
