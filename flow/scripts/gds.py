import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
level = os.environ["LEVEL"]

# LAYER MAP AND VIEWS
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so they are
# replaced by absolute ones, or the vias would be lost with only a warning.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
for tag in ("L", "R", "SL"):
    lefs.append(f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
for macro in os.environ["MACROS"].split():
    lefs.append(f"{platform}/lef/{macro}.lef")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)

# CELL LAYOUTS
# Library cells read from the DEF are only outlines: they are emptied and filled from the cell GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)

# The SRAMs ship no GDS, as for a stock block.
errors = 0
empty_allowed = re.compile(r"fakeram.*")
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(gds_file)
sys.exit(1 if errors else 0)
