import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
top_name = "boundary_handler"

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The .lyt names its LEF relative to the folder of the DEF, and a DEF read from anywhere else
# loses its vias with only a warning. Every LEF that the database was built from is therefore
# given by its absolute path.
lef_names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(top_name)

# cells from the libraries
# The DEF reader fills each cell with its LEF abstract. Those shapes are cleared and the
# library GDS supplies the layout, so every cell stays an instance of its library cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

# The SRAM is a black box with no layout in the platform, so its cell stays empty.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_256x128"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

stream.write(os.path.join(build, "final.gds"))
print(f"gds: {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
