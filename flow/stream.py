import os

import klayout.db as db

# variables from the command line: design (the DEF), out, top, tech, lefs, cells, blocks
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF files by their full paths, so that nothing is looked up beside the DEF; every macro becomes an empty cell
# that the layouts below fill
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(design, options)
design = layout.cell(top)
if design is None:
    raise SystemExit(f"stream: no cell {top} in {design}")

# library cells add to the empty cells of the DEF; a hardened block's layout replaces its cell and the library
# cells that it holds, which are the same
for path in cells.split():
    layout.read(path)
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

# only the design's own tree stays
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(layout.cell(index).name for index in design.each_child_cell() if layout.cell(index).is_empty())
print(f"stream: {top}, {design.child_instances()} instances, empty cells: {' '.join(empty) or 'none'}")
layout.write(out)
