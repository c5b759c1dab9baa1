# Lane floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
import settings  # noqa: E402

# Utilization band around the settings' target
# The placed lane holds more than the synthesized netlist: SDFHx1 is 0.073 um2 larger than
# DFFHQNx1, which alone adds about 6 points, and taps and repair buffers add one or two more.
UTILIZATION_BELOW = 0.04
UTILIZATION_ABOVE = 0.10

TAP_REACH_UM = 30.0
CHAIN_BALANCE = 0.15

failures = []


def result(name, passed, detail):
    print(f"check: {'pass' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=["global", "placed"], default="placed")
    parser.add_argument("--turn-macro", type=int, default=None,
                        help="turn this slot's macro by 180 degrees in memory first, to show a failure")
    return parser.parse_args()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def slot_order(macros):
    numbers = [re.findall(r"\d+", inst.getName()) for inst in macros]
    varying = [i for i in range(min(len(n) for n in numbers))
               if len({n[i] for n in numbers}) == len(macros)]
    if not varying:
        raise RuntimeError("no slot index in the macro instance names")
    return sorted(macros, key=lambda inst: int(re.findall(r"\d+", inst.getName())[varying[0]]))


def check_settings(lane):
    signal_top = lane["signal_layers"].split("-")[-1]
    clock_top = lane["clock_layers"].split("-")[-1]
    stack = (lane["stack_bottom_layer"], lane["stack_top_layer"])
    result("routing layers", stack == ("M1", "M6") and signal_top == "M6" and clock_top == "M6",
           f"stack {stack[0]}-{stack[1]}, signals {lane['signal_layers']}, clocks {lane['clock_layers']}")


def check_outline(block, lane, dbu):
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    result("outline", abs(width - lane["die_width"]) < 1e-3 and abs(height - lane["die_height"]) < 1e-3,
           f"{width:.3f} x {height:.3f} um, settings {lane['die_width']:.3f} x {lane['die_height']:.3f}")


def check_macros(block, lane, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == lane["macro_master"]]
    result("macro count", len(macros) == 8, f"{len(macros)} {lane['macro_master']}")
    if len(macros) != 8:
        return []
    macros = slot_order(macros)
    core = block.getCoreArea()
    site = round(lane["site_width"] * dbu)
    row = round(lane["row_height"] * dbu)
    track = round(lane["pin_track_pitch"] * dbu)
    problems = []
    for slot, inst in enumerate(macros):
        box = inst.getBBox()
        want = "MY" if slot % 2 == 0 else "R0"
        if inst.getOrient() != want:
            problems.append(f"slot {slot} is {inst.getOrient()}, not {want}")
        die = block.getDieArea()
        if box.yMin() != die.yMin():
            problems.append(f"slot {slot} is not on the south edge")
        if (box.xMin() - core.xMin()) % site or (box.yMin() - core.yMin()) % row or box.yMin() % track:
            problems.append(f"slot {slot} is off the placement grid or its pins off the M4 tracks")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"slot {slot} is {inst.getPlacementStatus()}")
        if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and box.yMax() <= core.yMax()):
            problems.append(f"slot {slot} leaves the outline")
    for slot in range(7):
        if macros[slot].getBBox().xMax() > macros[slot + 1].getBBox().xMin():
            problems.append(f"slots {slot} and {slot + 1} overlap or are out of order")
    result("macros", not problems, "; ".join(problems) or "8 macros in mirrored pairs on the south edge, "
           "pin edges facing each pair's channel, on grid")
    return macros


def pin_edge(inst):
    box = inst.getBBox()
    return box.xMax() if inst.getOrient() == "MY" else box.xMin()


def check_keepouts(block, lane, dbu, macros):
    keepout = round(lane["macro_pin_keepout"] * dbu)
    top = round(lane["macro_top_keepout"] * dbu)
    zones = []
    for inst in macros:
        box = inst.getBBox()
        edge = pin_edge(inst)
        if inst.getOrient() == "MY":
            zones.append((edge, box.yMin(), edge + keepout, box.yMax() + top))
        else:
            zones.append((edge - keepout, box.yMin(), edge, box.yMax() + top))
        zones.append((box.xMin(), box.yMax(), box.xMax(), box.yMax() + top))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
                break
    result("keep-outs", not intruders,
           f"{len(intruders)} cells inside the macro keep-outs {intruders[:3]}" if intruders else
           f"pin edges {lane['macro_pin_keepout']} um and tops {lane['macro_top_keepout']} um clear")


def buses(block):
    groups = defaultdict(dict)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName())
        groups[match.group(1)][int(match.group(2) or 0)] = bterm
    return groups


def pin_box(bterm):
    pins = bterm.getBPins()
    if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
        return None
    return pins[0].getBoxes()[0]


def check_pins(block, lane, dbu, macros):
    die = block.getDieArea()
    problems = []
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    layers = {box.getTechLayer().getName() for bterm in supplies for pin in bterm.getBPins() for box in pin.getBoxes()}
    result("supply pins", len(supplies) == 2 and layers == {lane["stack_top_layer"]},
           f"{[bterm.getName() for bterm in supplies]} on {sorted(layers)}")
    signals = [bterm for bterm in block.getBTerms() if bterm not in supplies]
    for bterm in signals:
        box = pin_box(bterm)
        if box is None:
            problems.append(f"{bterm.getName()} has no single pin shape")
        elif box.getTechLayer().getName() != lane["pin_layer"]:
            problems.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
        elif box.yMax() != die.yMax():
            problems.append(f"{bterm.getName()} off the north edge")
    result("pin sides", not problems,
           "; ".join(problems[:5]) or f"{len(signals)} pins on {lane['pin_layer']} on the north edge")
    if problems:
        return

    disorder = []
    for name, bits in buses(block).items():
        xs = [pin_box(bits[index]).xMin() for index in sorted(bits)]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            disorder.append(name)
    result("bus order", not disorder, f"out of order: {disorder}" if disorder else
           "every bus ascends from west to east")

    out_data = buses(block)["out_data"]
    misplaced = []
    for slot, inst in enumerate(macros):
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        group = [(pin_box(out_data[64 * slot + bit]).xMin() + pin_box(out_data[64 * slot + bit]).xMax()) / 2
                 for bit in range(64)]
        middle = sorted(group)[32]
        nearest = min(range(8), key=lambda k: abs((macros[k].getBBox().xMin()
                                                   + macros[k].getBBox().xMax()) / 2 - middle))
        if nearest != slot:
            misplaced.append(f"slot {slot} centre {centre / dbu:.1f} um, pins at {middle / dbu:.1f} um")
    result("output slots", not misplaced, "; ".join(misplaced) or
           "out_data[64k+63:64k] stands above macro k for every slot")


def check_utilization(block, lane, dbu):
    core = block.getCoreArea()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            dx = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            dy = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            macros += max(0, dx) * max(0, dy) / dbu ** 2
        else:
            cells += master.getWidth() * master.getHeight() / dbu ** 2
    utilization = cells / (core.dx() * core.dy() / dbu ** 2 - macros)
    low = lane["target_utilization"] - UTILIZATION_BELOW
    high = lane["target_utilization"] + UTILIZATION_ABOVE
    result("utilization", low <= utilization <= high,
           f"{100 * utilization:.1f}% of the core outside the macros, allowed {100 * low:.0f} to {100 * high:.0f}%")


def check_taps(block, lane, dbu):
    row_height = round(lane["row_height"] * dbu)
    reach = TAP_REACH_UM * dbu
    taps = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            taps[box.yMin()].append((box.xMin() + box.xMax()) / 2)
    far = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP":
            continue
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        for rows in ((box.yMin(), box.yMin() + row_height), (box.yMin(), box.yMin() - row_height)):
            near = [x for y in rows for x in taps.get(y, [])]
            if not near or min(abs(x - centre) for x in near) > reach:
                far.append(inst.getName())
                break
    result("taps", not far, f"{len(far)} cells beyond {TAP_REACH_UM} um of a tap on one well {far[:3]}"
           if far else f"every cell within {TAP_REACH_UM} um of a tap on both wells")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        follow = inst.findITerm("CLK") or inst.findITerm("A")
        if follow is None:
            return None
        net = follow.getNet()
    return None


# Scan inputs, lockup latches and the chain's output port behind a net and its buffers
def chain_successors(net, chain):
    found = []
    nets = [net]
    for _ in range(16):
        following = []
        for current in nets:
            if any(bterm.getName() == f"scan_out[{chain}]" for bterm in current.getBTerms()):
                found.append(("port", None))
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin == "SI" or (pin == "D" and name.startswith("DLL")):
                    found.append(("cell", inst))
                elif name.startswith(("BUF", "INV", "HB")) and pin == "A":
                    output = inst.findITerm("Y")
                    if output is not None and output.getNet() is not None:
                        following.append(output.getNet())
        if not following:
            break
        nets = following
    return found


def check_chains(block, lane):
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    lengths = []
    problems = []
    for chain in range(lane["scan_chains"]):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        lockups = 0
        last = None
        previous_root = None
        reached = False
        while net is not None:
            step = chain_successors(net, chain)
            if step == [("port", None)]:
                reached = True
                break
            if len(step) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            inst = step[0][1]
            if inst.getMaster().getName().startswith("DLL"):
                lockups += 1
                net = inst.findITerm("Q").getNet()
                continue
            root = clock_root(inst.findITerm("CLK"))
            if previous_root is not None and root != previous_root and lockups == 0:
                problems.append(f"chain {chain} changes clock at {inst.getName()} without a lockup latch")
            if inst.getName() in seen:
                problems.append(f"chain {chain} visits {inst.getName()} twice")
                break
            seen.add(inst.getName())
            previous_root = root
            last = inst
            length += 1
            net = inst.findITerm("QN").getNet()
        if not reached:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
        if last is not None:
            source = last.findITerm("D").getNet()
            drivers = [it for it in source.getITerms() if it.isOutputSignal()] if source else []
            for driver in drivers:
                inst = driver.getInst()
                while inst.getMaster().getName().startswith(("INV", "BUF")):
                    upstream = [it for it in inst.findITerm("A").getNet().getITerms() if it.isOutputSignal()]
                    if not upstream:
                        break
                    inst = upstream[0].getInst()
                if inst.getMaster().getName().startswith(("SDFH", "DFF")) and \
                        clock_root(inst.findITerm("CLK")) != clock_root(last.findITerm("CLK")):
                    problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        print(f"check: chain {chain} has {length} flops and {lockups} lockup latches", flush=True)
    missing = len(scan_flops) - len(seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    unscanned = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN"))
    if unscanned:
        problems.append(f"{unscanned} flops not swapped to scan flops")
    if lengths and min(lengths) < (1 - CHAIN_BALANCE) * max(lengths):
        problems.append(f"chain lengths {lengths} differ by more than {int(100 * CHAIN_BALANCE)}%")
    result("scan chains", not problems, "; ".join(problems) or
           f"{len(lengths)} chains of {lengths} flops cover all {len(scan_flops)} scan flops")


def check_layers_used(block, lane):
    top = layer_number(lane["stack_top_layer"])
    high = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_number(layer.getName()) > top:
                    high.add(layer.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > top:
                    high.add(box.getTechLayer().getName())
    result("layers in use", not high, f"shapes above {lane['stack_top_layer']}: {sorted(high)}" if high else
           f"supplies and pins stay at or below {lane['stack_top_layer']}")


def main():
    arguments = parse_arguments()
    lane = settings.read(arguments.settings)
    print(f"check: {arguments.odb} at stage {arguments.stage}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if arguments.turn_macro is not None:
        macros = slot_order([inst for inst in block.getInsts()
                             if inst.getMaster().getName() == lane["macro_master"]])
        macros[arguments.turn_macro].setPlacementStatus("PLACED")
        macros[arguments.turn_macro].setOrient("R180")
        print(f"check: turned slot {arguments.turn_macro} to R180 in memory", flush=True)

    check_settings(lane)
    check_outline(block, lane, dbu)
    macros = check_macros(block, lane, dbu)
    check_pins(block, lane, dbu, macros)
    check_layers_used(block, lane)
    check_utilization(block, lane, dbu)
    check_chains(block, lane)
    if arguments.stage == "placed":
        check_keepouts(block, lane, dbu, macros)
        check_taps(block, lane, dbu)

    if failures:
        print(f"check: FAIL ({len(failures)} failed: {', '.join(failures)})", flush=True)
        sys.exit(1)
    print("check: PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a check that cannot run fails
        print(f"check: FAIL, could not run: {error!r}", flush=True)
        sys.exit(2)
