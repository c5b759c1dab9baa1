# Top GDS stream-out

import os
import re
import sys
import tkinter

import klayout.db as db

flow_dir = os.path.dirname(os.path.abspath(__file__))
def_path = os.environ["TOP_DEF"]
result = os.environ["TOP_RESULT"]
top_name = os.environ.get("TOP_NAME", "bimini_spu")
# The DEF reader looks for a relative LEF path from the DEF's folder, and with the lane's LEF
# not found it places each mirrored lane a lane's height too low, with only a warning.
lane_lef = os.path.abspath(os.environ["LANE_LEF"])
lane_gds = os.environ["LANE_GDS"]
lane_name = "spu_lane"

# Read the kit paths from the flow's own kit script
kit = tkinter.Tcl()
kit.eval(f"source {flow_dir}/../common/kit.tcl")
kit_dir = kit.getvar("kit_dir")
lefs = [kit.getvar("tech_lef")] + list(kit.splitlist(kit.getvar("cell_lefs"))) + [lane_lef]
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

# Empty the cells that the kit's and the lane's GDS draw
# The DEF reader draws each cell and the lane from their LEF. Vias stay as the reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for path in cell_gds:
    kit_layout = db.Layout()
    kit_layout.read(path)
    kit_cells.update(cell.name for cell in kit_layout.each_cell())
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the lane's layout into the lane cell
# Kit cells are shared with the top. The lane's own vias and any other cell whose name the top
# already uses are renamed, because a via of one name can differ between the two DEFs.
lane_layout = db.Layout()
lane_layout.read(lane_gds)
lane_top = lane_layout.cell(lane_name)
if lane_top is None:
    sys.exit(f"stream: {lane_gds} has no cell {lane_name}")
target_lane = layout.cell(lane_name)
if target_lane is None:
    sys.exit(f"stream: {def_path} places no {lane_name}")
if lane_layout.dbu != layout.dbu:
    sys.exit(f"stream: {lane_gds} has a database unit of {lane_layout.dbu}, the top {layout.dbu}")
mapped = {lane_top.cell_index(): target_lane.cell_index()}
renamed = 0


def copy_cell(source):
    global renamed
    if source.cell_index() in mapped:
        return mapped[source.cell_index()]
    name = source.name
    if name in kit_cells and layout.has_cell(name):
        index = layout.cell(name).cell_index()
    else:
        if layout.has_cell(name):
            name = f"{lane_name}_{name}"
            renamed += 1
        target = layout.create_cell(name)
        fill_cell(source, target)
        index = target.cell_index()
    mapped[source.cell_index()] = index
    return index


def fill_cell(source, target):
    for layer in lane_layout.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(lane_layout.get_info(layer))).insert(shapes)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copy_cell(lane_layout.cell(instance.cell_index))
        target.insert(array)


fill_cell(lane_top, target_lane)
print(f"stream: merged {lane_gds}, {renamed} lane cells renamed")

# Check that the lane's layout lies inside its abstract's outline
with open(lane_lef) as handle:
    size = re.search(rf"MACRO\s+{lane_name}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
if size is None:
    sys.exit(f"stream: {lane_lef} gives {lane_name} no size")
outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
lane_box = target_lane.dbbox()
print(f"stream: lane layout {lane_box}, abstract outline {outline}")
if not lane_box.inside(outline.enlarged(layout.dbu, layout.dbu)):
    sys.exit("stream: the lane's layout reaches outside its abstract's outline")

# Check that each lane stands where the DEF places it
# A DEF component's point is the lower left corner of its placed outline in every orientation.
placed = {}
with open(def_path) as handle:
    units = None
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(rf"\s*-\s+(\S+)\s+{lane_name}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            placed[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
        if line.startswith("END COMPONENTS"):
            break
drawn = [instance.dcplx_trans * outline for instance in top.each_inst()
         if instance.cell.cell_index() == target_lane.cell_index()]
if not placed or len(drawn) != len(placed):
    sys.exit(f"stream: the DEF places {len(placed)} lanes and the layout holds {len(drawn)}")
for name, (x, y) in placed.items():
    expected = db.DBox(x, y, x + outline.width(), y + outline.height())
    if not any(abs(box.left - expected.left) <= layout.dbu and abs(box.bottom - expected.bottom) <= layout.dbu and
               abs(box.right - expected.right) <= layout.dbu and abs(box.top - expected.top) <= layout.dbu
               for box in drawn):
        sys.exit(f"stream: {name} is not drawn at {expected}, where the DEF places it")
print(f"stream: {len(placed)} lanes drawn where the DEF places them")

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
            print(f"stream: ERROR {cell.name} has no layout in the kit's or the lane's GDS")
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
