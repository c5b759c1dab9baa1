# Synthesized size of two lane netlists

import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s+(\d+)\s+([0-9.eE+-]+)\s+(\S+)$")
TOTAL_LINE = re.compile(r"^\s+(\d+)\s+([0-9.eE+-]+) cells$")
KIT_SUFFIX = "_ASAP7_75t_"


def read_stat(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_synth: cannot read {path}: {error.strerror}")

    # total line, then one line per cell type
    size = {"cells": None, "area": None, "standard_cells": 0, "standard_area": 0.0, "flops": 0, "clock_gates": 0}
    for line in text.splitlines():
        total = TOTAL_LINE.match(line)
        if total:
            size["cells"] = int(total.group(1))
            size["area"] = float(total.group(2))
            continue
        cell = CELL_LINE.match(line)
        if not cell or KIT_SUFFIX not in cell.group(3):
            continue
        count = int(cell.group(1))
        size["standard_cells"] += count
        size["standard_area"] += float(cell.group(2))
        if cell.group(3).startswith("DFF"):
            size["flops"] += count
        if cell.group(3).startswith("ICG"):
            size["clock_gates"] += count

    if size["cells"] is None or size["standard_cells"] == 0:
        sys.exit(f"compare_synth: no cell count found in {path}")
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    base = read_stat(args.base)
    final = read_stat(args.final)
    print(f"compare_synth: base {args.base}")
    print(f"compare_synth: final {args.final}")

    # one row per figure
    rows = [
        ("cells", "cells", "{:.0f}"),
        ("standard cells", "standard_cells", "{:.0f}"),
        ("flops", "flops", "{:.0f}"),
        ("clock gates", "clock_gates", "{:.0f}"),
        ("area with macros (um2)", "area", "{:.2f}"),
        ("standard-cell area (um2)", "standard_area", "{:.2f}"),
    ]
    print(f"{'figure':<26} {'base':>10} {'final':>10} {'added':>10}")
    for label, key, form in rows:
        added = final[key] - base[key]
        print(f"{label:<26} {form.format(base[key]):>10} {form.format(final[key]):>10} {form.format(added):>10}")


if __name__ == "__main__":
    main()
