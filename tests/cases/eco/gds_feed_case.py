import argparse

import klayout.db as db

# A copy of a stream with supply feed edits in named cells, for the tests of
# the GDS feed comparison. A via that the stream lacks is made as a copy of
# an existing via cell.
SITE_WIDTH = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--via", nargs=4, action="append", default=[], metavar=("CELL", "VIA", "X", "Y"),
                    help="place VIA in CELL at X Y um, made from the template when missing")
parser.add_argument("--template", default="VIA_VIA34", help="via cell that a new via copies")
parser.add_argument("--box", nargs=6, action="append", default=[],
                    metavar=("CELL", "LAYER/DATATYPE", "X1", "Y1", "X2", "Y2"), help="add a box to CELL")
parser.add_argument("--remove", nargs=2, action="append", default=[], metavar=("CELL", "LAYER/DATATYPE"),
                    help="remove the first shape of CELL on a layer")
parser.add_argument("--move", nargs=2, action="append", default=[], metavar=("CELL", "MASTER"),
                    help="move the first instance of MASTER in CELL one site to the right")
parser.add_argument("--swap", nargs=3, action="append", default=[], metavar=("CELL", "MASTER", "NEW"),
                    help="give the first instance of MASTER in CELL the master NEW")
parser.add_argument("--drop", nargs=2, action="append", default=[], metavar=("CELL", "MASTER"),
                    help="delete the first instance of MASTER in CELL")
parser.add_argument("--second-top", metavar="NAME", help="add an empty cell that nothing places")
arguments = parser.parse_args()


def fail(message):
    raise SystemExit(f"gds feed case: {message}")


def cell_named(name):
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in {arguments.source}")
    return cell


def layer(text):
    number, datatype = (int(value) for value in text.split("/"))
    return layout.layer(number, datatype)


layout = db.Layout()
layout.read(arguments.source)

# VIAS
for name, via_name, x, y in arguments.via:
    via = layout.cell(via_name)
    if via is None:
        via = layout.create_cell(via_name)
        template = cell_named(arguments.template)
        for index in layout.layer_indexes():
            via.shapes(index).insert(template.shapes(index))
        print(f"gds feed case: {via_name} made from {arguments.template}")
    place = db.DCplxTrans(float(x), float(y))
    cell_named(name).insert(db.DCellInstArray(via.cell_index(), place))
    print(f"gds feed case: {name}: {via_name} placed at ({x}, {y})")

# SHAPES
for name, text, x1, y1, x2, y2 in arguments.box:
    box = db.DBox(float(x1), float(y1), float(x2), float(y2))
    cell_named(name).shapes(layer(text)).insert(box)
    print(f"gds feed case: {name}: box on {text} at {box}")

for name, text in arguments.remove:
    shapes = cell_named(name).shapes(layer(text))
    shape = next(iter(shapes.each()), None)
    if shape is None:
        fail(f"{name} has no shape on {text}")
    print(f"gds feed case: {name}: shape on {text} at {shape.dbbox()} removed")
    shapes.erase(shape)

# INSTANCES
def first_instance(name, master):
    inst = next((inst for inst in cell_named(name).each_inst() if inst.cell.name == master), None)
    if inst is None:
        fail(f"no {master} in {name}")
    return inst


for name, master in arguments.move:
    inst = first_instance(name, master)
    inst.transform(db.Trans(round(SITE_WIDTH / layout.dbu), 0))
    print(f"gds feed case: {name}: {master} moved by {SITE_WIDTH} um to {inst.dcplx_trans}")

for name, master, new_master in arguments.swap:
    inst = first_instance(name, master)
    inst.cell_index = cell_named(new_master).cell_index()
    print(f"gds feed case: {name}: {master} at {inst.dcplx_trans} now {new_master}")

for name, master in arguments.drop:
    inst = first_instance(name, master)
    print(f"gds feed case: {name}: {master} at {inst.dcplx_trans} deleted")
    inst.delete()

if arguments.second_top:
    layout.create_cell(arguments.second_top)
    print(f"gds feed case: second top cell {arguments.second_top}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.target, options)
