# Lane GDS stream-out

import os
import sys
import tkinter

import klayout.db as db

flow_dir = os.path.dirname(os.path.abspath(__file__))
def_path = os.environ["LANE_DEF"]
result = os.environ["LANE_RESULT"]
top_name = os.environ["LANE_TOP"]

# Read the kit paths from the flow's own kit script
kit = tkinter.Tcl()
kit.eval(f"source {flow_dir}/../common/kit.tcl")
kit_dir = kit.getvar("kit_dir")
lefs = [kit.getvar("tech_lef")] + list(kit.splitlist(kit.eval("concat $cell_lefs $macro_lefs")))
tags = dict(zip(*[iter(kit.splitlist(kit.getvar("vt_tags")))] * 2))
cell_gds = [f"{kit_dir}/gds/asap7sc7p5t_28_{tags[vt]}_220121a.gds" for vt in kit.splitlist(kit.getvar("vt_flavours"))]
black_boxes = set(kit.splitlist(kit.getvar("macro_masters")))

# Load the platform's layer map and reader settings with absolute LEF paths
# The template's LEF paths count from the DEF's folder, and a via lost that way is only a warning.
technology = db.Technology()
technology.load(f"{kit_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the DEF
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
print(f"stream: read {def_path}")

# Empty the cells that the kit's GDS draws
# The DEF reader draws each cell from its LEF. Vias stay as the reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep the design's own tree alone
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

# Check every cell
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if cell.name in black_boxes:
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout in the kit's GDS")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} cells without layout or parent")

options = db.SaveLayoutOptions()
options.format = "GDS2"
output.write(result, options)
print(f"stream: wrote {result}")
