#!/usr/bin/env python3
# Register cut of a flattened RTLIL design

import argparse
import re
import sys


def parse_sig(text, widths):
    tokens = text.split()
    bits = []
    stack = [[]]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "{":
            stack.append([])
        elif token == "}":
            group = stack.pop()
            # concatenation lists the most significant part first
            merged = []
            for part in reversed(group):
                merged.extend(part)
            stack[-1].append(merged)
        elif re.match(r"^\d+'[01xzm\-]*$", token):
            width, value = token.split("'")
            part = [("c", ch) for ch in reversed(value)]
            stack[-1].append(part)
        elif re.match(r"^-?\d+$", token):
            value = int(token)
            part = [("c", "1" if (value >> k) & 1 else "0") for k in range(32)]
            stack[-1].append(part)
        else:
            name = token
            if i + 1 < len(tokens) and tokens[i + 1].startswith("["):
                select = tokens[i + 1][1:-1]
                i += 1
                if ":" in select:
                    high, low = (int(x) for x in select.split(":"))
                    part = [("w", name, k) for k in range(low, high + 1)]
                else:
                    part = [("w", name, int(select))]
            else:
                offset, width = widths[name]
                part = [("w", name, k) for k in range(offset, offset + width)]
            stack[-1].append(part)
        i += 1
    for part in stack[0]:
        bits.extend(part)
    return bits


def bit_text(bit):
    if bit[0] == "c":
        return "1'" + bit[1]
    return "%s [%d]" % (bit[1], bit[2])


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        root = item
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(item, item) != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            if ra[0] == "c":
                self.parent[rb] = ra
            else:
                self.parent[ra] = rb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--side", choices=["gold", "gate"], required=True)
    parser.add_argument("--top", default="spu_lane")
    parser.add_argument("--widen", action="append", default=[],
                        help="PREFIX:WIDTH:FACTOR, gate word names back to entries")
    parser.add_argument("--names", help="write the register names here")
    parser.add_argument("--module", help="name of the module written")
    parser.add_argument("--other", help="register names of the other side, to align the ports")
    parser.add_argument("--tie", action="append", default=[],
                        help="NAME=VALUE, a register that the other side replaced by a constant")
    args = parser.parse_args()

    widen_rules = []
    for rule in args.widen:
        prefix, width, factor = rule.rsplit(":", 2)
        widen_rules.append((prefix, int(width), int(factor)))

    lines = open(args.input).read().split("\n")

    # split out the top module
    start = lines.index("module \\" + args.top)
    stop = start + 1
    while lines[stop] != "end":
        stop += 1
    head = lines[:start]
    body = lines[start + 1:stop]
    tail = lines[stop + 1:]

    widths = {}
    ports = []
    port_numbers = []
    for line in body:
        stripped = line.strip()
        if stripped.startswith("wire "):
            words = stripped.split()
            name = words[-1]
            width = 1
            offset = 0
            if "width" in words:
                width = int(words[words.index("width") + 1])
            if "offset" in words:
                offset = int(words[words.index("offset") + 1])
            widths[name] = (offset, width)
            for kind in ("input", "output", "inout"):
                if kind in words:
                    port_numbers.append(int(words[words.index(kind) + 1]))

    # collect cells and connections
    cells = []
    connects = []
    kept = []
    index = 0
    pending_attributes = []
    while index < len(body):
        stripped = body[index].strip()
        if stripped.startswith("attribute "):
            pending_attributes.append(body[index])
            index += 1
            continue
        if stripped.startswith("cell "):
            _, kind, name = stripped.split(None, 2)
            cell = {"type": kind, "name": name, "params": [], "conns": {}, "lines": pending_attributes + [body[index]]}
            index += 1
            while body[index].strip() != "end":
                inner = body[index].strip()
                cell["lines"].append(body[index])
                if inner.startswith("connect "):
                    _, port, sig = inner.split(None, 2)
                    cell["conns"][port] = sig
                index += 1
            cell["lines"].append(body[index])
            cells.append(cell)
            pending_attributes = []
            index += 1
            continue
        if stripped.startswith("connect "):
            connects.append(stripped)
        else:
            kept.extend(pending_attributes)
            kept.append(body[index])
        pending_attributes = []
        index += 1

    # join aliased bits
    union = Union()
    for text in connects:
        rest = text[len("connect "):]
        # split the two sides of a connection
        depth = 0
        tokens = rest.split()
        sides = [[], []]
        side = 0
        for token_index, token in enumerate(tokens):
            sides[side].append(token)
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if depth == 0 and side == 0:
                following = tokens[token_index + 1] if token_index + 1 < len(tokens) else ""
                if not following.startswith("["):
                    side = 1
        left = parse_sig(" ".join(sides[0]), widths)
        right = parse_sig(" ".join(sides[1]), widths)
        for a, b in zip(left, right):
            union.join(a, b)
    buffers = [c for c in cells if c["type"] == "$_BUF_"]
    for cell in buffers:
        a = parse_sig(cell["conns"]["\\A"], widths)[0]
        y = parse_sig(cell["conns"]["\\Y"], widths)[0]
        union.join(a, y)

    # find the clock gates
    if args.side == "gold":
        gate_type, gate_ports = "\\cg_cell", ("\\clk", "\\en", "\\test_en", "\\gclk")
    else:
        gate_type, gate_ports = "\\ICGx1_ASAP7_75t_R", ("\\CLK", "\\ENA", "\\SE", "\\GCLK")
    clock_gates = {}
    for cell in cells:
        if cell["type"] == gate_type:
            clock, enable, test, gated = (parse_sig(cell["conns"][p], widths)[0] for p in gate_ports)
            clock_gates[union.find(gated)] = (clock, enable, test)

    new_wires = []
    new_cells = []
    new_connects = []
    counter = [0]

    def fresh():
        counter[0] += 1
        name = "$cut$%d" % counter[0]
        new_wires.append("  wire %s" % name)
        return (("w", name, 0), "%s [0]" % name)

    def gate_cell(kind, pins):
        counter[0] += 1
        new_cells.append("  cell %s $cut$cell$%d" % (kind, counter[0]))
        for pin, sig in pins.items():
            new_cells.append("    connect %s %s" % (pin, sig))
        new_cells.append("  end")

    def resolve(clock):
        # follow nested gates to the root clock, collecting enable terms
        terms = []
        root = union.find(clock)
        seen = 0
        while root in clock_gates:
            source, enable, test = clock_gates[root]
            terms.append((enable, test))
            root = union.find(source)
            seen += 1
            if seen > 8:
                sys.exit("clock gate loop")
        return root, terms

    next_port = [max(port_numbers) + 1 if port_numbers else 1]

    def add_port(name, direction):
        new_wires.append("  wire %s %d %s" % (direction, next_port[0], name))
        next_port[0] += 1

    ties = dict(item.split("=") for item in args.tie)
    other = None
    if args.other:
        other = set(open(args.other).read().split())
    register_names = []
    roots = {}
    for cell in cells:
        if cell["type"] not in ("$_DFF_P_", "$_DFF_N_"):
            continue
        if cell["type"] == "$_DFF_N_":
            sys.exit("negative edge flop %s" % cell["name"])
        clock = parse_sig(cell["conns"]["\\C"], widths)[0]
        data = parse_sig(cell["conns"]["\\D"], widths)[0]
        state = parse_sig(cell["conns"]["\\Q"], widths)[0]
        root, terms = resolve(clock)
        roots[root] = roots.get(root, 0) + 1

        # name the register
        wire = state[1]
        if args.side == "gate":
            match = re.match(r"^\\(.*)\$_[A-Z0-9_]+_\.IQ$", wire)
            if not match:
                sys.exit("unnamed gate flop %s" % wire)
            name = match.group(1)
            for prefix, width, factor in widen_rules:
                hit = re.match(r"^" + re.escape(prefix) + r"\[(\d+)\]\[(\d+)\]$", name)
                if hit:
                    word, bit = int(hit.group(1)), int(hit.group(2))
                    name = "%s[%d][%d]" % (prefix, word * factor + bit // width, bit % width)
        else:
            offset, width = widths[wire]
            name = wire[1:] if wire.startswith("\\") else wire
            if width > 1:
                name = "%s[%d]" % (name, state[2])
        register_names.append(name)

        # fold the clock gates into an enable
        next_text = bit_text(data)
        if terms:
            enable_bit = None
            for enable, test in terms:
                term_bit, term_text = fresh()
                gate_cell("$_OR_", {"\\A": bit_text(enable), "\\B": bit_text(test), "\\Y": term_text})
                if enable_bit is None:
                    enable_bit = term_text
                else:
                    both_bit, both_text = fresh()
                    gate_cell("$_AND_", {"\\A": enable_bit, "\\B": term_text, "\\Y": both_text})
                    enable_bit = both_text
            folded_bit, folded_text = fresh()
            gate_cell("$_MUX_", {"\\A": bit_text(state), "\\B": next_text, "\\S": enable_bit, "\\Y": folded_text})
            next_text = folded_text

        state_port = "\\S|" + name
        next_port_name = "\\N|" + name
        if name in ties:
            # hold the register at its constant and still compare its next state
            new_connects.append("  connect %s 1'%s" % (bit_text(state), ties[name]))
            add_port(next_port_name, "output")
            new_connects.append("  connect %s %s" % (next_port_name, next_text))
            cell["drop"] = True
            continue
        add_port(state_port, "input")
        new_connects.append("  connect %s %s" % (bit_text(state), state_port))
        if other is None or name in other:
            add_port(next_port_name, "output")
            new_connects.append("  connect %s %s" % (next_port_name, next_text))
        cell["drop"] = True

    # add unused state inputs for registers of the other side only
    if other is not None:
        for name in sorted(other - set(register_names)):
            if name in ties:
                add_port("\\N|" + name, "output")
                new_connects.append("  connect \\N|%s 1'%s" % (name, ties[name]))
            else:
                add_port("\\S|" + name, "input")

    # cut the macros
    for cell in cells:
        if cell["type"] != "\\fakeregfile_128x64":
            continue
        instance = cell["name"][1:]
        for pin, sig in cell["conns"].items():
            bits = parse_sig(sig, widths)
            for k, bit in enumerate(bits):
                label = "%s.%s[%d]" % (instance, pin[1:], k)
                if pin == "\\rdata_out":
                    port = "\\MO|" + label
                    add_port(port, "input")
                    new_connects.append("  connect %s %s" % (bit_text(bit), port))
                else:
                    port = "\\MI|" + label
                    add_port(port, "output")
                    new_connects.append("  connect %s %s" % (port, bit_text(bit)))
        cell["drop"] = True

    for cell in cells:
        if cell["type"] in (gate_type, "$scopeinfo"):
            cell["drop"] = True

    out = ["module \\" + (args.module or args.top)] + kept + new_wires
    for cell in cells:
        if not cell.get("drop"):
            out.extend(cell["lines"])
    out += new_cells
    out += ["  " + c for c in connects] + new_connects
    out += ["end", ""]
    open(args.output, "w").write("\n".join(out))

    if args.names:
        with open(args.names, "w") as handle:
            for name in register_names:
                handle.write(name + "\n")
    print("cut: %s side, %d registers, %d clock gates, clock roots %s" % (
        args.side, len(register_names), len(clock_gates),
        ", ".join("%s %d" % (bit_text(r), n) for r, n in roots.items())))


if __name__ == "__main__":
    main()
