# Top floorplan

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
netlist = os.environ["TOP_NETLIST"]
lane_dir = os.environ["LANE_ABSTRACT"]
output_db = os.environ["TOP_FLOORPLAN_DB"]
report_dir = os.environ["TOP_REPORTS"]

tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def setting(name):
    return tcl(f"set {name}")


def number(name):
    return float(setting(name))


def log(message):
    print(f"floorplan: {message}", flush=True)


# Read views and netlist
tcl(f"source {flow_dir}/../common/kit.tcl")
tcl(f"source {flow_dir}/settings.tcl")
tcl("read_lef $tech_lef")
tcl("foreach lef $cell_lefs { read_lef $lef }")
tcl(f"read_lef {lane_dir}/spu_lane.lef")
tcl(f"read_verilog {netlist}")
tcl("link_design bimini_spu")

block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
site_name = setting("place_site")
site = next(s for lib in block.getDataBase().getLibs() for s in lib.getSites() if s.getName() == site_name)
site_width = site.getWidth()
row_height = site.getHeight()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


def snap_down(value, grid):
    return int(math.floor(value / grid)) * grid


# Find the lanes
lanes = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.fullmatch(r"u_lane(\d+)", inst.getName())
        if match is None:
            sys.exit(f"floorplan: unexpected block instance {inst.getName()}")
        lanes[int(match.group(1))] = inst
if sorted(lanes) != list(range(8)):
    sys.exit(f"floorplan: expected lanes 0 to 7, found {sorted(lanes)}")
lane_master = lanes[0].getMaster()
lane_width = lane_master.getWidth()
lane_height = lane_master.getHeight()
log(f"lane {lane_master.getName()} {lane_width / dbu:.3f} x {lane_height / dbu:.3f} um")

# Derive the outline
# The notch floor must clear the south strip, a lane and the spine, and stands at
# a fixed fraction of the height, so the height follows from the lane.
margin = to_dbu(number("core_margin"))
channel = snap_down(to_dbu(number("lane_channel")), site_width)
bottom_y = snap_up(to_dbu(number("south_strip")), row_height)
notch_y = snap_up(bottom_y + lane_height + to_dbu(number("spine_height")), row_height)
die_height = snap_up(notch_y / number("notch_floor_fraction"), row_height)
first_lane_x = margin + snap_up(to_dbu(number("west_margin")), site_width)
lane_step = snap_up(lane_width + channel, site_width)
bottom_lanes = [int(k) for k in setting("bottom_row_lanes").split()]
upper_lanes = [int(k) for k in setting("upper_row_lanes").split()]
die_width = snap_up(first_lane_x + (len(bottom_lanes) - 1) * lane_step + lane_width + margin, site_width)
notch_x = snap_down(die_width * (1.0 - number("notch_width_fraction")), site_width)
upper_east = first_lane_x + (len(upper_lanes) - 1) * lane_step + lane_width
if upper_east + margin > notch_x:
    sys.exit("floorplan: the upper row reaches into the notch")

# Leave a strip of rows along the north edge
# The output pins of pairs 0 to 2 stand over the upper lanes, and their port buffers need
# rows beside the pins. The strip is taken from the spine under the upper row, which no
# longer carries the merged lines east.
upper_y = snap_down(die_height - margin - to_dbu(number("north_strip")) - lane_height, row_height)
if upper_y - (bottom_y + lane_height) < to_dbu(number("spine_height")):
    sys.exit("floorplan: the north strip leaves too little spine under the upper row")
log(f"die {die_width / dbu:.3f} x {die_height / dbu:.3f} um, notch from x {notch_x / dbu:.3f} above y {notch_y / dbu:.3f}")

# Set the L-shaped die and core
die_corners = [(0, 0), (die_width, 0), (die_width, notch_y), (notch_x, notch_y), (notch_x, die_height), (0, die_height)]
core_corners = [(margin, margin), (die_width - margin, margin), (die_width - margin, notch_y - margin),
                (notch_x - margin, notch_y - margin), (notch_x - margin, die_height - margin), (margin, die_height - margin)]
die_text = " ".join(f"{x / dbu} {y / dbu}" for x, y in die_corners)
core_text = " ".join(f"{x / dbu} {y / dbu}" for x, y in core_corners)
tcl(f"initialize_floorplan -site {site.getName()} -die_area {{{die_text}}} -core_area {{{core_text}}}")
tcl("source $tracks_script")
die_points = {(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()}
if die_points != set(die_corners):
    sys.exit(f"floorplan: die is not L-shaped: {die_points}")

# Place the lanes
# Upper lanes are mirrored about x so that their ports face the spine, each above
# the lower lane of its pair.
placements = {}
for slot, index in enumerate(bottom_lanes):
    placements[index] = (first_lane_x + slot * lane_step, bottom_y, "R0")
for slot, index in enumerate(upper_lanes):
    placements[index] = (first_lane_x + slot * lane_step, upper_y, "MX")
for index, (x, y, orient) in sorted(placements.items()):
    tcl(f"place_macro -macro_name u_lane{index} -location {{{x / dbu} {y / dbu}}} -orientation {orient}")
    box = lanes[index].getBBox()
    log(f"u_lane{index} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

# Cut rows under the lanes and add taps
halo = number("lane_halo")
tcl(f"tapcell -distance {number('tap_distance')} -tapcell_master $tap_cell -endcap_master $tap_cell "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# Collect pin slots on the tracks of each layer
track_step = dict(zip(setting("pin_track_step").split()[::2], map(int, setting("pin_track_step").split()[1::2])))


def strap_columns(layer):
    # Keep pins off the M7 supply straps
    if layer != "M7":
        return []
    width = to_dbu(number("m7_strap_width"))
    spacing = to_dbu(number("m7_strap_spacing"))
    pitch = to_dbu(number("m7_strap_pitch"))
    columns = []
    x = margin + to_dbu(number("m7_strap_offset"))
    while x < die_width:
        columns.append((x - spacing, x + 2 * width + 2 * spacing))
        x += pitch
    return columns


def vertical_slots(layers, x_low, x_high):
    slots = []
    for name in layers:
        layer = db_tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        columns = strap_columns(name)
        step = track_step[name]
        tracks = [x for x in grid.getGridX() if x_low <= x <= x_high]
        for x in tracks[::step]:
            if not any(low <= x <= high for low, high in columns):
                slots.append((x, layer))
    return sorted(slots, key=lambda slot: slot[0])


def horizontal_slots(layers, y_low, y_high, pitch):
    slots = []
    for name in layers:
        layer = db_tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        y_next = y_low
        for y in grid.getGridY():
            if y_low <= y <= y_high and y >= y_next:
                slots.append((y, layer))
                y_next = y + pitch
    return sorted(slots, key=lambda slot: slot[0])


def spread(pins, slots):
    if len(pins) > len(slots):
        sys.exit(f"floorplan: {len(pins)} pins for {len(slots)} slots")
    chosen = []
    for index in range(len(pins)):
        chosen.append(slots[(index * len(slots)) // len(pins)])
    return chosen


depth = to_dbu(number("pin_depth"))


def make_pin(name, layer, x_low, y_low, x_high, y_high):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"floorplan: no port {name}")
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, x_low, y_low, x_high, y_high)
    bpin.setPlacementStatus("FIRM")


def vertical_pin(name, slot, edge_y, inward):
    x, layer = slot
    half = layer.getWidth() // 2
    if inward > 0:
        make_pin(name, layer, x - half, edge_y, x + half, edge_y + depth)
    else:
        make_pin(name, layer, x - half, edge_y - depth, x + half, edge_y)


def horizontal_pin(name, slot):
    y, layer = slot
    half = layer.getWidth() // 2
    make_pin(name, layer, 0, y - half, depth, y + half)


def stream_order(prefix, scalars_first, scalars_middle):
    # Order a stream's pins tuple by tuple, each tuple's keep byte ahead of its data
    names = []
    for tuple_index in range(8):
        if tuple_index == 4:
            names += [f"{prefix}_{s}" for s in scalars_middle]
        names += [f"{prefix}_tkeep[{8 * tuple_index + b}]" for b in range(8)]
        names += [f"{prefix}_tdata[{64 * tuple_index + b}]" for b in range(64)]
    return [f"{prefix}_{s}" for s in scalars_first] + names


# Place input stream pins on the south edge under lane 2i
for stream in range(4):
    lane_box = lanes[2 * stream].getBBox()
    pins = stream_order(f"s{stream}_axis", [], ["tvalid", "tready", "tlast"])
    slots = vertical_slots(setting("south_pin_layers").split(), lane_box.xMin(), lane_box.xMax())
    for name, slot in zip(pins, spread(pins, slots)):
        vertical_pin(name, slot, 0, +1)
    log(f"s{stream}_axis: {len(pins)} pins under u_lane{2 * stream}")

# Place output stream pins on the north edge
# Streams 0 to 2 stand over the upper lane of their pair, straight above the merge, on M7
# alone because the lanes take M1 to M6. Stream 3 takes the free column between the upper
# row and the notch.
north_y = die_height
column_low = upper_east
column_high = notch_x - margin
north_bands = []
for stream in range(4):
    if stream < len(upper_lanes):
        lane_box = lanes[upper_lanes[stream]].getBBox()
        x_low, x_high = lane_box.xMin(), lane_box.xMax()
        layers = setting("north_lane_pin_layers").split()
        where = f"over u_lane{upper_lanes[stream]}"
    else:
        x_low, x_high = column_low, column_high
        layers = setting("north_column_pin_layers").split()
        where = "east of the upper row"
    pins = stream_order(f"m{stream}_axis", ["tdest[0]", "tdest[1]", "tdest[2]", "tdest[3]"], ["tvalid", "tready", "tlast"])
    slots = vertical_slots(layers, x_low, x_high)
    for name, slot in zip(pins, spread(pins, slots)):
        vertical_pin(name, slot, north_y, -1)
    north_bands.append((x_low, x_high))
    log(f"m{stream}_axis: {len(pins)} pins in {len(slots)} slots on {'+'.join(layers)} {where}, "
        f"x {x_low / dbu:.1f} to {x_high / dbu:.1f}")

# Place control, ring, clock and scan pins on the west edge, centered on the spine
west_pins = ["ring_in_valid", "ring_in_ready"] + [f"ring_in_data[{b}]" for b in range(8)]
west_pins += ["ring_out_valid"] + [f"ring_out_data[{b}]" for b in range(8)]
west_pins += ["ring_clk", "ring_rst_n", "clk", "rst_n", "scan_en"]
west_pins += [f"scan_in[{c}]" for c in range(20)] + [f"scan_out[{c}]" for c in range(20)]
west_pitch = to_dbu(number("west_pin_pitch"))
spine_middle = (bottom_y + lane_height + upper_y) // 2
west_low = spine_middle - (len(west_pins) * west_pitch) // 2
slots = horizontal_slots(setting("west_pin_layers").split(), west_low, west_low + (len(west_pins) + 1) * west_pitch, west_pitch)
for name, slot in zip(west_pins, spread(west_pins, slots)):
    horizontal_pin(name, slot)
log(f"west edge: {len(west_pins)} pins")

# Swap in scan flops
tcl(f"source {flow_dir}/../common/scan.tcl")
tcl("scan_swap scan_en")


def driving_flop(net):
    # Find the flop behind a port, through buffers and inverters
    for _ in range(4):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return None
        net = inputs[0].getNet()
    return None


rows_by_y = {row.getBBox().yMin(): row for row in block.getRows()}


def seed_rows(items, x_low, x_high, top_y, density, upward=False):
    # Hold flops in rows from top_y down (or up), each near its target x, and return the next free row
    width = max(flop.getMaster().getWidth() for _, flop in items)
    rows = -(-len(items) * width // int((x_high - x_low) * density)) + 1
    step = row_height if upward else -row_height
    row_end = {}
    for index, (target_x, flop) in enumerate(sorted(items, key=lambda item: item[0])):
        row = index % rows
        y = top_y + row * step
        x = max(snap_down(target_x - width // 2 - margin, site_width) + margin, row_end.get(row, x_low))
        x = min(x, snap_down(x_high - width - margin, site_width) + margin)
        row_end[row] = x + flop.getMaster().getWidth()
        flop.setOrient(rows_by_y[y].getOrient())
        flop.setLocation(x, y)
        flop.setPlacementStatus("FIRM")
    return top_y + rows * step, rows


def fed_register(flop, targets):
    # Find the held register that a flop feeds through at most three gates
    nets = [iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    for _ in range(3):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or inst.getName() == flop.getName():
                    continue
                if inst.getName() in targets:
                    return targets[inst.getName()]
                if not inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                    following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        nets = following
    return None


def bit_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_flops(prefix):
    return [inst for inst in block.getInsts()
            if inst.getName().replace("\\", "").startswith(prefix) and inst.getMaster().isSequential()]


# Place the output registers and the FIFO storage under their pins
# TREADY arrives 450 ps after the clock and loads every output register of its stream, so each
# register stands under its own pin, in bus order, with the FIFO slots that feed it below. For
# pairs 0 to 2 that is the top of the spine under the upper lane, beside the merge, and for
# stream 3 the top of the free column. These flops are held there through global placement.
lane_halo = to_dbu(halo)
fifo_bands = []
for stream, (band_low, band_high) in enumerate(north_bands):
    if stream < len(upper_lanes):
        top_y = upper_y - lane_halo - row_height
    else:
        band_low += lane_halo
        top_y = die_height - margin - row_height
    fifo_bands.append((band_low, band_high))

    pins_of = {}
    for bterm in block.getBTerms():
        if bterm.getName().startswith(f"m{stream}_axis_") and bterm.getIoType() == "OUTPUT":
            flop = driving_flop(bterm.getNet())
            if flop is not None:
                box = bterm.getBBox()
                pins_of.setdefault(flop.getName(), (flop, []))[1].append((box.xMin() + box.xMax()) // 2)
    registers = [(sum(xs) // len(xs), flop) for flop, xs in pins_of.values()]
    density = 1.0 if stream < len(upper_lanes) else number("column_register_density")
    next_y, rows = seed_rows(registers, band_low, band_high, top_y, density)
    log(f"m{stream}_axis: {len(registers)} output registers in {rows} rows from y {top_y / dbu:.1f}")

    targets = {flop.getName(): x for x, flop in registers}
    slots = [flop for flop in unit_flops(f"u_fifo{stream}.g_slot") if flop.getName() not in targets]
    storage = [(fed_register(flop, targets) or (band_low + band_high) // 2, flop) for flop in slots]
    if storage and stream >= len(upper_lanes):
        # The free column is 36 um wide, and with the slots, the output registers, their pins and
        # the tree's gate copies in it, global route sent hundreds of nets on detours around it.
        # The slots of this stream stand under the notch floor instead, at the top of the east
        # spine, and only their outputs go up the column.
        storage_low = band_low
        storage_high = band_low + to_dbu(number("column_storage_width"))
        storage_top = notch_y - margin - row_height
        next_y, rows = seed_rows(storage, storage_low, storage_high, storage_top, number("seed_density"))
        fifo_bands[stream] = (storage_low, storage_high)
        log(f"u_fifo{stream}: {len(storage)} slot flops in {rows} rows under the notch floor from y {storage_top / dbu:.1f}")
    elif storage:
        next_y, rows = seed_rows(storage, band_low, band_high, next_y, number("seed_density"))
        log(f"u_fifo{stream}: {len(storage)} slot flops in {rows} rows below them")
    fifo_bands[stream] += (next_y,)

# Hold the input entry registers in the spine over their pins
# Each input pin stands on the south edge under lane 2i and loads the D pins of the slice's two
# beat entries. Left to wire length, placement put the entries and most of the slice in the
# 6.2 um strip beside the pins, so the slice's outputs crossed the lower lane on their way to the
# lanes' pins in the spine, and global route did not converge. Held at the foot of the spine
# over their pins, the entries take the pins' own nets, one per bit, straight up over the lane
# on M7, and the slice's fan-out to both lanes of the pair stays in the spine.
spine_floor = bottom_y + lane_height + lane_halo
for stream in range(4):
    lane_box = lanes[2 * stream].getBBox()
    entries = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith(f"s{stream}_axis_") or bterm.getIoType() != "INPUT" or bterm.getNet() is None:
            continue
        box = bterm.getBBox()
        for iterm in bterm.getNet().getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                entries.setdefault(inst.getName(), ((box.xMin() + box.xMax()) // 2, inst))
    if not entries:
        sys.exit(f"floorplan: no entry registers behind the s{stream}_axis pins")
    top_row, rows = seed_rows(list(entries.values()), lane_box.xMin(), lane_box.xMax(), spine_floor,
                              number("seed_density"), upward=True)
    log(f"u_slice{stream}: {len(entries)} entry registers in {rows} rows from y {spine_floor / dbu:.1f} over u_lane{2 * stream}")

# Hold each credit register between the lanes of its pair
# A returned credit reaches both lanes' out_ready through the merge's grant in the same cycle,
# and the lane takes out_ready early, so the register stands midway between the two out_ready
# pins and not beside its FIFO. Its TREADY input has the time for the distance.
for pair in range(4):
    ends = [lanes[index].findITerm("out_ready").getBBox() for index in (2 * pair, 2 * pair + 1)]
    target_x = sum(box.xMin() + box.xMax() for box in ends) // 4
    target_y = max(spine_floor, snap_down(sum(box.yMin() + box.yMax() for box in ends) // 4, row_height))
    for flop in unit_flops(f"u_fifo{pair}.credit_return"):
        flop.setOrient(rows_by_y[target_y].getOrient())
        flop.setLocation(snap_down(target_x - margin, site_width) + margin, target_y)
        flop.setPlacementStatus("FIRM")
        log(f"{flop.getName()} at ({target_x / dbu:.1f}, {target_y / dbu:.1f})")

# Place the haul stages between each merge and its FIFO
# Placement by wire length alone would bunch every stage beside its merge, leaving one long hop
# to the FIFO. Stage s of S stands at (s + 1) / (S + 1) of the way from the merge to the FIFO,
# first along the spine and then up the FIFO's band, and its block stays inside that band.
for pair in range(4):
    stages = sorted({int(m.group(1)) for m in (re.match(rf"u_haul{pair}\.g_stage\[(\d+)\]", inst.getName().replace("\\", ""))
                                               for inst in block.getInsts()) if m})
    if not stages:
        continue
    near, far = lanes[2 * pair].getBBox(), lanes[2 * pair + 1].getBBox()
    ceiling = far.yMin() if far.yMin() > near.yMax() else notch_y
    merge_x = (near.xMin() + near.xMax() + far.xMin() + far.xMax()) // 4
    merge_y = (near.yMax() + ceiling) // 2
    band_low, band_high, fifo_y = fifo_bands[pair]
    fifo_x = (band_low + band_high) // 2
    across = abs(fifo_x - merge_x)
    length = across + abs(fifo_y - merge_y)
    block_width = min(to_dbu(number("haul_block_width")), band_high - band_low)
    for stage in stages:
        reach = (stage + 1) * length // (len(stages) + 1)
        if reach <= across:
            center_x = merge_x + (reach if fifo_x > merge_x else -reach)
            center_y = merge_y
        else:
            center_x = fifo_x
            center_y = merge_y + (reach - across if fifo_y > merge_y else across - reach)
        x_low = max(band_low, min(center_x - block_width // 2, band_high - block_width))
        members = sorted(unit_flops(f"u_haul{pair}.g_stage[{stage}]"), key=lambda flop: bit_order(flop.getName()))
        flops = [(x_low + (2 * index + 1) * block_width // (2 * len(members)), flop) for index, flop in enumerate(members)]
        top_y = snap_down(center_y - margin, row_height) + margin
        bottom, rows = seed_rows(flops, x_low, x_low + block_width, top_y, number("seed_density"))
        log(f"u_haul{pair} stage {stage}: {len(flops)} flops in {rows} rows at x {(x_low + block_width // 2) / dbu:.1f}, "
            f"y {bottom / dbu:.1f} to {top_y / dbu:.1f}")

# Check that every port has a pin
unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"floorplan: {len(unplaced)} ports without a pin, e.g. {unplaced[:5]}")

# Report the outline
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(report_dir, "floorplan.txt"), "w") as report:
    report.write(f"lane {lane_width / dbu:.3f} x {lane_height / dbu:.3f} um\n")
    report.write(f"die {die_width / dbu:.3f} x {die_height / dbu:.3f} um\n")
    report.write(f"notch x {notch_x / dbu:.3f} to {die_width / dbu:.3f}, y {notch_y / dbu:.3f} to {die_height / dbu:.3f}\n")
    report.write(f"notch {(die_width - notch_x) / dbu:.3f} x {(die_height - notch_y) / dbu:.3f} um\n")
    report.write(f"notch floor at {100.0 * notch_y / die_height:.1f}% of the height\n")
    report.write(f"spine y {(bottom_y + lane_height) / dbu:.3f} to {notch_y / dbu:.3f} east, to {upper_y / dbu:.3f} under the upper row\n")
    report.write(f"north strip y {(upper_y + lane_height) / dbu:.3f} to {(die_height - margin) / dbu:.3f}\n")
    report.write(f"free column x {column_low / dbu:.3f} to {column_high / dbu:.3f}\n")
    boxes = [lanes[index].getBBox() for index in bottom_lanes]
    gaps = [east.xMin() - west.xMax() for west, east in zip(boxes, boxes[1:])]
    report.write(f"channels {min(gaps) / dbu:.3f} to {max(gaps) / dbu:.3f} um\n")
    for index, (x, y, orient) in sorted(placements.items()):
        box = lanes[index].getBBox()
        report.write(f"u_lane{index} {orient} {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}\n")

design.writeDb(output_db)
log(f"wrote {output_db}")
