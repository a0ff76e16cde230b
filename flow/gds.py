import os
import re
import sys

import klayout.db as db

out = os.environ["OUT"]
design = os.environ["DESIGN"]

# the DEF read with the platform's layer map, and with the LEFs by absolute path: the map's own
# path counts from the DEF's folder, and a missing LEF costs the vias with only a warning
technology = db.Technology()
technology.load(os.environ["GDS_TECHNOLOGY"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
layout = db.Layout()
layout.read(f"{out}/final.def", options)
top = layout.cell(design)

# the cells' abstracts give way to their layouts, so that every cell stays an instance of the
# library's own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_CELL_FILES"].split():
    layout.read(gds)

# hardened blocks' layouts replace their abstracts; the library cells that they hold again are
# the same layouts, which the blocks' copies overwrite
macro_options = db.LoadLayoutOptions()
macro_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ.get("GDS_MACRO_FILES", "").split():
    layout.read(gds, macro_options)

# only what the design instantiates
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

errors = []
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "^$")
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        errors.append(f"{cell.name} has no layout")
if errors:
    sys.exit("\n".join(errors))

streamed.write(f"{out}/final.gds")
print(f"{out}/final.gds: {sum(1 for _ in streamed.each_cell())} cells")
