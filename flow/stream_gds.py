import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
extra_lefs = [os.path.abspath(name) for name in os.environ.get("EXTRA_LEFS", "").split()]
extra_gds = [os.path.abspath(name) for name in os.environ.get("EXTRA_GDS", "").split()]

for name in extra_lefs + extra_gds:
    if not os.path.isfile(name):
        sys.exit(f"cannot read {name}")

# READER SETTINGS
# The layer map is the platform's own. LEF paths are given in full, because relative ones would be read from the
# DEF's folder: the vias would be lost, and a block would become an empty dummy that mirrored placements put in
# the wrong place.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef")]
options.lefdef_config.lef_files = lefs + extra_lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# CELL LAYOUTS
# Every cell but the top and the vias is emptied, and the cell libraries' GDS (and a block's own) fill them in.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
# A block's GDS brings the library cells again, which replace the copies already read rather than doubling them.
reader = db.LoadLayoutOptions()
reader.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_gds + extra_gds:
    layout.read(name, reader)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

# The memories have no layout in the kit and stay empty, as black boxes.
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without a layout")

streamed.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in streamed.each_cell())} cells")
