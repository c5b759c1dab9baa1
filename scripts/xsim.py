#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim  # noqa: E402

TAG = "xsim"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb/xsim/xsim_tb.sv")
MACRO_MODEL = os.path.join(ROOT, "rtl/sim/fakeregfile_128x64.sv")
FLOP = re.compile(r"^(DFF|SDF)")


# The top's own RTL files, as its synthesis reads them
def top_files():
    command = [sys.executable, os.path.join(ROOT, "flow/bimini_spu/top_files.py"),
               os.path.join(ROOT, "design.json"), "bimini_spu", "spu_lane"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    files = [os.path.join(ROOT, line.strip()) for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not files:
        sim.fail(TAG, f"FAIL, the top's file list could not be read: {result.stderr.strip()}")
    return files


# Damage for the check's own failure run: the register behind a lane output loses its reset,
# because its D pin is fed from its own QN and so keeps its power-up value.
def drop_reset(design, module, port):
    nets = sim.Nets(design, module)
    frontier = [nets.find((port, None))]
    seen = set()
    while frontier:
        net = frontier.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for position, _ in nets.drivers.get(net, []):
            instance = module.instances[position]
            base = design.kit_base(instance.cell) or ""
            if FLOP.match(base):
                output = instance.connections.get("QN")
                instance.connections["D"] = list(output)
                sim.say(TAG, f"damaged copy: {instance.name.strip()} behind {port} has no reset")
                return
            for pin, bits in instance.connections.items():
                if not design.is_output(instance.cell, pin):
                    frontier += [nets.find(bit) for bit in bits if bit[0] != "'"]
    sim.fail(TAG, f"no register drives {port}")


def main():
    parser = argparse.ArgumentParser(description="Reset the top with its lanes and look for unknown control outputs")
    parser.add_argument("--lane-netlist", required=True, help="gate netlist of spu_lane")
    parser.add_argument("--top-netlist", help="gate netlist of bimini_spu, used in place of its RTL")
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--timeout", type=int, default=3600, help="limit for each tool, in seconds")
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="damage the simulated copy: remove the reset of the register behind a lane output")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlists = [args.lane_netlist] + ([args.top_netlist] if args.top_netlist else [])
    for path in netlists:
        if not os.path.isfile(path):
            sim.fail(TAG, f"FAIL, netlist {path} is missing")

    # Read the netlists
    try:
        modules = {}
        for path in netlists:
            modules.update(sim.read_netlist(path))
        design = sim.Design(modules, [MACRO_MODEL])
        design.check_cells()
    except sim.NetlistError as error:
        sim.fail(TAG, f"FAIL, {error}")
    if "spu_lane" not in modules:
        sim.fail(TAG, f"FAIL, no module spu_lane in {args.lane_netlist}")
    if args.drop_reset:
        drop_reset(design, modules["spu_lane"], args.drop_reset)

    # Write the simulation copy
    netlist = os.path.join(args.work, "netlist_sim.v")
    cells = os.path.join(args.work, "cells_sim.v")
    sim.write_simulation_netlist(design, netlist, cells)

    # Build and run the bench
    # Icarus cannot elaborate the assertions of the top's RTL, which index packed arrays with a loop
    # variable, so they are left out here. The function benches check them.
    if args.top_netlist:
        files = []
        sim.say(TAG, f"top from {args.top_netlist}, lanes from {args.lane_netlist}")
    else:
        files = top_files()
        sim.say(TAG, f"top from {len(files)} RTL files without assertions, lanes from {args.lane_netlist}")
    image = os.path.join(args.work, "xsim.vvp")
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "xsim_tb", BENCH] + files
    command += [netlist, cells, MACRO_MODEL] + sim.kit_model_paths()
    built, _ = sim.run(command, os.path.join(args.work, "build.log"), TAG, args.timeout)
    if not built:
        sim.fail(TAG, "FAIL, the bench did not build")
    log = os.path.join(args.work, "simulation.log")
    finished, seconds = sim.run(["vvp", "-n", image], log, TAG, args.timeout)

    # Read the verdict of each reset
    verdict = None
    phases = 0
    with open(log) as handle:
        for line in handle:
            if line.startswith("xsim: BENCH"):
                verdict = line.strip()
            elif line.startswith("xsim: "):
                print(line.rstrip())
                phases += bool(re.search(r": (PASS|FAIL)$", line.strip()))
    if not finished or verdict is None or phases != 3:
        sim.fail(TAG, f"FAIL, the simulation gave no verdict for every reset, see {log}")
    if verdict != "xsim: BENCH PASS":
        sim.fail(TAG, f"FAIL, control outputs are unknown after reset ({seconds:.0f} s)")
    sim.say(TAG, f"PASS, no control output is unknown after any reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
