# Gate netlists for simulation

import os
import re
import subprocess
import sys
import time

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "$FLOW_HOME"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# The kit's sequential models switch in zero time, and a gated or buffered clock reaches its
# flops some delta cycles apart, so a flop can see the new value of its neighbour. Every flop
# and latch output is therefore delayed by 20 ps in simulation, with clock cells left at zero.
OUTPUT_DELAY_NS = 0.02

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = []
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand(name, self.ranges.get(name))


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def expand(name, span):
    if span is None:
        return [(name, None)]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def bit_text(bit):
    name, index = bit
    if name == "'":
        return f"1'b{index}"
    if index is None:
        return name + (" " if name.startswith("\\") else "")
    return f"{name}{' ' if name.startswith(chr(92)) else ''}[{index}]"


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if base == 2:
        bits = digits
    elif set(digits) <= set("0123456789abcdef"):
        bits = bin(int(digits, base))[2:]
    elif base == 16:
        bits = "".join(4 * digit if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        raise NetlistError(f"constant {text} is not supported")
    width = int(width) if width else max(len(bits), 1)
    bits = bits.rjust(width, "0")[-width:]
    return [("'", bit) for bit in bits]


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"{path}: cannot read {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                self.tokens.append(match.group(kind))
        if position != len(text):
            raise NetlistError(f"{path}: cannot read {text[position:position + 40]!r}")
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected}, found {token} near token {self.at}")
        self.at += 1
        return token

    def span(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return expand(token, (first, second))
            self.take("]")
            return [(token, first)]
        return expand(token, module.ranges.get(token))

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            self.body(module)
            result[module.name] = module
        return result

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                span = self.span()
                while True:
                    name = self.take()
                    module.ranges[name] = span
                    if token == "wire":
                        module.wires.append(name)
                    else:
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            else:
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on {token} are not supported")
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(token, name, connections))


def read_netlist(path):
    start = time.time()
    with open(path) as handle:
        text = handle.read()
    modules = Reader(text, path).modules()
    cells = sum(len(module.instances) for module in modules.values())
    say("netlist", f"read {path}: {len(modules)} modules, {cells} instances in {time.time() - start:.1f} s")
    return modules


# Kit cell models

class CellModel:
    def __init__(self, name, ports, outputs):
        self.name = name
        self.ports = ports
        self.outputs = outputs


def read_kit_models():
    models = {}
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
    for file in KIT_FILES:
        path = os.path.join(KIT_MODELS, file)
        if not os.path.isfile(path):
            raise NetlistError(f"kit cell model {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            ports = [port.strip() for port in match.group(2).split(",")]
            outputs = set()
            for line in re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.MULTILINE):
                outputs.update(name.strip() for name in line.split(","))
            models[match.group(1)] = CellModel(match.group(1), ports, outputs)
    return models


def macro_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"module\s+(\w+)", text).group(1)
    outputs = set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]+\])?\s*(\w+)", text))
    return module, outputs


# Netlist modules with the direction of every pin they use
class Design:
    def __init__(self, modules, macro_models):
        self.modules = modules
        self.kit = read_kit_models()
        self.macros = {}
        for path in macro_models:
            name, outputs = macro_ports(path)
            self.macros[name] = outputs

    def kit_base(self, cell):
        match = CELL_NAME.match(cell)
        if not match:
            return None
        base = f"{match.group(1)}_ASAP7_75t_R"
        return base if base in self.kit else None

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        if cell in self.macros:
            return pin in self.macros[cell]
        base = self.kit_base(cell)
        if base is None:
            raise NetlistError(f"cell {cell} has no simulation model")
        return pin in self.kit[base].outputs

    def check_cells(self):
        missing = set()
        for module in self.modules.values():
            for instance in module.instances:
                cell = instance.cell
                if cell in self.modules or cell in self.macros or self.kit_base(cell):
                    continue
                if PHYSICAL_CELLS.match(cell) and not instance.connections:
                    continue
                missing.add(cell)
        if missing:
            raise NetlistError(f"cells without a simulation model: {' '.join(sorted(missing))}")


# Connectivity of one module

class Nets:
    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for position, instance in enumerate(module.instances):
            for pin, bits in instance.connections.items():
                for offset, bit in enumerate(bits):
                    pin_bit = self.pin_bit(instance, pin, offset, len(bits))
                    net = self.find(bit)
                    if design.is_output(instance.cell, pin):
                        self.drivers.setdefault(net, []).append((position, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((position, pin_bit))
        self.port_of = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def pin_bit(self, instance, pin, offset, width):
        child = self.design.modules.get(instance.cell)
        if child is None:
            return (pin, None) if width == 1 else (pin, width - 1 - offset)
        return child.port_bits(pin)[offset]

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            following = self.parent[bit]
            self.parent[bit] = root
            bit = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first[0] == "'":
            first, second = second, first
        self.parent[first] = second


# Simulation copy

def sim_cell_name(cell, kit_base, sequential):
    if kit_base == cell and not sequential:
        return cell
    return f"sim_{cell}"


def write_wrappers(design, cells, path):
    lines = ["// Kit cells of every threshold flavour, on the kit's own models", "`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        base = design.kit_base(cell)
        model = design.kit[base]
        sequential = bool(SEQUENTIAL.match(cell))
        name = sim_cell_name(cell, base, sequential)
        if name == cell:
            continue
        lines.append(f"module {name} ({', '.join(model.ports)});")
        for port in model.ports:
            lines.append(f"  {'output' if port in model.outputs else 'input'} {port};")
        connections = []
        for port in model.ports:
            if port in model.outputs and sequential:
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_module(design, module, handle, block):
    handle.write(f"module {module.name} ({', '.join(module.ports)});\n")
    if block:
        # Keep one copy of a block that is placed many times, or Verilator inlines every copy.
        handle.write("  /* verilator no_inline_module */\n")
    for name in module.ports:
        span = module.ranges.get(name)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        handle.write(f"  {module.directions[name]}{width} {bit_text((name, None))};\n")
    for name in module.wires:
        if name in module.directions:
            continue
        span = module.ranges.get(name)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        handle.write(f"  wire{width} {bit_text((name, None))};\n")
    for left, right in module.assigns:
        handle.write(f"  assign {bit_text(left)} = {bit_text(right)};\n")
    # Rename an instance that shares its name with a net, which Verilog does not allow
    names = set(module.wires) | set(module.ports)
    dropped = 0
    for instance in module.instances:
        cell = instance.cell
        if PHYSICAL_CELLS.match(cell) and not instance.connections:
            dropped += 1
            continue
        base = design.kit_base(cell)
        if base:
            cell = sim_cell_name(cell, base, bool(SEQUENTIAL.match(cell)))
        pins = []
        for pin, bits in instance.connections.items():
            if len(bits) == 1:
                pins.append(f".{pin}({bit_text(bits[0])})")
            else:
                pins.append(f".{pin}({{{', '.join(bit_text(bit) for bit in bits)}}})")
        name = instance.name + "_cell" if instance.name in names else instance.name
        handle.write(f"  {cell} {bit_text((name, None))} ({', '.join(pins)});\n")
    handle.write("endmodule\n\n")
    return dropped


def write_simulation_netlist(design, path, wrapper_path):
    cells = set()
    dropped = 0
    blocks = {instance.cell for module in design.modules.values() for instance in module.instances}
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for module in design.modules.values():
            dropped += write_module(design, module, handle, module.name in blocks)
            cells.update(instance.cell for instance in module.instances if design.kit_base(instance.cell))
    write_wrappers(design, cells, wrapper_path)
    say("netlist", f"wrote {path} with {len(cells)} cell types, {dropped} physical cells left out")


def kit_model_paths():
    return [os.path.join(KIT_MODELS, file) for file in KIT_FILES]


# Icarus

def run(command, log, tag, timeout):
    say(tag, " ".join(command[:3]) + (" ..." if len(command) > 3 else ""))
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            say(tag, f"timed out after {timeout} s, see {log}")
            return False, time.time() - start
        except FileNotFoundError:
            say(tag, f"{command[0]} is not installed")
            return False, time.time() - start
    seconds = time.time() - start
    if result.returncode != 0:
        say(tag, f"{command[0]} stopped with status {result.returncode} after {seconds:.0f} s, see {log}")
        with open(log) as handle:
            for line in handle.read().splitlines()[-15:]:
                print(f"  {line}")
        return False, seconds
    say(tag, f"{command[0]} done in {seconds:.0f} s")
    return True, seconds


def fail(tag, text):
    say(tag, text)
    sys.exit(1)
