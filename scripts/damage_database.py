# Damaged copy of a database

import argparse
import bisect
import re
import sys

import odb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-lane", help="lane instance to move east")
    parser.add_argument("--by-um", type=float, default=5.0)
    parser.add_argument("--slvt-fraction", type=float, help="share of logic cells to swap to SLVT")
    parser.add_argument("--late-clock", help="output port whose register gets a later clock")
    parser.add_argument("--clock-buffers", type=int, default=6)
    parser.add_argument("--strap-step", type=int, help="keep only every Nth M7 supply strap of each net")
    return parser.parse_args()


def move_lane(block, name, distance):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"damage: no instance {name}")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + round(distance * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus("FIRM")
    print(f"damage: moved {name} {distance} um east", flush=True)


def swap_to_slvt(database, block, fraction):
    logic = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
    wanted = int(fraction * len(logic))
    swapped = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    for inst in logic:
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        if not re.search(r"_ASAP7_75t_[LR]$", name):
            continue
        twin = database.findMaster(re.sub(r"_[LR]$", "_SL", name))
        if twin is None:
            continue
        inst.swapMaster(twin)
        swapped += 1
    print(f"damage: {swapped} of {len(logic)} logic cells are now SLVT", flush=True)


def driving_register(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        sys.exit(f"damage: no port {port}")
    net = bterm.getNet()
    for _ in range(8):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    sys.exit(f"damage: no register drives {port}")


# Put a chain of buffers between a port register and its clock net
def delay_clock(database, block, port, count):
    register = driving_register(block, port)
    clock_pin = register.findITerm("CLK")
    net = clock_pin.getNet()
    master = database.findMaster("BUFx2_ASAP7_75t_R")
    x, y = register.getLocation()
    clock_pin.disconnect()
    for index in range(count):
        buffer = odb.dbInst_create(block, master, f"damage_clock_buffer_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"damage_clock_net_{index}")
        buffer.findITerm("Y").connect(net)
    clock_pin.connect(net)
    print(f"damage: {count} buffers ahead of the clock of {register.getName()}, which drives {port}", flush=True)


# Remove M7 supply straps and the vias under them, leaving every Nth strap of each net
def thin_straps(block, step):
    for name in ("VDD", "VSS"):
        straps = []
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    straps.append(box)
        straps.sort(key=lambda box: box.xMin())
        removed = [box for index, box in enumerate(straps) if index % step]
        columns = [(box.xMin(), box.xMax(), box.yMin(), box.yMax()) for box in removed]
        starts = [column[0] for column in columns]
        vias = 0
        for swire in block.findNet(name).getSWires():
            for box in list(swire.getWires()):
                if not box.isVia():
                    continue
                index = bisect.bisect_right(starts, box.xMin()) - 1
                if index < 0:
                    continue
                x0, x1, y0, y1 = columns[index]
                if box.xMax() <= x1 and y0 <= box.yMin() and box.yMax() <= y1:
                    odb.dbSBox.destroy(box)
                    vias += 1
        for box in removed:
            odb.dbSBox.destroy(box)
        print(f"damage: {name} keeps {len(straps) - len(removed)} of {len(straps)} M7 straps, "
              f"{vias} vias removed with the others", flush=True)


def main():
    arguments = parse_arguments()
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    if arguments.move_lane:
        move_lane(block, arguments.move_lane, arguments.by_um)
    if arguments.slvt_fraction is not None:
        swap_to_slvt(database, block, arguments.slvt_fraction)
    if arguments.late_clock:
        delay_clock(database, block, arguments.late_clock, arguments.clock_buffers)
    if arguments.strap_step:
        thin_straps(block, arguments.strap_step)
    odb.write_db(database, arguments.out)
    print(f"damage: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
