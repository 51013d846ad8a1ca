import argparse
import collections
import re
import time

import klayout.db as db

from gds_reading import layer_names, read_stream

# A supply feed change may only add metal and vias inside the feed boxes of
# each named cell. Every other cell of the stream must stay as it was.
FEED_HEADER = ["net", "x1", "y1", "x2", "y2"]
ROUTING_LAYER = re.compile(r"^[MV]\d+ ")
SHOWN_FAULTS = 50

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the earlier release")
parser.add_argument("--after", required=True, help="GDS with the feeds added")
parser.add_argument("--names", required=True, help="layer properties file that names the layers")
parser.add_argument("--cell", required=True, action="append", metavar="NAME=BOXES",
                    help="cell to compare and its feed boxes (TSV, microns, the cell's own coordinates)")
parser.add_argument("--output", required=True, help="report to write")
arguments = parser.parse_args()
start = time.time()


def fail(message):
    raise SystemExit(f"gds feeds: {message}")


def counted(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def micron(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def at(point):
    return f"({micron(point.x * dbu)}, {micron(point.y * dbu)})"


# INPUTS

def read_boxes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the feed boxes: {error}")
    if not lines or lines[0].split()[:5] != FEED_HEADER:
        fail(f"{path}:1: the header must begin with '{' '.join(FEED_HEADER)}'")
    boxes = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        try:
            x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        except ValueError:
            fields = []
        if len(fields) < 5:
            fail(f"{path}:{number}: cannot parse '{line}'")
        if x2 <= x1 or y2 <= y1:
            fail(f"{path}:{number}: the box must have x2 above x1 and y2 above y1")
        boxes.append((fields[0], db.DBox(x1, y1, x2, y2).to_itype(dbu)))
    return boxes


def compared_cells(texts):
    boxes = {}
    for text in texts:
        name, separator, path = text.partition("=")
        if not separator or not name or not path:
            fail(f"--cell {text} must be given as NAME=BOXES")
        if name in boxes:
            fail(f"--cell {name} is given twice")
        boxes[name] = read_boxes(path)
    return boxes


def layer_title(key):
    return f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"


def is_routing(key):
    return bool(ROUTING_LAYER.match(names.get(key, "") + " "))


# CELL CONTENT
# Shapes are compared per cell and layer as merged regions, and labels by
# text and placement, so the hierarchy is never flattened.

def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def own_region(cell, key, indexes):
    index = indexes.get(key)
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def own_labels(cell, key, indexes):
    index = indexes.get(key)
    labels = collections.Counter()
    if index is not None:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels[(shape.text_string, shape.text_dpos.x, shape.text_dpos.y, str(shape.text_dtrans))] += 1
    return labels


def used_layers(cell, indexes):
    return sorted(key for key, index in indexes.items() if not cell.shapes(index).is_empty())


def placements(layout, cell, cell_names):
    """Each instance of the cell by its child and exact transformation."""
    placed = collections.defaultdict(list)
    for inst in cell.each_inst():
        place = str(inst.cplx_trans)
        if inst.is_regular_array():
            place += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
        placed[(cell_names[inst.cell_index], place)].append(inst)
    return placed


def where(inst):
    transform = inst.dcplx_trans
    return f"({micron(transform.disp.x)}, {micron(transform.disp.y)}) {str(transform).split()[0]}"


def compare_placements(cell_name, before_placed, after_placed, faults):
    """Pairs the instances of one cell and returns those only in after. An
    instance only in before is reported as re-mastered when a new one has
    its transformation, as moved when a new one has its child, and as
    removed otherwise."""
    removed = []
    added = []
    for key in sorted(set(before_placed) | set(after_placed)):
        olds = before_placed.get(key, [])
        news = after_placed.get(key, [])
        removed += [(key, inst) for inst in olds[len(news):]]
        added += [(key, inst) for inst in news[len(olds):]]

    by_place = collections.defaultdict(list)
    by_child = collections.defaultdict(list)
    for number, (key, inst) in enumerate(added):
        by_place[key[1]].append(number)
        by_child[key[0]].append(number)
    taken = set()
    for key, old in removed:
        match = next((number for number in by_place[key[1]] if number not in taken), None)
        if match is not None:
            taken.add(match)
            faults.append(f"{cell_name}: {key[0]} at {where(old)} is now {added[match][0][0]}")
            continue
        match = next((number for number in by_child[key[0]] if number not in taken), None)
        if match is not None:
            taken.add(match)
            faults.append(f"{cell_name}: {key[0]} moved from {where(old)} to {where(added[match][1])}")
            continue
        faults.append(f"{cell_name}: {key[0]} at {where(old)} was removed")
    return [inst for number, (key, inst) in enumerate(added) if number not in taken]


def compare_unchanged(cell_name, before_cell, after_cell, faults):
    for key in all_keys:
        gone = own_region(before_cell, key, before_layers)
        new = own_region(after_cell, key, after_layers)
        difference = gone ^ new
        if not difference.is_empty():
            faults.append(f"{cell_name}: {layer_title(key)}: {difference.area() * dbu ** 2:.4f} um2 differs, "
                          f"first at {at(difference.bbox().center())}")
        if own_labels(before_cell, key, before_layers) != own_labels(after_cell, key, after_layers):
            faults.append(f"{cell_name}: {layer_title(key)}: the labels differ")
    new_instances = compare_placements(cell_name, placements(before, before_cell, before_names),
                                       placements(after, after_cell, after_names), faults)
    for inst in new_instances[:5]:
        faults.append(f"{cell_name}: {after_names[inst.cell_index]} at {where(inst)} was added")


def inside_box(box, boxes):
    return any(feed.contains(box.p1) and feed.contains(box.p2) for net, feed in boxes)


names = layer_names(arguments.names, fail)
before, _ = read_stream(arguments.before, fail)
after, _ = read_stream(arguments.after, fail)
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"the database units differ, {before.dbu} and {after.dbu} um")
dbu = before.dbu
feeds = compared_cells(arguments.cell)
for name in feeds:
    for layout, path in ((before, arguments.before), (after, arguments.after)):
        if layout.cell(name) is None:
            fail(f"{path} has no cell {name}")
before_layers = layer_map(before)
after_layers = layer_map(after)
all_keys = sorted(set(before_layers) | set(after_layers))
before_names = {cell.cell_index(): cell.name for cell in before.each_cell()}
after_names = {cell.cell_index(): cell.name for cell in after.each_cell()}
lines = [f"before: {arguments.before}", f"after: {arguments.after}"]
faults = []
masks = set()
accepted = set()

# COMPARED CELLS
for name, boxes in feeds.items():
    before_cell = before.cell(name)
    after_cell = after.cell(name)
    feed_region = db.Region([feed for net, feed in boxes])
    nets = collections.Counter(net for net, feed in boxes)
    lines.append(f"cell {name}: {counted(len(boxes), 'feed box', 'feed boxes')} ("
                 + ", ".join(f"{net} {count}" for net, count in sorted(nets.items())) + ")")

    # Instances
    new_instances = compare_placements(name, placements(before, before_cell, before_names),
                                       placements(after, after_cell, after_names), faults)
    by_child = collections.Counter()
    via_shapes = collections.defaultdict(db.Region)
    for inst in new_instances:
        child = after.cell(inst.cell_index)
        child_name = after_names[inst.cell_index]
        layers = used_layers(child, after_layers)
        if not inside_box(inst.bbox(), boxes):
            faults.append(f"{name}: new {child_name} at {where(inst)} is outside every feed box")
        elif child.child_cells() or not all(is_routing(key) for key in layers):
            other = [layer_title(key) for key in layers if not is_routing(key)]
            faults.append(f"{name}: new {child_name} at {where(inst)} is not a via cell, it holds "
                          + (", ".join(other[:3]) if other else "other cells"))
        else:
            accepted.add((name, child_name, str(inst.cplx_trans)))
        by_child[child_name] += 1
        for key in layers:
            via_shapes[key].insert(db.Region(child.shapes(after_layers[key])).transformed(inst.cplx_trans))

    # Shapes and labels
    # The area added on a layer counts the new vias' shapes with the
    # cell's own new shapes, less what the cell held there before.
    changed = 0
    for key in all_keys:
        old = own_region(before_cell, key, before_layers)
        new = own_region(after_cell, key, after_layers)
        removed = old - new
        if not removed.is_empty():
            faults.append(f"{name}: {layer_title(key)}: {removed.area() * dbu ** 2:.4f} um2 removed, "
                          f"first at {at(removed.bbox().center())}")
        added = new - old
        outside = added - feed_region
        if not outside.is_empty():
            faults.append(f"{name}: {layer_title(key)}: {outside.area() * dbu ** 2:.4f} um2 added outside "
                          f"the feed boxes, first at {at(outside.bbox().center())}")
        old_labels = own_labels(before_cell, key, before_layers)
        new_labels = own_labels(after_cell, key, after_layers)
        for text, x, y, place in old_labels - new_labels:
            faults.append(f"{name}: {layer_title(key)}: label {text} at ({micron(x)}, {micron(y)}) was removed")
        new_texts = new_labels - old_labels
        for text, x, y, place in new_texts:
            if not inside_box(db.DBox(x, y, x, y).to_itype(dbu), boxes):
                faults.append(f"{name}: {layer_title(key)}: label {text} at ({micron(x)}, {micron(y)}) "
                              f"was added outside the feed boxes")
        if key in via_shapes:
            added = added + (via_shapes[key] - old)
        if not added.is_empty() or new_texts:
            lines.append(f"  {layer_title(key)}: {added.area() * dbu ** 2:.4f} um2 added"
                         + (f", {counted(sum(new_texts.values()), 'label')}" if new_texts else ""))
            masks.add(key)
            changed += 1
    if not changed:
        lines.append("  no layer changed")
    lines.append("  new instances: " + (", ".join(f"{child} {count}" for child, count in sorted(by_child.items()))
                                        or "none"))

# OTHER CELLS
# A cell that only the new stream holds must be placed by the compared cells
# alone, and each of its placements must have passed the checks above.
unchanged = 0
new_cells = []
for cell in before.each_cell():
    if cell.name in feeds:
        continue
    after_cell = after.cell(cell.name)
    if after_cell is None:
        parent = next(cell.each_parent_inst(), None)
        place = f"{before_names[parent.parent_cell_index()]} at {where(parent.child_inst())}" if parent else "no cell"
        faults.append(f"{cell.name}: only in the before GDS, placed in {place}")
        continue
    count = len(faults)
    compare_unchanged(cell.name, cell, after_cell, faults)
    unchanged += len(faults) == count
for cell in after.each_cell():
    if before.cell(cell.name) is not None:
        continue
    parents = [(after_names[parent.parent_cell_index()], parent.child_inst()) for parent in cell.each_parent_inst()]
    for parent_name, inst in parents:
        if (parent_name, cell.name, str(inst.cplx_trans)) not in accepted:
            faults.append(f"{parent_name}: {cell.name}, a cell only in the after GDS, at {where(inst)} "
                          f"is not a new via in a feed box")
    new_cells.append(cell.name)
lines.append(f"other cells: {unchanged} of {before.cells() - len(feeds)} unchanged, new cells: "
             + (", ".join(sorted(new_cells)) or "none"))
lines.append("masks: " + (", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in sorted(masks)) or "none"))

lines += [f"FAIL: {fault}" for fault in faults[:SHOWN_FAULTS]]
if len(faults) > SHOWN_FAULTS:
    lines.append(f"FAIL: and {counted(len(faults) - SHOWN_FAULTS, 'more fault')}")
if faults:
    lines.append(f"gds feeds: FAIL, {counted(len(faults), 'fault')}")
else:
    lines.append(f"gds feeds: PASS, {counted(len(masks), 'mask')} changed inside the feed boxes of "
                 + ", ".join(feeds))
with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[2:]))
print(f"time: {time.time() - start:.0f} s")
if faults:
    fail(faults[0])
