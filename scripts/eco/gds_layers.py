import argparse
import re

import klayout.db as db

# Layers of two streams of one design that differ, by name, with the
# shapes that each holds alone. Cells are compared by name, placement and
# content, and the top cell's own shapes by layer.
parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the start")
parser.add_argument("--after", required=True, help="GDS of the change")
parser.add_argument("--names", required=True, help="layer properties file that names the layers")
parser.add_argument("--output", required=True, help="report to write")
arguments = parser.parse_args()


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:]) or name
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def is_via(layout, cell):
    """A cell of metal and cut shapes alone, with no cells inside, as the
    stream writes each via of the routing."""
    if cell.child_cells():
        return False
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty() and not re.match(r"^(M|V)\d", names.get(
                (layout.get_info(index).layer, layout.get_info(index).datatype), "")):
            return False
    return True


def placements(layout, cell):
    via_cells = {child.cell_index() for child in layout.each_cell() if is_via(layout, child)}
    cells = []
    vias = []
    for inst in cell.each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.size())
        (vias if inst.cell_index in via_cells else cells).append(key)
    return sorted(cells), sorted(vias)


def cut_layer(layout, name):
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        label = names.get((info.layer, info.datatype), "")
        if label.startswith("V") and not cell.shapes(index).is_empty():
            return (info.layer, info.datatype)
    return None


def shapes(layout, cell, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


names = layer_names(arguments.names)
before, before_top = read(arguments.before)
after, after_top = read(arguments.after)
lines = []
failed = []

# CELLS
# Every cell and macro keeps its place. Vias are counted by their cut
# layer with the layers below.
if before_top.name != after_top.name:
    raise SystemExit(f"gds layers: top cells {before_top.name} and {after_top.name}")
before_cells = {cell.name for cell in before.each_cell()}
after_cells = {cell.name for cell in after.each_cell()}
changed_cells = sorted(after_cells ^ before_cells)
cells_before, vias_before = placements(before, before_top)
cells_after, vias_after = placements(after, after_top)
if cells_before != cells_after:
    failed.append("the top cell's placed cells differ")
else:
    lines.append(f"placements: the top cell's {len(cells_after)} placed cells are the same")
via_changes = {}
for column, keys, layout in ((0, set(vias_after) - set(vias_before), after), (1, set(vias_before) - set(vias_after), before)):
    for key in keys:
        via_changes.setdefault(cut_layer(layout, key[0]), [0, 0])[column] += 1

# LAYERS
infos = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = info
differ = []
for key in sorted(infos):
    info = infos[key]
    own_before = shapes(before, before_top, info)
    own_after = shapes(after, after_top, info)
    removed = (own_before - own_after).count()
    added = (own_after - own_before).count()
    for name in sorted(before_cells & after_cells):
        if name == before_top.name:
            continue
        if (shapes(before, before.cell(name), info) ^ shapes(after, after.cell(name), info)).count():
            changed_cells.append(name)
    label = names.get(key, "unnamed")
    added += via_changes.get(key, [0, 0])[0]
    removed += via_changes.get(key, [0, 0])[1]
    if added or removed:
        differ.append(label)
        lines.append(f"{key[0]}/{key[1]} {label}: {added} shapes added, {removed} removed")
    else:
        lines.append(f"{key[0]}/{key[1]} {label}: same")
if changed_cells:
    failed.append("cells below the top differ: " + " ".join(sorted(set(changed_cells))))
else:
    lines.append("cells: every cell below the top is the same")
lines.append("layers that differ: " + (", ".join(differ) if differ else "none"))

with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines + [f"FAIL: {reason}" for reason in failed]) + "\n")
print(lines[-1])
if failed:
    raise SystemExit("gds layers: " + "; ".join(failed) + ", so the change is not on the metal and via layers alone")
