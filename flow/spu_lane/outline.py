# Lane outline from the synthesized netlist

import math
import os
import sys

from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(flow_dir, "..", "common"))
import settings  # noqa: E402

lane = settings.read(os.path.join(flow_dir, "settings.tcl"))
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow_dir}/../common/kit.tcl")
design.evalTclString("read_lef $tech_lef")
design.evalTclString("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
design.readVerilog(os.environ["LANE_NETLIST"])
design.link(lane["design_top"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Sum the standard cell area
cell_area = 0.0
cells = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
    else:
        cell_area += master.getWidth() * master.getHeight() / dbu ** 2
        cells += 1

# Macro area inside the core
# The macros stand on the die edges, so a row strip under each and a margin beside the outer
# two lie outside the core.
macro_width = lane["macro_width"]
macro_height = lane["macro_height"]
margin_x = lane["core_margin_x"]
margin_y = lane["core_margin_y"]
macro_area = macros * macro_width * (macro_height - margin_y) - 2 * margin_x * (macro_height - margin_y)

# Size a 3:2 outline for the target utilization over the core outside the macros
utilization = lane["target_utilization"]
core_area = cell_area / utilization + macro_area
height = (2 * margin_y + 2 * margin_x / 1.5) / 2
height += math.sqrt(height ** 2 - 4 * margin_x * margin_y / 1.5 + core_area / 1.5)
rows = round((height - 2 * margin_y) / lane["row_height"])
height = rows * lane["row_height"] + 2 * margin_y
sites = round((1.5 * height - 2 * margin_x) / lane["site_width"])
width = sites * lane["site_width"] + 2 * margin_x
core = (width - 2 * margin_x) * (height - 2 * margin_y)
print(f"outline: {cells} cells of {cell_area:.1f} um2, {macros} macros with {macro_area:.1f} um2 in the core")
print(f"outline: core {cell_area:.1f} / {utilization} + {macro_area:.1f} = {core_area:.1f} um2")
print(f"outline: 3:2 gives {width:.3f} x {height:.3f} um ({sites} sites by {rows} rows in the core), "
      f"utilization {100 * cell_area / (core - macro_area):.2f}%")
