# Lane floorplan

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(flow_dir, "..", "common"))
import settings  # noqa: E402

lane = settings.read(os.path.join(flow_dir, "settings.tcl"))
netlist = os.environ["LANE_NETLIST"]
result = os.environ["LANE_RESULT"]
report_path = os.environ["LANE_REPORT"]

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


# Read views and netlist
tcl(f"source {flow_dir}/../common/kit.tcl")
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
design.readVerilog(netlist)
design.link(lane["design_top"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_down(microns, grid):
    return math.floor(microns / grid + 1e-6) * grid


def snap_up(microns, grid):
    return math.ceil(microns / grid - 1e-6) * grid


# Outline and rows
width = lane["die_width"]
height = lane["die_height"]
print(f"floorplan: outline {width:.3f} x {height:.3f} um")
margin_x = lane["core_margin_x"]
margin_y = lane["core_margin_y"]
tcl(f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
    f"-core_area {{{margin_x} {margin_y} {width - margin_x} {height - margin_y}}} -site $place_site")
tcl("source $tracks_script")

# Find the line buffer macros and order them by slot
macros = [inst for inst in block.getInsts()
          if inst.getMaster().getName() == lane["macro_master"]]
if len(macros) != 8:
    sys.exit(f"floorplan: expected 8 {lane['macro_master']} instances, found {len(macros)}")


def slot_of(inst, varying):
    numbers = [int(n) for n in re.findall(r"\d+", inst.getName())]
    return numbers[varying]


number_lists = [re.findall(r"\d+", inst.getName()) for inst in macros]
varying = [i for i in range(min(len(n) for n in number_lists))
           if len({n[i] for n in number_lists}) == len(macros)]
if not varying:
    sys.exit("floorplan: no slot index found in the macro instance names")
macros.sort(key=lambda inst: slot_of(inst, varying[0]))

# Place macros in mirrored pairs along the south edge
# Slot 2j is mirrored (MY) and slot 2j+1 upright (R0), so each pair turns its pin edges towards
# a common channel and the backs of neighbouring pairs abut. The row stands on the die edge, a
# row below the core, so that the macro pins (at multiples of 0.048 um from the origin) fall on
# the M4 tracks.
macro_width = lane["macro_width"]
pair_pitch = width / 4
channel = pair_pitch - 2 * macro_width
if channel < lane["macro_channel_min"]:
    sys.exit(f"floorplan: pin channels of {channel:.3f} um, under {lane['macro_channel_min']} um")
for slot, inst in enumerate(macros):
    left = slot // 2 * pair_pitch
    if slot % 2 == 0:
        x = snap_up(left, lane["site_width"])
        inst.setOrient("MY")
    else:
        x = snap_down(left + pair_pitch - macro_width, lane["site_width"])
        inst.setOrient("R0")
    inst.setLocation(to_dbu(x), 0)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: slot {slot} {inst.getName()} {inst.getOrient()} at "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
print(f"floorplan: {channel:.3f} um pin channels, the backs of the pairs abut")

# Keep cells off the pin edges and the top edges
for inst in macros:
    box = inst.getBBox()
    keepout = to_dbu(lane["macro_pin_keepout"])
    top = to_dbu(lane["macro_top_keepout"])
    if inst.getOrient() == "MY":
        odb.dbBlockage_create(block, box.xMax(), box.yMin(), box.xMax() + keepout, box.yMax() + top)
    else:
        odb.dbBlockage_create(block, box.xMin() - keepout, box.yMin(), box.xMin(), box.yMax() + top)
    odb.dbBlockage_create(block, box.xMin(), box.yMax(), box.xMax(), box.yMax() + top)

# Well taps
# The tap cell also serves as the end cap, so every row end is tapped.
tcl(f"tapcell -distance {lane['tap_distance']} -tapcell_master $tap_cell "
    f"-endcap_master $tap_cell -halo_width_x {lane['macro_pin_keepout']} "
    f"-halo_width_y {lane['macro_top_keepout']}")

# Add taps where a row is too far from one
# Each well serves two neighbouring rows, so a site is covered when a tap in its own row,
# or in the row that shares the well, lies within tap_distance. Rows that tapcell finds too short
# (the channels between the macros) are checked here and tapped in the middle of any gap.
tap_master = design.getDb().findMaster(tcl("set tap_cell"))
limit = to_dbu(lane["tap_distance"])
site = to_dbu(lane["site_width"])
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
row_pitch = to_dbu(lane["row_height"])

tap_centres = {}
for inst in block.getInsts():
    if inst.getMaster() == tap_master:
        tap_box = inst.getBBox()
        tap_centres.setdefault(tap_box.yMin(), []).append((tap_box.xMin() + tap_box.xMax()) // 2)

added = 0
for row in rows:
    box = row.getBBox()
    for neighbour in (box.yMin() - row_pitch, box.yMin() + row_pitch):
        while True:
            centres = sorted(tap_centres.get(box.yMin(), []) + tap_centres.get(neighbour, []))
            points = [box.xMin()] + centres + [box.xMax()]
            gaps = [(points[i + 1] - points[i], points[i], points[i + 1]) for i in range(len(points) - 1)]
            width_gap, left, right = max(gaps)
            end_gap = left == box.xMin() or right == box.xMax()
            if (width_gap <= limit if end_gap else width_gap <= 2 * limit):
                break
            x = box.xMin() + (((left + right) // 2 - box.xMin()) // site) * site
            tap = odb.dbInst_create(block, tap_master, f"TAP_GAP_{added}")
            tap.setOrient(row.getOrient())
            tap.setLocation(x, box.yMin())
            tap.setPlacementStatus("LOCKED")
            tap_centres.setdefault(box.yMin(), []).append(x + tap_master.getWidth() // 2)
            added += 1
taps = [inst for inst in block.getInsts() if inst.getMaster() == tap_master]
print(f"floorplan: {len(taps) - added} taps and end caps from tapcell, {added} added by gap check")

# Place port pins on the north edge
track_offset = lane["pin_track_offset"]
track_pitch = lane["pin_track_pitch"]
tracks = int((width - track_offset) / track_pitch) + 1

# The straps end at the core edge, a row below the pins, but the vias that join the top rail to
# each M5 strap pair reach up to the pins' spacing. Tracks over a pair and 0.1 um either side stay
# free, or the grid drops those vias and the top row hangs on its rail from the west end alone.
strap_pairs = []
strap_x = margin_x + lane["m5_strap_offset"]
while strap_x < width:
    strap_pairs.append((strap_x - 0.1, strap_x + 2 * lane["m5_strap_width"] + lane["m5_strap_spacing"] + 0.1))
    strap_x += lane["m5_strap_pitch"]


def clear_of_straps(x):
    return all(not low <= x <= high for low, high in strap_pairs)


free_tracks = [track for track in range(tracks)
               if 1.0 < track_offset + track * track_pitch < width - 1.0
               and clear_of_straps(track_offset + track * track_pitch)]
print(f"floorplan: {len(free_tracks)} pin tracks clear of {len(strap_pairs)} M5 strap pairs")


def bus(name):
    bits = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{name}(?:\[(\d+)\])?", bterm.getName())
        if match:
            bits[int(match.group(1) or 0)] = bterm
    return [bits[index] for index in sorted(bits)]


def spread(bterms, start, end):
    step = (end - start) / len(bterms)
    return [(start + (index + 0.5) * step, bterm) for index, bterm in enumerate(bterms)]


middle = width / 2
wanted = []

# Output line above its macros, out_data[64k+63:64k] over slot k
# Each slot's bits spread between the midpoints to the neighbouring macros.
centres = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu for inst in macros]
bounds = [0.0] + [(a + b) / 2 for a, b in zip(centres, centres[1:])] + [width]
out_data = bus("out_data")
for slot in range(8):
    wanted += spread(out_data[64 * slot:64 * slot + 64], bounds[slot], bounds[slot + 1])

# Input half beats over the middle band, where the sort network sits
wanted += spread(bus("in_data"), width / 4, 3 * width / 4)

# Handshakes, counts and the core clock and reset at the middle
control = bus("in_valid") + bus("in_ready") + bus("in_count") + bus("in_last") + bus("in_apply") \
    + bus("clk") + bus("rst_n") + bus("scan_en") \
    + bus("out_valid") + bus("out_ready") + bus("out_count") + bus("out_dest") + bus("out_last")
wanted += spread(control, middle - 2.0, middle + 2.0)

# Ring and its clock at the west end, with chain 0
west = bus("ring_clk") + bus("ring_rst_n") + bus("ring_in_valid") + bus("ring_in_data") \
    + bus("ring_out_valid") + bus("ring_out_data")
scan_in = bus("scan_in")
scan_out = bus("scan_out")
wanted += spread([scan_in[0], scan_out[0]] + west, 1.0, 5.0)

# Chain 1 at the east end
wanted += spread([scan_in[1], scan_out[1]], width - 2.0, width - 1.0)

placed = {bterm.getName() for _, bterm in wanted}
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if missing or len(placed) != len(wanted):
    sys.exit(f"floorplan: pins without a place: {missing}")

# Assign free tracks in order of the wanted positions, at least pin_min_tracks apart
wanted.sort(key=lambda item: item[0])
gap = lane["pin_min_tracks"]
positions = []
for x, _ in wanted:
    nearest = min(range(len(free_tracks)),
                  key=lambda i: abs(track_offset + free_tracks[i] * track_pitch - x))
    if positions:
        nearest = max(nearest, positions[-1] + gap)
    positions.append(nearest)
positions[-1] = min(positions[-1], len(free_tracks) - 1)
for index in range(len(positions) - 2, -1, -1):
    positions[index] = min(positions[index], positions[index + 1] - gap)
if positions[0] < 0 or positions[-1] >= len(free_tracks):
    sys.exit(f"floorplan: {len(wanted)} pins need more than the {len(free_tracks)} free tracks "
             f"of the north edge at {gap} tracks apart")

pin_layer = design.getDb().getTech().findLayer(lane["pin_layer"])
half_width = to_dbu(lane["pin_width"] / 2)
top = to_dbu(height)
for (x, bterm), position in zip(wanted, positions):
    center = to_dbu(track_offset + free_tracks[position] * track_pitch)
    for old in bterm.getBPins():
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, pin_layer, center - half_width, top - to_dbu(lane["pin_length"]),
                     center + half_width, top)
    pin.setPlacementStatus("FIRM")
worst = max(abs(track_offset + free_tracks[p] * track_pitch - x) for (x, _), p in zip(wanted, positions))
print(f"floorplan: {len(wanted)} pins on {lane['pin_layer']}, north edge, "
      f"largest shift from the wanted place {worst:.3f} um")

# Report
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2


def area_in_core(box):
    dx = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    dy = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(0, dx) * max(0, dy) / dbu ** 2


macro_area = sum(area_in_core(inst.getBBox()) for inst in macros)
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster() != tap_master) / dbu ** 2
utilization = cell_area / (core_area - macro_area)
with open(report_path, "w") as report:
    report.write(f"outline_um {width:.3f} {height:.3f}\n")
    report.write(f"core_area_um2 {core_area:.1f}\n")
    report.write(f"macro_area_um2 {macro_area:.1f}\n")
    report.write(f"cell_area_um2 {cell_area:.1f}\n")
    report.write(f"utilization {utilization:.4f}\n")
    report.write(f"channel_um {channel:.3f}\n")
    report.write(f"taps {len(taps)}\n")
print(f"floorplan: utilization {100 * utilization:.1f}% (netlist cells, without taps, over the core outside the macros)")

design.writeDb(result)
print(f"floorplan: wrote {result}")
