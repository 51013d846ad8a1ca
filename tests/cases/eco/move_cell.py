import sys

import klayout.db as db

# A copy of a stream with one placed standard cell shifted by one site, for
# the test of the GDS layer comparison.
#   move_cell.py SOURCE TARGET
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name.startswith("NAND2"):
        inst.transform(db.Trans(54, 0))
        break
else:
    raise SystemExit("move_cell: no NAND2 cell in the top")
layout.write(target)
