import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
level = os.environ["LEVEL"]
partition_lefs = os.environ["PARTITION_LEFS"].split()
partition_gds = dict(entry.split("=", 1) for entry in os.environ["PARTITION_GDS"].split())
empty_allowed = set(os.environ.get("GDS_EMPTY", "").split())

# LAYER MAP AND VIEWS
# As for the partitions, the LEF paths are given whole, or the vias would be
# lost with only a warning. The partitions are read from their abstracts.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
for tag in ("L", "R", "SL"):
    lefs.append(f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
lefs += [os.path.abspath(lef) for lef in partition_lefs]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)

# CELL LAYOUTS
# Cells read from the DEF are only outlines. They are emptied and filled from
# the cell library's GDS and from each partition's own GDS, whose copies of the
# library cells are the same and replace the first ones.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")

errors = 0
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in sorted({inst.cell.name for inst in top.each_inst() if inst.cell.name in partition_gds or
                    inst.cell.name in empty_allowed}):
    path = partition_gds.get(name, "")
    if os.path.exists(path):
        layout.read(path, overwrite)
        print(f"gds_top: {name} from {path}")
    elif name in empty_allowed:
        print(f"gds_top: warning: {name} has no GDS ({path or 'none given'}) and is left as an empty cell")
    else:
        print(f"error: {name} has no GDS at {path}")
        errors += 1

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(layout.cell(level))

# The SRAMs ship no GDS, as for a stock block.
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram") and cell.name not in empty_allowed:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(gds_file)
sys.exit(1 if errors else 0)
