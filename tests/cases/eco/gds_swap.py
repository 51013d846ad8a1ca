import argparse
import collections

import klayout.db as db

# A copy of a stream with standard cells given other masters in place, one
# cell moved by a site, a stray shape or a second top cell added, for the
# tests of the GDS mask comparison. A swap applies to every cell of the
# stream that places cells, a move or a shape to one cell.
SITE_WIDTH = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--library", nargs="*", default=[], help="GDS files to take new masters from")
parser.add_argument("--swap", nargs=3, action="append", default=[], metavar=("FROM", "TO", "COUNT"),
                    help="give the first COUNT cells of master FROM the master TO")
parser.add_argument("--move", metavar="MASTER", help="move the first cell of MASTER one site to the right")
parser.add_argument("--shape", metavar="LAYER/DATATYPE", help="add a small box on a layer")
parser.add_argument("--cell", help="cell to move or draw in, the top by default")
parser.add_argument("--second-top", metavar="NAME", help="add an empty cell that nothing places")
arguments = parser.parse_args()


def fail(message):
    raise SystemExit(f"gds swap: {message}")


layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cells()[0]
edit_cell = layout.cell(arguments.cell) if arguments.cell else top
if edit_cell is None:
    fail(f"no cell {arguments.cell} in {arguments.source}")
levels = [top] + [layout.cell(index) for index in top.called_cells() if not layout.cell(index).is_leaf()]


def master(name):
    cell = layout.cell(name)
    if cell:
        return cell
    for path in arguments.library:
        library = db.Layout()
        library.read(path)
        if library.cell(name):
            cell = layout.create_cell(name)
            cell.copy_tree(library.cell(name))
            return cell
    fail(f"no master {name} in the stream or the libraries")


# SWAPS
# The instances are listed before any swap, so that a cell is swapped once.
swapped = collections.Counter()
for level in levels:
    by_master = collections.defaultdict(list)
    for inst in level.each_inst():
        by_master[layout.cell(inst.cell_index).name].append(inst)
    for old_name, new_name, count in arguments.swap:
        chosen = by_master[old_name][:int(count)]
        if not chosen:
            continue
        new_cell = master(new_name)
        for inst in chosen:
            inst.cell_index = new_cell.cell_index()
        swapped[old_name] += len(chosen)
        print(f"gds swap: {level.name}: {len(chosen)} {old_name} now {new_name}")

unused = [old_name for old_name, new_name, count in arguments.swap if not swapped[old_name]]
if unused:
    fail(f"no cell of {', '.join(unused)} to swap")

# MOVE
if arguments.move:
    inst = next((inst for inst in edit_cell.each_inst() if layout.cell(inst.cell_index).name == arguments.move), None)
    if inst is None:
        fail(f"no {arguments.move} in {edit_cell.name}")
    inst.transform(db.Trans(round(SITE_WIDTH / layout.dbu), 0))
    print(f"gds swap: {edit_cell.name}: {inst.property(1)} ({arguments.move}) moved by {SITE_WIDTH} um")

# STRAY SHAPE
if arguments.shape:
    number, datatype = (int(value) for value in arguments.shape.split("/"))
    center = edit_cell.bbox().center()
    edit_cell.shapes(layout.layer(number, datatype)).insert(db.Box(center.x, center.y, center.x + 288, center.y + 72))
    print(f"gds swap: {edit_cell.name}: box on {arguments.shape} at {center.to_dtype(layout.dbu)}")

if arguments.second_top:
    layout.create_cell(arguments.second_top)
    print(f"gds swap: second top cell {arguments.second_top}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.target, options)
