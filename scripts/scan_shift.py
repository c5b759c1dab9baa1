#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

TAG = "scan"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
MACRO_MODEL = os.path.join(ROOT, "rtl/sim/fakeregfile_128x64.sv")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
MAX_HOPS = 64


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.latches = 0
        self.inversions = 0
        self.fault = None


class Tracer:
    def __init__(self, design):
        self.design = design
        self.nets = {}

    def module_nets(self, name):
        if name not in self.nets:
            self.nets[name] = sim.Nets(self.design, self.design.modules[name])
        return self.nets[name]

    # Find the chain elements that a net reaches through buffers and inverters
    def targets(self, module, nets, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        for _ in range(MAX_HOPS):
            following = []
            for current, parity in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for port_bit in nets.port_of.get(current, []):
                    if port_bit[0] == "scan_out":
                        found.append(("port", None, port_bit, parity))
                for position, pin_bit in nets.loads.get(current, []):
                    instance = module.instances[position]
                    pin = pin_bit[0]
                    if instance.cell in self.design.modules:
                        if pin == "scan_in":
                            found.append(("child", position, pin_bit, parity))
                        continue
                    base = self.design.kit_base(instance.cell)
                    if base is None:
                        continue
                    if SCAN_FLOP.match(base) and pin == "SI":
                        found.append(("flop", position, pin_bit, parity))
                    elif LATCH.match(base) and pin == "D":
                        found.append(("latch", position, pin_bit, parity))
                    elif BUFFER.match(base) or INVERTER.match(base):
                        output = instance.connections.get("Y")
                        if output:
                            following.append((nets.find(output[0]), parity ^ bool(INVERTER.match(base))))
            if not following:
                return found
            frontier = following
        return found

    # Follow one chain from an input port bit to an output port bit of a module
    def follow(self, module_name, start, chain, prefix):
        module = self.design.modules[module_name]
        nets = self.module_nets(module_name)
        net = nets.find(start)
        visited = set()
        while True:
            found = self.targets(module, nets, net)
            if len(found) != 1:
                names = ", ".join(self.describe(module, item) for item in found[:4]) or "nothing"
                chain.fault = f"{prefix}{sim.bit_text(start).strip()} chain splits or ends at {names}"
                return None
            kind, position, pin_bit, parity = found[0]
            chain.inversions += parity
            if kind == "port":
                return pin_bit
            if position in visited:
                chain.fault = f"{prefix}{module.instances[position].name} is reached twice"
                return None
            visited.add(position)
            instance = module.instances[position]
            if kind == "flop":
                chain.flops.append(prefix + instance.name)
                chain.inversions += 1
                output = instance.connections.get("QN")
            elif kind == "latch":
                chain.latches += 1
                output = instance.connections.get("Q")
            else:
                end = self.follow(instance.cell, pin_bit, chain, prefix + instance.name.lstrip("\\") + "/")
                if end is None:
                    return None
                output = self.pin_net(instance, end)
            if not output:
                chain.fault = f"{prefix}{instance.name} drives no net"
                return None
            net = nets.find(output[0])

    def pin_net(self, instance, port_bit):
        child = self.design.modules[instance.cell]
        name, _ = port_bit
        bits = instance.connections.get(name, [])
        offset = child.port_bits(name).index(port_bit)
        return [bits[offset]] if offset < len(bits) else []

    def describe(self, module, item):
        kind, position, pin_bit, _ = item
        if kind == "port":
            return sim.bit_text(pin_bit).strip()
        return f"{module.instances[position].name.strip()}/{pin_bit[0]}"

    def chains(self, top, width):
        result = []
        for number in range(width):
            chain = Chain(number)
            end = self.follow(top, ("scan_in", number), chain, "")
            if end is not None and end != ("scan_out", number):
                chain.fault = f"chain ends at {sim.bit_text(end).strip()}"
            result.append(chain)
        return result


def scan_width(module):
    span = module.ranges.get("scan_in")
    if span is None or "scan_out" not in module.ranges:
        sim.fail(TAG, f"{module.name} has no scan_in and scan_out buses")
    return abs(span[0] - span[1]) + 1


# Damage for the check's own failure run: the scan enable of the middle flop of a chain is tied low
def tie_scan_enable(design, top, chain):
    if not chain.flops:
        sim.fail(TAG, f"chain {chain.number} has no flop to damage")
    path = chain.flops[len(chain.flops) // 2].split("/")
    module = design.modules[top]
    for step in path[:-1]:
        instance = next(item for item in module.instances if item.name.lstrip("\\") == step)
        module = design.modules[instance.cell]
    flop = next(item for item in module.instances if item.name == path[-1])
    flop.connections["SE"] = [("'", "0")]
    sim.say(TAG, f"damaged copy: scan enable of {'/'.join(path)} tied low, in chain {chain.number}")


# A model of a block for the shift: each of its chains, as traced in its netlist, becomes a shift
# register of the same length and inversion on the block's clk, which the bench runs in phase with
# ring_clk, so that a lockup latch adds no cycle. Every other output is held at 0. The block's
# own chains shift through its netlist in the block's own run.
def block_model(design, tracer, name):
    if name not in design.modules:
        sim.fail(TAG, f"FAIL, no module {name} to model")
    module = design.modules[name]
    width = scan_width(module)
    chains = tracer.chains(name, width)
    lines = [f"// Shift model of {name}, written by scripts/scan_shift.py from its traced chains",
             f"module {name} ({', '.join(module.ports)});"]
    for port in module.ports:
        span = module.ranges.get(port)
        size = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {module.directions[port]}{size} {port};")
    for chain in chains:
        if chain.fault:
            sim.fail(TAG, f"FAIL, chain {chain.number} of {name} is broken: {chain.fault}")
        length = len(chain.flops)
        if length < 2:
            sim.fail(TAG, f"FAIL, chain {chain.number} of {name} has {length} flops")
        lines += [f"  reg [{length - 1}:0] chain_{chain.number};",
                  f"  always @(posedge clk) if (scan_en) chain_{chain.number} <= "
                  f"{{chain_{chain.number}[{length - 2}:0], scan_in[{chain.number}]}};",
                  f"  assign scan_out[{chain.number}] = chain_{chain.number}[{length - 1}] ^ 1'b{chain.inversions % 2};"]
        sim.say(TAG, f"{name} chain {chain.number} modelled: {length} flops, "
                     f"{'inverting' if chain.inversions % 2 else 'non-inverting'}")
    for port in module.ports:
        if module.directions[port] == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule\n")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist, the top first and then the netlists of its blocks")
    parser.add_argument("--top", required=True, help="spu_lane or bimini_spu")
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--timeout", type=int, default=14400, help="limit for each tool, in seconds")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator's compile jobs")
    parser.add_argument("--tie-scan-enable", type=int, metavar="CHAIN",
                        help="damage the simulated copy: tie low the scan enable of one flop of CHAIN")
    parser.add_argument("--block-model", metavar="MODULE",
                        help="simulate each instance of MODULE as shift registers of its traced chains")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in args.netlist:
        if not os.path.isfile(path):
            sim.fail(TAG, f"FAIL, netlist {path} is missing")

    # Read the netlists
    modules = {}
    try:
        for path in args.netlist:
            for name, module in sim.read_netlist(path).items():
                if name in modules:
                    sim.fail(TAG, f"FAIL, module {name} is defined twice")
                modules[name] = module
        design = sim.Design(modules, [MACRO_MODEL])
        design.check_cells()
    except sim.NetlistError as error:
        sim.fail(TAG, f"FAIL, {error}")
    if args.top not in modules:
        sim.fail(TAG, f"FAIL, no module {args.top} in the netlists")

    # Trace every chain
    tracer = Tracer(design)
    width = scan_width(modules[args.top])
    chains = tracer.chains(args.top, width)
    broken = [chain for chain in chains if chain.fault]
    for chain in chains:
        if chain.fault:
            sim.say(TAG, f"chain {chain.number} FAIL in the netlist: {chain.fault}")
        else:
            sim.say(TAG, f"chain {chain.number} traced: {len(chain.flops)} flops, {chain.latches} lockup latches, "
                         f"{chain.inversions} inversions, {'inverting' if chain.inversions % 2 else 'non-inverting'}")
    if broken:
        sim.fail(TAG, f"FAIL, {len(broken)} of {width} chains are broken in the netlist")

    if args.tie_scan_enable is not None:
        tie_scan_enable(design, args.top, chains[args.tie_scan_enable])

    # Write the simulation copy
    netlist = os.path.join(args.work, "netlist_sim.v")
    cells = os.path.join(args.work, "cells_sim.v")
    if args.block_model:
        model = block_model(design, tracer, args.block_model)
        del design.modules[args.block_model]
        sim.write_simulation_netlist(design, netlist, cells)
        with open(netlist, "a") as handle:
            handle.write(model)
    else:
        sim.write_simulation_netlist(design, netlist, cells)
    sources = [BENCH, netlist, cells, MACRO_MODEL] + sim.kit_model_paths()
    defines = [f"SCAN_CHAINS={width}"] + (["SCAN_TOP"] if args.top == "bimini_spu" else [])

    # Build and run the bench
    plusargs = []
    for chain in chains:
        plusargs += [f"+length{chain.number}={len(chain.flops)}", f"+invert{chain.number}={chain.inversions % 2}"]
    log = os.path.join(args.work, "simulation.log")
    if args.simulator == "icarus":
        image = os.path.join(args.work, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"]
        command += [f"-D{define}" for define in defines] + sources
        built, _ = sim.run(command, os.path.join(args.work, "build.log"), TAG, args.timeout)
        run_command = ["vvp", "-n", image] + plusargs
    else:
        objects = os.path.join(args.work, "obj")
        # Verilator joins its C++ files into as many units as it has jobs, so two jobs compiled the
        # top's bench as two units of about 50 MB each, in 1,748 s of its 1,946 s.
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift_tb"]
        command += [f"-D{define}" for define in defines] + sources
        built, _ = sim.run(command, os.path.join(args.work, "build.log"), TAG, args.timeout)
        run_command = [os.path.join(objects, "scan_shift_tb")] + plusargs
    if not built:
        sim.fail(TAG, "FAIL, the bench did not build")
    finished, seconds = sim.run(run_command, log, TAG, args.timeout)

    # Read the verdict of each chain
    results = {}
    verdict = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) length (\d+) .*: (PASS|FAIL)$", line.strip())
            if match:
                results[int(match.group(1))] = (int(match.group(2)), match.group(3))
                print(line.rstrip())
            elif line.startswith("scan: BENCH"):
                verdict = line.strip()
    missing = [chain.number for chain in chains if chain.number not in results]
    failed = [number for number, (_, result) in results.items() if result != "PASS"]
    if not finished or verdict is None or missing:
        sim.fail(TAG, f"FAIL, the simulation gave no verdict for chains {missing or 'any'}, see {log}")
    if failed or verdict != "scan: BENCH PASS":
        sim.fail(TAG, f"FAIL, {len(failed)} of {width} chains did not return their pattern "
                      f"({', '.join(map(str, failed))}), {seconds:.0f} s")
    sim.say(TAG, f"PASS, {width} chains of {args.top} shift their patterns ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
