#!/usr/bin/env python3
# Hash stage path estimate

import bisect
import gzip
import os
import re

LIBRARIES = (
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
)
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;\n]*);?|(\w+)\s*\(((?:[^;"]|"[^"]*")*)\)\s*;|\\\s*)', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise SystemExit(f"hash_stage_paths: cannot parse the Liberty text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1].attributes[match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6):
            stack[-1].attributes[match.group(6)] = match.group(7)
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


class Table:
    def __init__(self, group):
        self.slews = numbers(group.attributes["index_1"])
        self.loads = numbers(group.attributes["index_2"])
        values = numbers(group.attributes["values"])
        width = len(self.loads)
        self.rows = [values[row * width:(row + 1) * width] for row in range(len(self.slews))]

    def __call__(self, slew, load):
        def bracket(axis, value):
            upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            return upper - 1, upper

        low_slew, high_slew = bracket(self.slews, slew)
        low_load, high_load = bracket(self.loads, load)

        def along_load(row):
            values = self.rows[row]
            span = self.loads[high_load] - self.loads[low_load]
            return values[low_load] + (values[high_load] - values[low_load]) * (load - self.loads[low_load]) / span

        span = self.slews[high_slew] - self.slews[low_slew]
        return along_load(low_slew) + (along_load(high_slew) - along_load(low_slew)) * (slew - self.slews[low_slew]) / span


class Cell:
    def __init__(self, group):
        self.name = group.name
        self.capacitance = {}
        self.arcs = []
        for pin in group.find("pin"):
            if pin.attributes.get("direction") == "input":
                self.capacitance[pin.name] = max(float(pin.attributes.get(key, 0)) for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type", "combinational") not in ("combinational", "rising_edge"):
                    continue
                tables = {table.kind: Table(table) for table in timing.children if table.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                self.arcs.append((timing.attributes["related_pin"], pin.name, tables))

    def stage(self, slew, load):
        # worst delay and worst output transition over every arc
        delay = transition = 0.0
        kinds = set()
        for _, _, tables in self.arcs:
            kinds.update(tables)
            for kind, table in tables.items():
                value = table(slew, load)
                if kind.startswith("cell"):
                    delay = max(delay, value)
                else:
                    transition = max(transition, value)
        if kinds != {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}:
            raise SystemExit(f"hash_stage_paths: {self.name} lacks delay or transition tables ({sorted(kinds)})")
        return delay, transition


def load_cells(names):
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("hash_stage_paths: FLOW_HOME is not set")
    library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    cells = {}
    for library in LIBRARIES:
        path = os.path.join(library_dir, library)
        if not os.path.exists(path):
            raise SystemExit(f"hash_stage_paths: missing Liberty file {path}")
        print(f"hash_stage_paths: reading {library}", flush=True)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            full = f"{name}_ASAP7_75t_L"
            start = text.find(f"cell ({full})")
            if start < 0:
                continue
            depth = 0
            end = text.index("{", start)
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            cells[name] = Cell(parse(text[start:end + 1]).children[0])
    missing = [name for name in names if name not in cells]
    if missing:
        raise SystemExit(f"hash_stage_paths: cells not found: {', '.join(missing)}")
    return cells


# Path model

# clock slew, wire and stage time
CLOCK_SLEW_PS = 40.0
WIRE_FF_PER_UM = 0.173
LOCAL_UM = 5.0
ACROSS_UM = 20.0
STAGE_PS = 900.0
COPY_SELECT_PINS = 16

CELLS = ("SDFHx1", "AND2x2", "AO22x1", "BUFx4", "NAND2xp5", "XOR2xp5")


def build_paths(cells):
    def pin(cell, names):
        return max(cells[cell].capacitance[name] for name in names)

    select_pin = pin("AO22x1", ("A2", "B2"))
    data_pin = pin("AO22x1", ("A1", "B1"))
    buffer_pin = pin("BUFx4", ("A",))
    nand_pin = pin("NAND2xp5", ("A", "B"))
    xor_pin = pin("XOR2xp5", ("A", "B"))
    and_pin = pin("AND2x2", ("A", "B"))
    flop_pin = pin("SDFHx1", ("D",))
    chain_pin = pin("SDFHx1", ("SI",))

    def net(pins, length):
        return pins + WIRE_FF_PER_UM * length

    # stages shared by the paths
    shift_select = ("AO22x1", net(buffer_pin, LOCAL_UM))
    shift_buffers = [
        ("BUFx4", net(5 * buffer_pin, ACROSS_UM)),
        ("BUFx4", net(5 * buffer_pin, ACROSS_UM / 2)),
        ("BUFx4", net(6 * select_pin, LOCAL_UM)),
    ]
    barrel = [("AO22x1", net(2 * data_pin, LOCAL_UM))] * 4 + [("AO22x1", net(data_pin, LOCAL_UM))]
    parity_tree = [("NAND2xp5", net(xor_pin, LOCAL_UM))] + [("XOR2xp5", net(xor_pin, LOCAL_UM))] * 4 \
        + [("XOR2xp5", net(data_pin, LOCAL_UM))]
    mask_select = ("AO22x1", net(4 * nand_pin, ACROSS_UM))
    mode_mux = ("AO22x1", net(data_pin, LOCAL_UM))
    empty_mux = ("AO22x1", net(flop_pin, LOCAL_UM))

    # select as one AND2, with a tree to 134 muxes, true and complement
    base_select = [("SDFHx1", net(and_pin + chain_pin, LOCAL_UM)), ("AND2x2", net(10 * select_pin + and_pin, LOCAL_UM))]
    shared_select = [
        ("SDFHx1", net(and_pin + chain_pin, LOCAL_UM)),
        ("AND2x2", net(buffer_pin, LOCAL_UM)),
        ("BUFx4", net(5 * buffer_pin, ACROSS_UM)),
        ("BUFx4", net(5 * buffer_pin, ACROSS_UM / 2)),
        ("BUFx4", net(11 * select_pin, LOCAL_UM)),
    ]

    # registered select copies
    shift_copy = [("SDFHx1", net(6 * select_pin + and_pin + chain_pin, ACROSS_UM / 2))]
    mask_copy = [("SDFHx1", net(COPY_SELECT_PINS * select_pin + chain_pin, ACROSS_UM))]
    mode_copy = shift_copy + [("AO22x1", net(buffer_pin, LOCAL_UM)), ("BUFx4", net(32 * select_pin, ACROSS_UM))]
    key_bit = [("SDFHx1", net(4 * nand_pin + 2 * data_pin + flop_pin + chain_pin, ACROSS_UM / 2))]

    return [
        ("base, radix, from the AND2 select", base_select + [shift_select] + shift_buffers + barrel + [empty_mux]),
        ("final with the AND2 select, radix", shared_select + [shift_select] + shift_buffers + barrel + [mode_mux, empty_mux]),
        ("final with the AND2 select, hash", shared_select + [mask_select] + parity_tree + [mode_mux, empty_mux]),
        ("final, radix, from the SHIFT select copy", shift_copy + [shift_select] + shift_buffers + barrel + [mode_mux, empty_mux]),
        ("final, hash, from a mask select copy", mask_copy + [mask_select] + parity_tree + [mode_mux, empty_mux]),
        ("final, hash, from a key bit", key_bit + parity_tree + [mode_mux, empty_mux]),
        ("final, mode, from the SHIFT select copy", mode_copy + [mode_mux, empty_mux]),
    ]


def main():
    cells = load_cells(CELLS)
    paths = build_paths(cells)
    print(f"hash_stage_paths: {len(paths)} paths, clock slew {CLOCK_SLEW_PS:.0f} ps, "
          f"wire {WIRE_FF_PER_UM} fF/um, stage {STAGE_PS:.0f} ps", flush=True)
    for name, stages in paths:
        slew = CLOCK_SLEW_PS
        total = 0.0
        parts = []
        for cell, load in stages:
            delay, slew = cells[cell].stage(slew, load)
            total += delay
            parts.append(f"{cell} {delay:.0f}")
        print(f"{name}: {len(stages) - 1} levels after the flop, {total:.0f} ps, "
              f"{STAGE_PS - total:.0f} ps left ({', '.join(parts)})")


if __name__ == "__main__":
    main()
