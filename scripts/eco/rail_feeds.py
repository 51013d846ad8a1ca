#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from rails import (SUPPLIES, RailError, Shape, Tech, feed_stacks, load_layout, macro_geometry, place_rect,
                   rail_pieces, signal_shapes, special_shapes, via_definitions)

METALS = ("M2", "M3", "M4", "M5")
CUTS = ("V2", "V3", "V4")
BUCKET = 1000
# Spacing to another net's shape, in DEF units. M4 and M5 take their end-of-line
# spacing everywhere, and V3 and V4 the default of their spacing tables.
SPACING = {"M2": 18, "M3": 18, "M4": 40, "M5": 40, "V2": 18, "V3": 34, "V4": 34}
MIN_AREA = {"M3": 666, "M4": 2000}
# The placement check counts supply metal on M2 or M3 over a standard cell
# that has shapes of its own on M2 as a blocked cell, as the placer does, so
# a feed keeps its M2 and M3 off such cells.
FOOTPRINT_LAYER = "M2"
# Stacks that are tried, the grid's own first, then single cuts.
STYLES = {
    "grid": {"V2": "VIA23_1_3_36_36", "V3": "VIA34_1_2_58_52", "V4": "VIA45_1_2_58_58"},
    "single": {"V2": "VIA23", "V3": "VIA34", "V4": "VIA45"},
}
PLAN_COLUMNS = ["feed", "net", "kind", "name", "layer", "x1", "y1", "x2", "y2"]


# OBSTACLES

class Obstacles:
    """Every shape on the feed layers, bucketed by position."""

    def __init__(self):
        self.buckets = {}

    def add(self, shape):
        x1, y1, x2, y2 = shape.rect
        for column in range(x1 // BUCKET, x2 // BUCKET + 1):
            for row in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets.setdefault((shape.layer, column, row), []).append(shape)

    def near(self, layer, rect, margin):
        x1, y1, x2, y2 = rect
        seen = set()
        for column in range((x1 - margin) // BUCKET, (x2 + margin) // BUCKET + 1):
            for row in range((y1 - margin) // BUCKET, (y2 + margin) // BUCKET + 1):
                for shape in self.buckets.get((layer, column, row), []):
                    if id(shape) not in seen:
                        seen.add(id(shape))
                        yield shape


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_obstacles(layout, vias, tech, macros):
    """Signal wires, both supplies, instance pins and obstructions, ports and blockages on M2 to M5 and V2 to V4."""
    obstacles = Obstacles()
    layers = set(METALS) | set(CUTS)
    for shape in signal_shapes(layout, vias, tech, layers):
        obstacles.add(shape)
    supplies = special_shapes(layout, vias)
    for net, shapes in supplies.items():
        for shape in shapes:
            if shape.layer in layers:
                obstacles.add(shape)
    for component in layout.components():
        macro = macros.get(component.master)
        if macro is None:
            raise RailError(f"{component.master} has no LEF")
        if component.x is None:
            continue
        width, height = macro["size"]
        if macro["class"] == "CORE" and any(FOOTPRINT_LAYER in shapes for shapes in
                                            list(macro["pins"].values()) + [macro["obs"]]):
            footprint = place_rect((0, 0, width, height), component.x, component.y, width, height, "N")
            for layer in ("M2", "M3"):
                obstacles.add(Shape(component.name, layer, footprint, "FOOTPRINT"))
        for pin, shapes in list(macro["pins"].items()) + [("OBS", macro["obs"])]:
            net = pin if pin in SUPPLIES else f"{component.name}/{pin}"
            for layer, rects in shapes.items():
                if layer in layers:
                    for rect in rects:
                        placed = place_rect(rect, component.x, component.y, width, height, component.orientation)
                        obstacles.add(Shape(net if pin != "OBS" else "OBS", layer, placed, "PIN" if pin != "OBS" else "OBS"))
    for number, text in layout.sections.get("PINS", []):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if "LAYER" not in words:
            continue
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        if "PLACED" not in words and "FIXED" not in words:
            raise RailError(f"{layout.path}:{number}: the port {words[1]} is not placed")
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        index = words.index("LAYER")
        layer = words[index + 1]
        x1, y1, x2, y2 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
        if orientation != "N":
            raise RailError(f"{layout.path}:{number}: the port {words[1]} is turned {orientation}, which is not read")
        if layer in layers:
            obstacles.add(Shape(net, layer, (x + x1, y + y1, x + x2, y + y2), "PORT"))
    for number, text in layout.sections.get("BLOCKAGES", []):
        words = text.split()
        if words[1] != "LAYER":
            continue
        layer = words[2]
        if "POLYGON" in words:
            raise RailError(f"{layout.path}:{number}: a polygon blockage, which is not read")
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            if layer in layers:
                obstacles.add(Shape("BLOCKAGE", layer, tuple(int(value) for value in rect), "BLOCKAGE"))
    return obstacles, supplies


# CHECK

def refusal(feed_shapes, obstacles, units):
    """The first rule that a feed's shapes break, or None. The other supply's shapes are tried first."""
    for shape in feed_shapes:
        if shape.layer not in SPACING:
            return f"{shape.net} draws on {shape.layer}, which a feed may not use"
    for other_supply in (True, False):
        for shape in feed_shapes:
            why = conflict(shape, obstacles, units, other_supply)
            if why:
                return why
    metals = {}
    for shape in feed_shapes:
        if shape.layer in MIN_AREA:
            metals.setdefault(shape.layer, []).append(shape.rect)
    for layer, rects in metals.items():
        for group in touching_groups(rects):
            area = union_area(group)
            if area < MIN_AREA[layer]:
                return f"its {layer} pad at {rect_text(group[0], units)} has {area / units ** 2:.6f} um2"
    return None


def conflict(shape, obstacles, units, other_supply):
    """A shape of the other supply, or else of a signal, pin, obstruction or blockage, too near a feed's shape."""
    margin = SPACING[shape.layer]
    for other in obstacles.near(shape.layer, shape.rect, margin + 1):
        if other_supply != (other.net in SUPPLIES and other.net != shape.net):
            continue
        if other.kind == "FOOTPRINT":
            if overlaps(shape.rect, other.rect):
                return (f"its {shape.layer} shape at {rect_text(shape.rect, units)} lies over {other.net}, "
                        f"whose cell has M2 shapes of its own")
            continue
        if other.net == shape.net and other.kind not in ("OBS", "BLOCKAGE"):
            if shape.layer in CUTS and other.via is not None and other.point != shape.point \
                    and distance(shape.rect, other.rect) < margin:
                return (f"a {shape.layer} cut of {shape.net} at {point_text(shape.point, units)} is "
                        f"{distance(shape.rect, other.rect) / units:.3f} um from another of its cuts")
            continue
        gap = distance(shape.rect, other.rect)
        if gap < margin or overlaps(shape.rect, other.rect):
            what = {"OBS": "an obstruction", "BLOCKAGE": "a routing blockage"}.get(
                other.kind, f"{'the strap' if other.kind == 'STRIPE' else 'a shape'} of {other.net}")
            return (f"its {shape.layer} shape at {rect_text(shape.rect, units)} "
                    f"{'touches' if gap == 0 else f'is {gap / units:.3f} um from'} {what} at "
                    f"{rect_text(other.rect, units)}")
    return None


def touching_groups(rects):
    groups = []
    for rect in rects:
        joined = [group for group in groups if any(distance(rect, other) == 0 for other in group)]
        merged = [rect] + [other for group in joined for other in group]
        groups = [group for group in groups if group not in joined] + [merged]
    return groups


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def point_text(point, units):
    return f"({point[0] / units:.3f}, {point[1] / units:.3f})"


def rect_text(rect, units):
    return f"({rect[0] / units:.3f}, {rect[1] / units:.3f})-({rect[2] / units:.3f}, {rect[3] / units:.3f})"


# PLAN

def via_shapes(net, name, x, y, vias):
    if name not in vias:
        raise RailError(f"the via {name} is not defined")
    return [Shape(net, layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), "FEED", via=name, point=(x, y))
            for layer, rects in vias[name].items() for rect in rects]


def candidate(net, xa, y, shift, strap_x, style, vias):
    """The shapes of one feed: V2 and V3 over the rail near its end, M4 to the strap, V4 under it."""
    names = STYLES[style]
    level = y + shift
    shapes = via_shapes(net, names["V2"], xa, y, vias) + via_shapes(net, names["V3"], xa, level, vias)
    shapes += via_shapes(net, names["V4"], strap_x, level, vias)
    low, high = min(y, level), max(y, level)
    if style == "grid":
        shapes.append(Shape(net, "M3", (xa - 45, y - 17, xa + 45, y + 17), "FEED"))
        if shift:
            shapes.append(Shape(net, "M3", (xa - 9, low - 17, xa + 9, high + 17), "FEED"))
    else:
        shapes.append(Shape(net, "M3", (xa - 9, low - 19, xa + 9, high + 19), "FEED"))
    m4 = [shape.rect for shape in shapes if shape.layer == "M4"]
    left, right = min(rect[0] for rect in m4), max(rect[2] for rect in m4)
    if (right - left) * 24 < MIN_AREA["M4"]:
        grow = (MIN_AREA["M4"] // 24 + 2 - (right - left)) // 2 + 1
        left, right = left - grow, right + grow
    shapes.append(Shape(net, "M4", (left, level - 12, right, level + 12), "FEED"))
    return shapes


def own_straps(supplies, net, y, end, x_end, reach):
    """The M5 straps of a net that cross the rail's height beyond its end, nearest first."""
    found = []
    for shape in supplies[net]:
        if shape.layer != "M5" or shape.via is not None:
            continue
        x1, y1, x2, y2 = shape.rect
        if not (y1 <= y - 150 and y + 150 <= y2):
            continue
        centre = (x1 + x2) // 2
        beyond = centre - x_end if end == "east" else x_end - centre
        if 0 < beyond <= reach:
            found.append((beyond, centre))
    return [centre for _, centre in sorted(found)]


def under_obstruction(obstacles, x, y):
    return any(other.kind == "OBS" and other.rect[0] <= x <= other.rect[2] and other.rect[1] <= y <= other.rect[3]
               for other in obstacles.near("M4", (x, y, x, y), 0))


def plan_end(piece, end, supplies, obstacles, vias, tech, reach):
    """The first legal feed at a free end, or the reason why there is none."""
    x_end = piece.x2 if end == "east" else piece.x1
    feeds = sorted(x for x, _ in piece.feeds)
    outermost = feeds[-1] if end == "east" else feeds[0]
    straps = own_straps(supplies, piece.net, piece.y, end, x_end, reach)
    if not straps:
        return None, f"no M5 strap of {piece.net} crosses the rail within {reach / 1000:.1f} um beyond its end"
    covered = [strap_x for strap_x in straps if under_obstruction(obstacles, strap_x, piece.y)]
    if len(covered) == len(straps):
        return None, (f"every M5 strap of {piece.net} within {reach / 1000:.1f} um beyond its end lies over a macro, "
                      f"whose M4 obstruction the feed may not enter (nearest at x = {straps[0] / 1000:.3f} um)")
    reasons = []
    for strap_x in straps:
        for style in STYLES:
            margin = max(-rect[0] for rect in vias[STYLES[style]["V2"]]["M2"])
            step = 18
            xa = x_end - margin if end == "east" else x_end + margin
            while xa > outermost + margin if end == "east" else xa < outermost - margin:
                for shift in (0, 48, -48, 96, -96):
                    shapes = candidate(piece.net, xa, piece.y, shift, strap_x, style, vias)
                    why = refusal(shapes, obstacles, 1000)
                    if why is None:
                        return {"shapes": shapes, "strap": strap_x, "style": style, "xa": xa, "shift": shift}, None
                    reasons.append(why)
                xa += -step if end == "east" else step
    return None, (f"every place between the end and its outermost feed breaks a rule, nearest the end: "
                  f"{reasons[0]}")


def main():
    parser = argparse.ArgumentParser(description="Second feeds for supply rail pieces fed from one end.")
    parser.add_argument("mode", choices=["plan", "check", "notches"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ends", help="plan: the survey's free ends that take a feed")
    parser.add_argument("--plan", required=True, help="plan: written; check and notches: read")
    parser.add_argument("--patches", help="notches: the M3 patches, written as plan rows")
    parser.add_argument("--boxes", help="plan: each feed's box, for the GDS comparison")
    parser.add_argument("--report", help="plan: every end with its feed or the reason why it has none")
    parser.add_argument("--reach-um", type=float, default=6.0)
    arguments = parser.parse_args()

    try:
        layout = load_layout(arguments.def_file)
        units = layout.units
        tech = Tech(arguments.tech_lef, units)
        vias = via_definitions(layout, tech)
        macros = macro_geometry([arguments.tech_lef] + arguments.lef, units)
        obstacles, supplies = read_obstacles(layout, vias, tech, macros)
        if arguments.mode == "check":
            return check_plan(arguments.plan, obstacles, vias, units)
        if arguments.mode == "notches":
            if not arguments.patches:
                raise RailError("notches needs --patches")
            return write_patches(arguments.patches, read_plan(arguments.plan, vias), obstacles, units)
        pieces = {(piece.net, piece.y, piece.x1, piece.x2): piece for piece in rail_pieces(supplies)}
        stacks = {}
        ohms = {"V2": 17.2, "V3": 17.2, "V4": 11.8, "M3": 0.654, "M4": 0.487}
        for net, shapes in supplies.items():
            stacks[net] = feed_stacks(shapes, vias, tech, ohms)
        for piece in pieces.values():
            piece.feeds = [(x, resistance) for (x, y), resistance in stacks[piece.net].items()
                           if y == piece.y and piece.x1 <= x <= piece.x2]
        ends = read_ends(arguments.ends, units)
        results = []
        for key, end, drop, reason in ends:
            piece = pieces.get(key)
            if piece is None:
                raise RailError(f"no {key[0]} rail piece at y = {key[1] / units:.3f} um from "
                                f"{key[2] / units:.3f} to {key[3] / units:.3f} um")
            feed, why = plan_end(piece, end, supplies, obstacles, vias, tech,
                                 round(arguments.reach_um * units))
            if feed:
                for shape in feed["shapes"]:
                    obstacles.add(shape)
            results.append((piece, end, drop, reason, feed, why))
    except RailError as error:
        print(f"rail feeds: {error}", file=sys.stderr)
        return 1

    fed = [result for result in results if result[4]]
    with open(arguments.plan, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(PLAN_COLUMNS)
        for number, (piece, end, _, _, feed, _) in enumerate(fed, 1):
            done = set()
            for shape in feed["shapes"]:
                if shape.via is not None:
                    if (shape.via, shape.point) in done:
                        continue
                    done.add((shape.via, shape.point))
                    writer.writerow([number, piece.net, "via", shape.via, "-", shape.point[0], shape.point[1], "-", "-"])
                else:
                    writer.writerow([number, piece.net, "wire", "-", shape.layer, *shape.rect])
    if arguments.boxes:
        with open(arguments.boxes, "w") as stream:
            stream.write("net\tx1\ty1\tx2\ty2\tfeed\n")
            for number, (piece, _, _, _, feed, _) in enumerate(fed, 1):
                rects = [shape.rect for shape in feed["shapes"]]
                box = (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                       max(rect[2] for rect in rects), max(rect[3] for rect in rects))
                stream.write(f"{piece.net}\t" + "\t".join(f"{value / units:.3f}" for value in box) + f"\t{number}\n")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("net\ty_um\tx1_um\tx2_um\tend\tdrop_mv\tfeed\tstrap_x_um\tstack\tv2_x_um\tm4_shift_um\tnote\n")
            number = 0
            for piece, end, drop, reason, feed, why in results:
                if feed:
                    number += 1
                    stream.write(f"{piece.net}\t{piece.y / units:.3f}\t{piece.x1 / units:.3f}\t{piece.x2 / units:.3f}\t"
                                 f"{end}\t{drop}\t{number}\t{feed['strap'] / units:.3f}\t{feed['style']}\t"
                                 f"{feed['xa'] / units:.3f}\t{feed['shift'] / units:.3f}\t{reason}\n")
                else:
                    stream.write(f"{piece.net}\t{piece.y / units:.3f}\t{piece.x1 / units:.3f}\t{piece.x2 / units:.3f}\t"
                                 f"{end}\t{drop}\t-\t-\t-\t-\t-\t{why}\n")
    print(f"rail feeds: {len(fed)} of {len(results)} free ends take a feed, "
          f"{len(results) - len(fed)} cannot")
    return 0


def read_ends(path, units):
    if not path:
        raise RailError("plan needs --ends")
    ends = []
    try:
        stream = open(path)
    except OSError as error:
        raise RailError(f"cannot read {path}: {error.strerror}")
    with stream:
        rows = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(rows, delimiter="\t")
    wanted = ["net", "y_um", "x1_um", "x2_um", "end", "drop_mv", "reason"]
    if reader.fieldnames is None or any(column not in reader.fieldnames for column in wanted):
        raise RailError(f"{path}: the header must name {' '.join(wanted)}")
    for number, row in enumerate(reader, 2):
        try:
            key = (row["net"], round(float(row["y_um"]) * units), round(float(row["x1_um"]) * units),
                   round(float(row["x2_um"]) * units))
        except (TypeError, ValueError):
            raise RailError(f"{path}:{number}: cannot read {row}")
        if row["net"] not in SUPPLIES or row["end"] not in ("west", "east"):
            raise RailError(f"{path}:{number}: cannot read {row}")
        ends.append((key, row["end"], row["drop_mv"], row["reason"]))
    return ends


def read_plan(path, vias):
    """Each feed's shapes in a plan, by feed number."""
    try:
        stream = open(path)
    except OSError as error:
        raise RailError(f"cannot read {path}: {error.strerror}")
    feeds = {}
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != PLAN_COLUMNS:
            raise RailError(f"{path}: the header must be {' '.join(PLAN_COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            try:
                feed, net, kind, name, layer = fields[:5]
                if net not in SUPPLIES:
                    raise ValueError
                if kind == "via":
                    shapes = via_shapes(net, name, int(fields[5]), int(fields[6]), vias)
                elif kind == "wire":
                    shapes = [Shape(net, layer, tuple(int(value) for value in fields[5:9]), "FEED")]
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise RailError(f"{path}:{number}: cannot read {fields}")
            feeds.setdefault(feed, []).extend(shapes)
    if not feeds:
        raise RailError(f"{path} holds no feed")
    return feeds


def check_plan(path, obstacles, vias, units):
    """Refuses a plan whose shapes break a rule against the layout or each other."""
    feeds = read_plan(path, vias)
    for feed, shapes in feeds.items():
        why = refusal(shapes, obstacles, units)
        if why:
            raise RailError(f"feed {feed} of {shapes[0].net} refused: {why}")
        for shape in shapes:
            obstacles.add(shape)
    print(f"rail feeds: {len(feeds)} feeds, {sum(len(shapes) for shapes in feeds.values())} shapes, break no rule")
    return 0


# NOTCHES
# A feed whose V3 stands off its V2 joins their M3 pads by a jog as wide as
# a wire, and the pads can then face each other across a gap narrower than
# the M3 spacing: a notch of the feed's own metal. The plan's check reads
# only other nets' shapes, so it does not see one. Such a feed gets one M3
# rectangle over its facing pads and the gap between them.

def notch_patches(feeds):
    """The patch of each feed with a notch: (feed, net, rect), the rectangle over every pair of its own M3
    shapes that face each other across a gap narrower than the M3 spacing."""
    patches = []
    for feed, shapes in feeds.items():
        rects = sorted({shape.rect for shape in shapes if shape.layer == "M3"})
        facing = [rect for index, first in enumerate(rects) for second in rects[index + 1:]
                  if 0 < distance(first, second) < SPACING["M3"] for rect in (first, second)]
        if facing:
            box = (min(rect[0] for rect in facing), min(rect[1] for rect in facing),
                   max(rect[2] for rect in facing), max(rect[3] for rect in facing))
            patches.append((feed, shapes[0].net, box))
    return patches


def write_patches(path, feeds, obstacles, units):
    """Writes the patches as plan rows, after checking each against the layout's other nets."""
    patches = notch_patches(feeds)
    for feed, net, box in patches:
        why = refusal([Shape(net, "M3", box, "FEED")], obstacles, units)
        if why:
            raise RailError(f"the patch of feed {feed} of {net} refused: {why}")
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(PLAN_COLUMNS)
        for feed, net, box in patches:
            writer.writerow([feed, net, "wire", "-", "M3", *box])
    print(f"rail feeds: {len(patches)} of {len(feeds)} feeds take an M3 patch over a notch, which breaks no rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
