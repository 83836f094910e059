import os
import re
import sys

import klayout.db as db

# klayout -zz -r flow/gds_merge.py -rd def_file=D -rd gds=G -rd tech=T -rd lefs="L ..." -rd cells="C ..." [-rd empty=RE]
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cells.split()]
empty_pattern = globals().get("empty", "")

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEFs by full path, because the technology's own paths count from the DEF's folder
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
# every macro starts as an empty cell that the drawn layouts fill below
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.abspath(def_file), options)
design = layout.top_cell().name

# the libraries' cells and a hardened block's layout replace the empty cells by name
for path in cell_files:
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, merge)

# library cells that no instance uses come in as extra top cells
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.delete_cell_rec(cell.cell_index())

empty = []
for index in layout.top_cell().called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if not (empty_pattern and re.fullmatch(empty_pattern, cell.name)):
            empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(set(empty))))
    sys.exit(1)

layout.write(os.path.abspath(gds))
print("wrote %s, top cell %s" % (gds, design))
