# Top floorplan and scan check

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
import settings as flow_settings  # noqa: E402

# Targets of the Bimini-SPU specification, sections Top, Floorplan and Ports
CHANNEL_MAX_UM = 12.0
SPINE_MIN_UM = 60.0
NOTCH_WIDTH_FRACTION = 1.0 / 3.0
NOTCH_HEIGHT_FRACTION = 0.4
BOTTOM_ROW = [0, 2, 4, 6, 7]
UPPER_ROW = [1, 3, 5]
TOP_LAYER = "M7"
HAUL_HOP_UM = 300.0
TOP_CHAINS = 4
LANE_CHAINS = 2

# Margins of the top floorplan
FRACTION_TOLERANCE = 0.01
LANE_HALO_UM = 1.0
REGISTER_REACH_UM = 20.0
SCAN_FLOP = "SDFH"
LOCKUP_LATCH = "DLLx"

failures = []
passes = []


def check(name, passed, detail=""):
    print(f"check: {name:44s} {'ok' if passed else 'FAIL'} {detail}", flush=True)
    (passes if passed else failures).append(name)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"check: {path} holds no block")
    return db, block


def move_pin(block, name, x_low, y_low, x_high, y_high):
    for bpin in block.findBTerm(name).getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            odb.dbBox.destroy(box)
            odb.dbBox.create(bpin, layer, x_low, y_low, x_high, y_high)


def damage(block):
    # Flip an upper lane, widen a channel, move an input pin to the west edge and an output
    # pin back onto the notch floor. The check must fail on this copy, which shows that it can.
    dbu = block.getDbUnitsPerMicron()
    lane = block.findInst("u_lane1")
    lane.setPlacementStatus("PLACED")
    lane.setOrient("R0")
    lane = block.findInst("u_lane2")
    x, y = lane.getLocation()
    lane.setPlacementStatus("PLACED")
    lane.setLocation(x + 5 * dbu, y)
    move_pin(block, "s0_axis_tvalid", 0, 120 * dbu, 200, 120 * dbu + 32)
    notch = [p for p in block.getDieAreaPolygon().getPoints()
             if 0 < p.getX() < block.getDieArea().xMax() and 0 < p.getY() < block.getDieArea().yMax()]
    if notch:
        x, y = notch[0].getX() + 10 * dbu, notch[0].getY()
        move_pin(block, "m0_axis_tvalid", x, y - 200, x + 32, y)
    print("check: database damaged in memory", flush=True)


def driving_flop(net):
    # Find the flop behind a port, through buffers and inverters
    for _ in range(8):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def lane_index(inst):
    match = re.fullmatch(r"u_lane(\d+)", inst.getName())
    return int(match.group(1)) if match else None


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("TOP_PLACE_DB", "")
    db, block = load(path)
    if os.environ.get("CHECK_TOP_DAMAGE") == "1":
        damage(block)
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu  # noqa: E731

    # Outline
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    corners = {(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()}
    notch = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
    check("die is an L with one inner corner", len(corners) == 6 and len(notch) == 1,
          f"{um(width):.2f} x {um(height):.2f} um, {len(corners)} corners")
    if len(notch) != 1:
        report()
    notch_x, notch_y = notch[0]
    northeast = (width, height) not in corners and (notch_x, height) in corners and (width, notch_y) in corners
    check("notch in the northeast corner", northeast, f"inner corner at ({um(notch_x):.2f}, {um(notch_y):.2f})")
    notch_width = (width - notch_x) / width
    notch_height = (height - notch_y) / height
    check("notch a third of the width", abs(notch_width - NOTCH_WIDTH_FRACTION) <= FRACTION_TOLERANCE,
          f"{100 * notch_width:.1f}%")
    check("notch 40% of the height", abs(notch_height - NOTCH_HEIGHT_FRACTION) <= FRACTION_TOLERANCE,
          f"{100 * notch_height:.1f}%")

    # Lanes
    lanes = {lane_index(inst): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    check("eight lanes u_lane0 to u_lane7", sorted(lanes) == list(range(8)), f"{sorted(lanes)}")
    if sorted(lanes) != list(range(8)):
        report()
    boxes = {index: inst.getBBox() for index, inst in lanes.items()}
    for index in BOTTOM_ROW:
        check(f"u_lane{index} in R0 on the bottom row", lanes[index].getOrient() == "R0"
              and boxes[index].yMin() == boxes[BOTTOM_ROW[0]].yMin(), lanes[index].getOrient())
    for index in UPPER_ROW:
        check(f"u_lane{index} in MX on the upper row", lanes[index].getOrient() == "MX"
              and boxes[index].yMin() == boxes[UPPER_ROW[0]].yMin(), lanes[index].getOrient())
    for upper, lower in zip(UPPER_ROW, BOTTOM_ROW):
        check(f"u_lane{upper} above u_lane{lower}", boxes[upper].xMin() == boxes[lower].xMin(),
              f"x {um(boxes[upper].xMin()):.3f} and {um(boxes[lower].xMin()):.3f}")
    for index, inst in sorted(lanes.items()):
        check(f"u_lane{index} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              inst.getPlacementStatus())

    # Channels
    for row in (BOTTOM_ROW, UPPER_ROW):
        for west, east in zip(row, row[1:]):
            channel = boxes[east].xMin() - boxes[west].xMax()
            check(f"channel u_lane{west} to u_lane{east}", 0 < channel <= CHANNEL_MAX_UM * dbu,
                  f"{um(channel):.3f} um")

    # Spine and notch floor
    bottom_top = max(boxes[index].yMax() for index in BOTTOM_ROW)
    upper_bottom = min(boxes[index].yMin() for index in UPPER_ROW)
    check("spine between the rows", upper_bottom - bottom_top >= SPINE_MIN_UM * dbu,
          f"{um(upper_bottom - bottom_top):.2f} um")
    check("notch floor clears the bottom row and spine", notch_y - bottom_top >= SPINE_MIN_UM * dbu,
          f"{um(notch_y - bottom_top):.2f} um")
    upper_east = max(boxes[index].xMax() for index in UPPER_ROW)
    check("upper row west of the notch", upper_east <= notch_x, f"ends at {um(upper_east):.2f} um")

    # Lane ports on track
    for index, inst in sorted(lanes.items()):
        off_track = 0
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            layers = [box.getTechLayer() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            if not layers or layers[0] is None or layers[0].getDirection() != "VERTICAL":
                continue
            grid = block.findTrackGrid(layers[0])
            box = iterm.getBBox()
            if grid is not None and (box.xMin() + box.xMax()) // 2 not in set(grid.getGridX()):
                off_track += 1
        check(f"u_lane{index} ports on track", off_track == 0, f"{off_track} off track")

    # Pin sides
    def pin_box(bterm):
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        return shapes[0] if shapes else None

    sides = {"south": [], "north": [], "notch": [], "west": [], "other": []}
    stream_in = {}
    stream_out = {}
    misplaced = []
    off_layer = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            misplaced.append(f"{name} has no pin")
            continue
        if box.yMin() == 0:
            side = "south"
        elif box.xMin() == 0:
            side = "west"
        elif box.yMax() == height and box.xMax() <= notch_x:
            side = "north"
        elif box.yMax() == notch_y and box.xMin() >= notch_x:
            side = "notch"
        else:
            side = "other"
        sides[side].append(name)
        center = (box.xMin() + box.xMax()) // 2
        match = re.fullmatch(r"s(\d)_axis_(\w+?)(?:\[(\d+)\])?", name)
        if match:
            stream = int(match.group(1))
            lane_box = boxes[2 * stream]
            if side != "south" or not lane_box.xMin() <= center <= lane_box.xMax():
                misplaced.append(f"{name} not on the south edge under u_lane{2 * stream}")
            stream_in.setdefault((stream, match.group(2)), []).append((int(match.group(3) or 0), center))
            continue
        match = re.fullmatch(r"m(\d)_axis_(\w+?)(?:\[(\d+)\])?", name)
        if match:
            if side != "north":
                misplaced.append(f"{name} not on the north edge west of the notch")
            over = [index for index in UPPER_ROW if boxes[index].xMin() <= center <= boxes[index].xMax()]
            if side == "north" and over and box.getTechLayer().getName() != TOP_LAYER:
                off_layer.append(f"{name} on {box.getTechLayer().getName()} over u_lane{over[0]}")
            stream_out.setdefault((int(match.group(1)), match.group(2)), []).append((int(match.group(3) or 0), center))
            continue
        if side != "west":
            misplaced.append(f"{name} not on the west edge")
    check("stream inputs south under lane 2i", not any(m.startswith("s") for m in misplaced),
          "; ".join(m for m in misplaced if m.startswith("s"))[:200])
    check("stream outputs north, west of the notch", not any(m.startswith("m") for m in misplaced),
          f"{len(sides['north'])} pins on the north edge "
          + "; ".join(m for m in misplaced if m.startswith("m"))[:200])
    check("stream outputs over an upper lane on M7", not off_layer,
          f"{len(off_layer)} off M7 " + "; ".join(off_layer[:2]))
    check("control, ring, clock and scan on the west", not any(m[0] not in "sm" for m in misplaced),
          "; ".join(m for m in misplaced if m[0] not in "sm")[:200])
    for label, buses in (("input", stream_in), ("output", stream_out)):
        disordered = []
        for (stream, field), bits in sorted(buses.items()):
            ordered = [center for _, center in sorted(bits)]
            if ordered != sorted(ordered):
                disordered.append(f"{stream}:{field}")
        check(f"{label} buses in bus order", not disordered, ",".join(disordered))

    # Routing layers
    tech = db.getTech()
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    values = flow_settings.read(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                             "bimini_spu", "settings.tcl"))
    layers_ok = (values.get("stack_top_layer") == TOP_LAYER and values.get("stack_bottom_layer") == "M1"
                 and str(values.get("signal_layers", "")).endswith(TOP_LAYER)
                 and str(values.get("clock_layers", "")).endswith(TOP_LAYER))
    check("settings route M1 to M7", layers_ok,
          f"stack {values.get('stack_bottom_layer')}-{values.get('stack_top_layer')}, "
          f"signals {values.get('signal_layers')}, clocks {values.get('clock_layers')}")
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    above.add(box.getTechLayer().getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if not wire.isVia() and layer.getRoutingLevel() > top_level:
                    above.add(layer.getName())
    check("no pin or supply above M7", not above, ",".join(sorted(above)))
    m7_straps = sum(1 for net in (block.findNet("VDD"), block.findNet("VSS")) if net is not None
                    for swire in net.getSWires() for wire in swire.getWires()
                    if not wire.isVia() and wire.getTechLayer().getName() == TOP_LAYER)
    check("M7 supply straps present", m7_straps > 0, f"{m7_straps} strap shapes")
    joins = {index: 0 for index in lanes}
    for net in (block.findNet("VDD"), block.findNet("VSS")):
        for swire in (net.getSWires() if net else []):
            for wire in swire.getWires():
                via = (wire.getBlockVia() or wire.getTechVia()) if wire.isVia() else None
                if via is None or via.getTopLayer().getName() != TOP_LAYER:
                    continue
                x, y = (wire.xMin() + wire.xMax()) // 2, (wire.yMin() + wire.yMax()) // 2
                for index, lane_box in boxes.items():
                    if lane_box.xMin() <= x <= lane_box.xMax() and lane_box.yMin() <= y <= lane_box.yMax():
                        joins[index] += 1
    check("every lane joined to the M7 straps", all(joins.values()),
          " ".join(f"{index}:{count}" for index, count in sorted(joins.items())))

    # Scan chains
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOP)}
    seen = set()

    def next_sinks(net):
        # sinks of a chain net, looking through buffers and inverters
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith(SCAN_FLOP) and pin == "SI":
                    found.append(("flop", inst))
                elif master.startswith(LOCKUP_LATCH) and pin == "D":
                    found.append(("latch", inst))
                elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                    found.append(("lane", f"{inst.getName()}/{pin}"))
                elif re.match(r"(BUF|INV|HB)", master) and len([i for i in inst.getITerms() if i.isInputSignal()]) == 1:
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            pending.append(output.getNet())
        return found

    for chain in range(TOP_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        latches = 0
        end = None
        broken = ""
        for _ in range(len(scan_flops) + 64):
            sinks = [sink for sink in next_sinks(net) if sink[0] != "port" or sink[1].startswith("scan_out")]
            if len(sinks) != 1:
                broken = f"after {length} flops, {len(sinks)} successors"
                break
            kind, item = sinks[0]
            if kind == "port":
                end = item
                break
            if kind == "lane":
                broken = f"runs into {item}"
                break
            if kind == "latch":
                latches += 1
                net = item.findITerm("Q").getNet()
                continue
            if item.getName() in seen:
                broken = f"{item.getName()} in two chains"
                break
            seen.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
        check(f"top chain {chain}", end == f"scan_out[{chain}]" and length > 0,
              f"{length} flops, {latches} lockup latches, ends at {end} {broken}")
    off_chain = sorted(scan_flops - seen)
    check("every scan flop on a top chain", not off_chain,
          f"{len(seen)} of {len(scan_flops)} {' '.join(off_chain[:4])}")
    for index in range(8):
        for part in range(LANE_CHAINS):
            port = 4 + LANE_CHAINS * index + part
            bterm = block.findBTerm(f"scan_in[{port}]")
            into = next_sinks(bterm.getNet()) if bterm else []
            lane_pin = lanes[index].findITerm(f"scan_out[{part}]")
            out_of = next_sinks(lane_pin.getNet()) if lane_pin else []
            check(f"lane chain scan_in[{port}] through u_lane{index}",
                  into == [("lane", f"u_lane{index}/scan_in[{part}]")] and out_of == [("port", f"scan_out[{port}]")])

    # Placement
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    check("every cell placed", unplaced == 0, f"{unplaced} unplaced")

    # Lane keep-outs
    halo = int(LANE_HALO_UM * dbu)
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for index, lane_box in boxes.items():
            if (box.xMax() > lane_box.xMin() - halo and box.xMin() < lane_box.xMax() + halo
                    and box.yMax() > lane_box.yMin() - halo and box.yMin() < lane_box.yMax() + halo):
                intruders.append(f"{inst.getName()} at u_lane{index}")
                break
    check("no cell within a lane's keep-out", not intruders, "; ".join(intruders[:3]))

    # Haul stages from each merge to its FIFO
    for pair in range(4):
        stage_points = {}
        merge_points = []
        fifo_points = []
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            box = inst.getBBox()
            point = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            match = re.match(rf"u_haul{pair}\.g_stage\[(\d+)\]", name)
            if match:
                stage_points.setdefault(int(match.group(1)), []).append(point)
            elif name.startswith(f"u_merge{pair}."):
                merge_points.append(point)
            elif name.startswith(f"u_fifo{pair}.g_slot"):
                fifo_points.append(point)
        if not merge_points or not fifo_points:
            check(f"pair {pair} haul hops at most {HAUL_HOP_UM:.0f} um", False,
                  f"{len(merge_points)} merge cells, {len(fifo_points)} FIFO slot cells")
            continue
        centre = lambda points: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))  # noqa: E731
        points = [centre(merge_points)] + [centre(p) for _, p in sorted(stage_points.items())] + [centre(fifo_points)]
        hops = [abs(bx - ax) + abs(by - ay) for (ax, ay), (bx, by) in zip(points, points[1:])]
        check(f"pair {pair} haul hops at most {HAUL_HOP_UM:.0f} um", max(hops) <= HAUL_HOP_UM * dbu,
              f"{len(stage_points)} stages, hops " + " ".join(f"{um(hop):.0f}" for hop in hops))

    # Output registers under their pins
    # A lane between a register and its pin is crossed on M7, so the lane and its keep-outs are not
    # counted in the reach.
    for stream in range(4):
        far = []
        count = 0
        for bterm in block.getBTerms():
            if not bterm.getName().startswith(f"m{stream}_axis_") or bterm.getIoType() != "OUTPUT":
                continue
            flop = driving_flop(bterm.getNet())
            if flop is None:
                continue
            count += 1
            pin = bterm.getBBox()
            box = flop.getBBox()
            pin_x = (pin.xMin() + pin.xMax()) // 2
            flop_x = (box.xMin() + box.xMax()) // 2
            crossed = sum(lane_box.yMax() - lane_box.yMin() + 2 * halo for lane_box in boxes.values()
                          if lane_box.xMin() <= pin_x <= lane_box.xMax() and box.yMax() <= lane_box.yMin()
                          and lane_box.yMax() <= pin.yMin())
            if abs(flop_x - pin_x) > REGISTER_REACH_UM * dbu or pin.yMin() - box.yMin() - crossed > REGISTER_REACH_UM * dbu:
                far.append(flop.getName())
        check(f"m{stream}_axis registers under their pins", count > 0 and not far,
              f"{count} registered ports, {len(far)} over {REGISTER_REACH_UM:.0f} um away {' '.join(far[:2])}")
    report()


def report():
    if failures:
        print(f"check: failed {', '.join(failures)}", flush=True)
    print(f"check: {len(passes)} passed, {len(failures)} failed", flush=True)
    sys.exit(1 if failures else 0)


main()
