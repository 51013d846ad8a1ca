import argparse
import collections
import re
import time

import klayout.db as db

from gds_reading import layer_names, read_stream

# The kit's three flavours of a cell differ only in their threshold marker,
# which is 97/0 for SLVT and 98/0 for LVT, while RVT cells carry none.
THRESHOLD_LAYERS = ["97/0", "98/0"]
THRESHOLD = re.compile(r"^(.*_ASAP7_75t)_(R|L|SL)$")
NAME_PROPERTY = 1
Placed = collections.namedtuple("Placed", "master name position orientation place")

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the earlier release")
parser.add_argument("--after", required=True, help="GDS of the new release")
parser.add_argument("--names", required=True, help="layer properties file that names the layers")
parser.add_argument("--allowed", nargs="*", default=THRESHOLD_LAYERS, metavar="LAYER/DATATYPE",
                    help="layers that may differ")
parser.add_argument("--output", required=True, help="report to write")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
start = time.time()


def fail(message):
    raise SystemExit(f"gds masks: {message}")


def layer_key(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        fail(f"cannot read the layer {text!r}, which must be given as LAYER/DATATYPE")
    return int(match.group(1)), int(match.group(2))


def layer_title(key):
    return f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def layer_content(layout, top, info, store):
    index = layout.find_layer(info)
    if index is None:
        return db.Region(), db.Region()
    shapes = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text")
    return shapes, texts


def function(master):
    match = THRESHOLD.match(master)
    return match.group(1) if match else master


def flavour(master):
    match = THRESHOLD.match(master)
    return match.group(2) if match else "-"


def placed_levels(layout, top):
    """The top and every cell under it that places other cells."""
    cells = [layout.cell(index) for index in top.called_cells()]
    return [top] + sorted((cell for cell in cells if not cell.is_leaf()), key=lambda cell: cell.name)


def micron(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def placements(layout, cell):
    """Each instance by its master's function and its exact placement."""
    placed = collections.defaultdict(list)
    for inst in cell.each_inst():
        master = layout.cell(inst.cell_index).name
        place = str(inst.cplx_trans)
        if inst.is_regular_array():
            place += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
        name = inst.property(NAME_PROPERTY) or ""
        transform = inst.dcplx_trans
        position = f"({micron(transform.disp.x)}, {micron(transform.disp.y)})"
        orientation = str(transform).split()[0]
        placed[(function(master), place)].append(Placed(master, name, position, orientation, place))
    return placed


def label(entry):
    return f"{entry.name} ({entry.master})" if entry.name else entry.master


def where(entry):
    return f"{entry.position} {entry.orientation}"


def place_order(entry):
    x, y = (float(value) for value in entry.position.strip("()").split(","))
    return y, x, entry.master


def compare_level(level, before_placed, after_placed):
    """Pairs the instances of one level and returns the swaps by kind, the
    count of instances in place and the faults, first found first."""
    swaps = collections.Counter()
    kept = 0
    removed = []
    added = []
    for key in sorted(set(before_placed) | set(after_placed)):
        olds = sorted(before_placed.get(key, []))
        news = sorted(after_placed.get(key, []))
        for old, new in zip(olds, news):
            kept += 1
            if old.master != new.master:
                swaps[f"{flavour(old.master)}->{flavour(new.master)}"] += 1
        removed += olds[len(news):]
        added += news[len(olds):]

    # Instances left over on both sides are matched by place, then by name.
    faults = []
    added_at = collections.defaultdict(list)
    added_named = {}
    for entry in added:
        added_at[entry.place].append(entry)
        if entry.name:
            added_named[entry.name] = entry
    taken = set()
    for old in sorted(removed, key=place_order):
        new = next((entry for entry in added_at[old.place] if id(entry) not in taken), None)
        if new:
            taken.add(id(new))
            faults.append(f"{level}: {label(old)} at {where(old)} is now {new.master}, a cell of another function")
            continue
        new = added_named.get(old.name) if old.name else None
        if new and id(new) not in taken:
            taken.add(id(new))
            moved = old.position != new.position
            turned = old.orientation != new.orientation
            change = "moved and turned" if turned and moved else "turned" if turned else "moved"
            faults.append(f"{level}: {label(old)} {change} from {where(old)} to {where(new)}")
            continue
        faults.append(f"{level}: {label(old)} at {where(old)} was removed")
    for new in sorted(added, key=place_order):
        if id(new) not in taken:
            faults.append(f"{level}: {label(new)} at {where(new)} was added")
    return swaps, kept, faults


names = layer_names(arguments.names, fail)
allowed = {layer_key(text) for text in arguments.allowed}
before, before_top = read_stream(arguments.before, fail)
after, after_top = read_stream(arguments.after, fail)
if abs(before.dbu - after.dbu) > 1e-12:
    fail(f"the database units differ, {before.dbu} and {after.dbu} um")
if before_top.name != after_top.name:
    fail(f"the top cells differ, {before_top.name} and {after_top.name}")
lines = [f"before: {arguments.before}", f"after: {arguments.after}",
         "allowed: " + ", ".join(layer_title(key) for key in sorted(allowed))]
cell_faults = []
layer_faults = []

# PLACED INSTANCES
# Vias are cells in the stream, so they are compared here with the
# standard cells and macros.
before_levels = {cell.name: cell for cell in placed_levels(before, before_top)}
after_levels = {cell.name: cell for cell in placed_levels(after, after_top)}
for name in sorted(set(before_levels) ^ set(after_levels)):
    side = "before" if name in before_levels else "after"
    cell_faults.append(f"{name}: places cells only in the {side} GDS")
all_swaps = collections.Counter()
for level in [name for name in before_levels if name in after_levels]:
    swaps, kept, faults = compare_level(level, placements(before, before_levels[level]),
                                        placements(after, after_levels[level]))
    all_swaps += swaps
    cell_faults += faults
    counts = ", ".join(f"{kind} {count}" for kind, count in sorted(swaps.items())) or "none"
    lines.append(f"level {level}: {kept} instances in place, {counted(len(faults), 'fault')}, "
                 f"threshold swaps: {counts}")
lines += [f"FAIL: {fault}" for fault in cell_faults[:50]]
if len(cell_faults) > 50:
    lines.append(f"FAIL: and {counted(len(cell_faults) - 50, 'more fault')}")
placement_seconds = time.time() - start

# LAYERS
# Each layer of the whole hierarchy is compared in deep mode, so that every
# copy of the slice is compared once through its cell. Labels are turned
# into small boxes that carry their text, so that a moved or renamed label
# counts as well.
store = db.DeepShapeStore()
store.threads = arguments.threads
infos = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = info

same = db.PropertyConstraint.SamePropertiesConstraint
differ = []
for key in sorted(infos):
    before_shapes, before_texts = layer_content(before, before_top, infos[key], store)
    after_shapes, after_texts = layer_content(after, after_top, infos[key], store)
    difference = before_shapes ^ after_shapes
    texts = before_texts.not_(after_texts, same).count() + after_texts.not_(before_texts, same).count()
    if difference.is_empty() and not texts:
        lines.append(f"{layer_title(key)}: same")
        continue
    area = difference.area() * before.dbu ** 2
    verdict = "allowed" if key in allowed else "NOT ALLOWED"
    lines.append(f"{layer_title(key)}: {area:.4f} um2 in {counted(difference.count(), 'shape')} and "
                 f"{counted(texts, 'label')} differ, {verdict}")
    differ.append(names.get(key, f"{key[0]}/{key[1]}"))
    if key not in allowed:
        layer_faults.append(f"layer {layer_title(key)} differs")
lines.append("masks that differ: " + (", ".join(differ) if differ else "none"))
swap_text = ", ".join(f"{kind} {count}" for kind, count in sorted(all_swaps.items())) or "none"
lines.append(f"threshold swaps: {sum(all_swaps.values())} ({swap_text}), counted once in each level's cell")

if cell_faults or layer_faults:
    lines.append(f"gds masks: FAIL, {counted(len(cell_faults), 'instance fault')} and "
                 f"{counted(len(layer_faults), 'layer')} outside the allowed ones")
else:
    lines.append(f"gds masks: PASS, {sum(all_swaps.values())} threshold swaps and "
                 + (f"only {', '.join(differ)} differ" if differ else "no layer differs"))
with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith(("level ", "masks ", "threshold "))))
print(f"time: {placement_seconds:.0f} s for the instances, {time.time() - start:.0f} s in all")
print(lines[-1])
if cell_faults or layer_faults:
    fail((cell_faults or layer_faults)[0])
