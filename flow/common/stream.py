import os
import re
import sys

import pya


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS

# The reader takes LEF paths from the DEF's folder, so every path is made
# absolute.
lefs = [os.path.abspath(path) for path in lef_files.split()]
layouts = [os.path.abspath(path) for path in gds_files.split()]
absent = [path for path in lefs + layouts + [def_file] if not os.path.exists(path)]
if absent:
    fail(f"missing {', '.join(absent)}")
empty_allowed = re.compile(allow_empty)

# DEF WITH THE PLATFORM'S LAYER MAP

# Cells are read as empty placeholders and take their layouts from the GDS
# files below. Placement blockages and regions have no layer in the map, so
# they are left out.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# CELL LAYOUTS

# Each file fills only the cells that are still empty, so a cell that both
# the slice and the library hold is drawn once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts:
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The kit has no layout for its memories, so they stay empty cells at their
# places. Any other cell without a layout stops the stream.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if empty_allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

unmapped = [layout.get_info(index).name for index in layout.layer_indexes()
            if layout.get_info(index).layer < 0 and not top.bbox_per_layer(index).empty()]
if unmapped:
    fail(f"shapes on layers without a GDS number: {', '.join(unmapped)}")

# The GDS carries no write time, so that the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"stream: wrote {output} with {layout.cells()} cells")
