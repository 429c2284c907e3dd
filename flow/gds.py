# GDS of a routed level
#
# klayout -zz -r flow/gds.py -rd def=FILE -rd out=FILE -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds"
#         -rd tech=KIT.lyt -rd allow_empty=REGEX

import os
import re
import sys

import pya

names = globals()
lef_files = names["lefs"].split()
cell_files = names["cells"].split()
empty_allowed = re.compile(names.get("allow_empty", "^$"))

# Read the DEF with the kit's layer map, macros as empty cells to be filled from their GDS
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(names["tech"])), "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(names["def"], options)
top = layout.top_cell()
print(f"gds: read {names['def']}, top cell {top.name}")

# Fill the macro cells from the cell libraries, keeping the first layout of a cell that a partition's
# GDS holds again
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_files:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Fail on a cell that is still empty, except the SRAMs' placeholder cells
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_instances() == 0):
        if not empty_allowed.search(cell.name):
            missing.append(cell.name)
if missing:
    print(f"gds: FAIL, no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Keep only the design's own tree, dropping unused library cells
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# Write without time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(names["out"], options)
print(f"gds: wrote {names['out']}, {len(list(top.each_child_cell()))} cell masters under {top.name}")
