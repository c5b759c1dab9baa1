# Parasitics of the nets that cross the lane boundary

import argparse
import os
import sys
from collections import defaultdict

# OpenSTA keeps the parasitics of a net that crosses a hierarchical pin only on the side that it
# read last, and drops the other side's wire. This script joins the top's and each lane's part of
# every crossing net into one network named after the top's net, which is where OpenSTA looks.
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
DELIMITER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
UNIT_SCALES = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
LANE_NODE_BASE = 1000000


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", nargs="+", required=True, help="instance and SPEF of every lane, in pairs")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ports = []
        self.pins = []
        self.caps = []
        self.resistors = []

    def owns(self, node):
        head, colon, _ = node.rpartition(":")
        return (colon and head == self.name) or any(node == pin[0] for pin in self.ports + self.pins)


class Spef:
    """The header, and the nets that a filter keeps, with every mapped name expanded."""

    def __init__(self, path, keep):
        self.header = {}
        self.names = {}
        self.nets = []
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key.startswith("*") and not key[1:2].isdigit():
                    section = key
                    if key in HEADER_KEYS:
                        self.header[key] = " ".join(words[1:])
                    elif key == "*D_NET":
                        net = Net(self.expand(words[1]), float(words[2]))
                    elif key == "*END":
                        if net is not None and keep(net):
                            self.nets.append(net)
                        net = None
                    elif key in ("*P", "*I") and net is not None:
                        pin = [self.expand(words[1])] + words[2:]
                        (net.ports if key == "*P" else net.pins).append(pin)
                    continue
                if section == "*NAME_MAP":
                    self.names[key] = words[1]
                elif net is not None and section == "*CAP":
                    # Coupling capacitance goes to ground on this net's own node.
                    nodes = [self.expand(word) for word in words[1:-1]]
                    own = [node for node in nodes if net.owns(node)]
                    net.caps.append(((own or nodes)[0], float(words[-1])))
                elif net is not None and section == "*RES":
                    net.resistors.append((self.expand(words[1]), self.expand(words[2]), float(words[3])))
                elif net is not None and section in ("*P", "*I"):
                    pin = [self.expand(words[0])] + words[1:]
                    (net.ports if section == "*P" else net.pins).append(pin)

    def unit(self, key):
        number, name = self.header[key].split()
        return float(number) * UNIT_SCALES[name.upper()]

    # Convert capacitance and resistance into the units of another file
    def scale(self, other):
        capacitance = self.unit("*C_UNIT") / other.unit("*C_UNIT")
        resistance = self.unit("*R_UNIT") / other.unit("*R_UNIT")
        for net in self.nets:
            net.total *= capacitance
            net.caps = [(node, value * capacitance) for node, value in net.caps]
            net.resistors = [(first, second, value * resistance) for first, second, value in net.resistors]

    def expand(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        return self.names.get(head, head) + colon + tail


def lane_node(node, net, instance, top_name, numbers):
    port_names = {port[0] for port in net.ports}
    if node in port_names:
        return f"{instance}:{node}"
    head, colon, tail = node.rpartition(":")
    if colon and head == net.name:
        key = (instance, net.name, tail)
        if key not in numbers:
            numbers[key] = LANE_NODE_BASE + len(numbers)
        return f"{top_name}:{numbers[key]}"
    return f"{instance}/{node}"


def main():
    arguments = parse_arguments()
    if len(arguments.lanes) % 2:
        sys.exit("stitch: --lanes takes an instance and a SPEF for every lane")
    lanes = dict(zip(arguments.lanes[0::2], arguments.lanes[1::2]))
    for path in [arguments.top] + list(lanes.values()):
        if not os.path.isfile(path):
            sys.exit(f"stitch: FAIL, could not run: no parasitics {path}")
    instances = set(lanes)

    def crosses(net):
        return any(pin[0].split(":")[0] in instances for pin in net.pins)

    print(f"stitch: reading {arguments.top}", flush=True)
    top = Spef(arguments.top, crosses)
    pieces = {}
    for path in sorted(set(lanes.values())):
        print(f"stitch: reading {path}", flush=True)
        lane = Spef(path, lambda net: bool(net.ports))
        if any(top.header.get(key) != lane.header.get(key) for key in DELIMITER_KEYS):
            sys.exit(f"stitch: {path} has other delimiters than {arguments.top}")
        lane.scale(top)
        by_port = {}
        for net in lane.nets:
            for port in net.ports:
                by_port[port[0]] = net
        pieces[path] = by_port

    # Join each crossing net with the lane nets behind its lane pins
    numbers = {}
    missing = defaultdict(int)
    shared = 0
    with open(arguments.out, "w") as out:
        out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "bimini_spu"\n*DATE "-"\n*VENDOR "-"\n*PROGRAM "stitch_spef.py"\n')
        out.write('*VERSION "1"\n*DESIGN_FLOW "PIN_CAP NONE"\n')
        for key in HEADER_KEYS:
            out.write(f"{key} {top.header[key]}\n")
        out.write("*L_UNIT 1 HENRY\n\n")
        for net in top.nets:
            pins = []
            caps = list(net.caps)
            resistors = list(net.resistors)
            total = net.total
            for pin in net.pins:
                instance, _, port = pin[0].partition(":")
                if instance not in instances:
                    pins.append(pin)
                    continue
                piece = pieces[lanes[instance]].get(port)
                if piece is None:
                    missing[instance] += 1
                    continue
                if len(piece.ports) > 1:
                    shared += 1
                total += piece.total
                for lane_pin in piece.pins:
                    pins.append([f"{instance}/{lane_pin[0]}"] + lane_pin[1:])
                for node, value in piece.caps:
                    caps.append((lane_node(node, piece, instance, net.name, numbers), value))
                for first, second, value in piece.resistors:
                    resistors.append((lane_node(first, piece, instance, net.name, numbers),
                                      lane_node(second, piece, instance, net.name, numbers), value))
            out.write(f"*D_NET {net.name} {total:g}\n*CONN\n")
            for port in net.ports:
                out.write("*P " + " ".join(port) + "\n")
            for pin in pins:
                out.write("*I " + " ".join(pin) + "\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                out.write(f"{index} {node} {value:g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(resistors, 1):
                out.write(f"{index} {first} {second} {value:g}\n")
            out.write("*END\n\n")

    print(f"stitch: {len(top.nets)} crossing nets written to {arguments.out}", flush=True)
    if shared:
        print(f"stitch: {shared} lane nets reach more than one lane pin", flush=True)
    for instance, count in sorted(missing.items()):
        print(f"stitch: {instance} has no parasitics behind {count} of its pins", flush=True)


if __name__ == "__main__":
    main()
