# Level measurements on a database

import argparse
import os
import re
import sys
from collections import Counter

import odb

# Targets of the Bimini-SPU specification
# The base netlist fills 44% of the lane core outside the macros, and the outline was rounded
# to whole sites and rows, so half a point either way is taken as met.
UTILIZATION_TARGET = 0.44
UTILIZATION_TOLERANCE = 0.005
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.32
LANE_COUNT = 8

# Cells that carry no logic: taps, end caps and fill
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

failures = []


def result(name, value, target, passed):
    verdict = "PASS" if passed else "FAIL"
    print(f"measure: {verdict} {name} {value} (target {target})", flush=True)
    if not passed:
        failures.append(name)


def note(text):
    print(f"measure: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--stage", choices=["floorplan", "place", "cts", "final"], required=True)
    parser.add_argument("--base-odb", help="the lane's floorplan, which holds the synthesized netlist")
    parser.add_argument("--lane-odb", help="the lane database, to count the whole block's cells at the top")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_TARGET,
                        help="the lane's planned utilization on the plan's basis, 0.44 for the base")
    return parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES


def cell_area(block):
    dbu = block.getDbUnitsPerMicron()
    area = 0.0
    physical = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        size = master.getWidth() * master.getHeight() / dbu ** 2
        if is_physical(master):
            physical += size
        else:
            area += size
    return area, physical


def free_core_area(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    blocked = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        dx = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
        dy = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
        blocked += max(0, dx) * max(0, dy) / dbu ** 2
    return core.dx() * core.dy() / dbu ** 2, blocked


def flavour_counts(block):
    counts = Counter()
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_physical(master):
            left_out += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if match is None:
            raise RuntimeError(f"{inst.getName()} is a {master.getName()}, which has no threshold flavour")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts, left_out


# Utilization on the plan's basis: logic cell area over the core outside the macros
def measure_utilization(block, stage, base_block, target):
    area, physical = cell_area(block)
    core, macros = free_core_area(block)
    utilization = area / (core - macros)
    note(f"cells {area:.1f} um2, taps and fill {physical:.1f} um2 left out, "
         f"core {core:.1f} um2, macros inside the core {macros:.1f} um2")
    band = f"{100 * (target - UTILIZATION_TOLERANCE):.1f} to " \
           f"{100 * (target + UTILIZATION_TOLERANCE):.1f}%"
    if stage == "floorplan":
        result("utilization", f"{100 * utilization:.1f}%", band,
               abs(utilization - target) <= UTILIZATION_TOLERANCE)
        return
    note(f"utilization at {stage} {100 * utilization:.1f}% (scan flops, tree and repair included, no target)")
    if base_block is None:
        result("base utilization", "not measured, no floorplan database given", band, False)
        return
    base_area, _ = cell_area(base_block)
    base = base_area / (core - macros)
    result("base utilization", f"{100 * base:.1f}% ({base_area:.1f} um2 of synthesized cells in this outline)",
           band, abs(base - target) <= UTILIZATION_TOLERANCE)


def measure_flavours(label, counts, left_out):
    cells = sum(counts.values())
    if cells == 0:
        result(f"{label} SLVT share", "no logic cells", f"at most {100 * SLVT_MAX:.0f}%", False)
        return
    shares = ", ".join(f"{name} {counts[name]} ({100 * counts[name] / cells:.1f}%)" for name in ("LVT", "RVT", "SLVT"))
    note(f"{label}: {cells} logic cells, {shares}, {left_out} taps and fill left out")
    share = counts["SLVT"] / cells
    result(f"{label} SLVT share", f"{100 * share:.1f}%", f"at most {100 * SLVT_MAX:.0f}%", share <= SLVT_MAX)


def lane_instances(block):
    lanes = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_lane(\d+)", inst.getName())
        if match and inst.getMaster().isBlock():
            lanes[int(match.group(1))] = inst
    return lanes


# Channels between lanes that stand side by side in a row
def measure_channels(block):
    dbu = block.getDbUnitsPerMicron()
    lanes = lane_instances(block)
    if sorted(lanes) != list(range(LANE_COUNT)):
        result("lanes", f"{sorted(lanes)}", f"u_lane0 to u_lane{LANE_COUNT - 1}", False)
        return
    rows = {}
    for index, inst in lanes.items():
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), index))
    channels = 0
    for y, row in sorted(rows.items()):
        row.sort()
        note(f"row at y {y / dbu:.2f} um holds {', '.join(f'u_lane{index}' for _, _, index in row)}")
        for (_, west_end, west), (east_start, _, east) in zip(row, row[1:]):
            width = (east_start - west_end) / dbu
            result(f"channel u_lane{west} to u_lane{east}", f"{width:.3f} um",
                   f"above 0 and at most {CHANNEL_MAX_UM} um", 0 < width <= CHANNEL_MAX_UM)
            channels += 1
    if channels == 0:
        result("channels", "no two lanes share a row", "lanes side by side", False)


def main():
    arguments = parse_arguments()
    note(f"{arguments.level} {arguments.stage} {arguments.odb}")
    _, block = load(arguments.odb)

    if arguments.level == "lane":
        base_block = load(arguments.base_odb)[1] if arguments.base_odb else None
        measure_utilization(block, arguments.stage, base_block, arguments.utilization)
        counts, left_out = flavour_counts(block)
        measure_flavours("lane", counts, left_out)
    else:
        measure_channels(block)
        counts, left_out = flavour_counts(block)
        measure_flavours("top's own cells", counts, left_out)
        if arguments.lane_odb:
            lane_counts, lane_left_out = flavour_counts(load(arguments.lane_odb)[1])
            for name in lane_counts:
                counts[name] += LANE_COUNT * lane_counts[name]
            measure_flavours("whole block", counts, left_out + LANE_COUNT * lane_left_out)

    if failures:
        print(f"measure: FAIL, {len(failures)} missed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("measure: PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        # A measurement that cannot run fails
        print(f"measure: FAIL, could not run: {error}", flush=True)
        sys.exit(2)
