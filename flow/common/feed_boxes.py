#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "eco"))
from rails import (SUPPLIES, RailError, Tech, load_layout, macro_geometry, signal_shapes,  # noqa: E402
                   special_shapes, via_definitions)

# Feeds are a micron or less across, so each is drawn at least this wide to
# show at the picture's scale.
MARK_UM = 1.6


def close_view(layout, arguments):
    """Boxes of the cells, signal wires, rails, straps and feeds inside an area, for a close view."""
    units = layout.units
    x1, y1, x2, y2 = (round(value * units) for value in arguments.area)
    macros = macro_geometry(arguments.lef, units)
    tech = Tech(arguments.lef[0], units)
    vias = via_definitions(layout, tech)

    def inside(rect):
        return rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1

    def line(kind, rect):
        clipped = (max(rect[0], x1), max(rect[1], y1), min(rect[2], x2), min(rect[3], y2))
        return f"{kind} " + " ".join(f"{value / units:.3f}" for value in clipped)

    lines = [f"area {' '.join(f'{value:.3f}' for value in arguments.area)}"]
    for component in layout.components():
        macro = macros.get(component.master)
        if macro is None or component.x is None:
            continue
        width, height = macro["size"]
        rect = (component.x, component.y, component.x + width, component.y + height)
        if inside(rect):
            lines.append(line("macro" if macro["class"] == "BLOCK" else "cell", rect))
    for shape in signal_shapes(layout, vias, tech, {"M2", "M3", "M4", "M5"}):
        if inside(shape.rect):
            lines.append(line("signal", shape.rect))
    feeds = set()
    if arguments.plan:
        with open(arguments.plan) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["kind"] == "wire":
                    feeds.add((row["layer"], tuple(int(row[key]) for key in ("x1", "y1", "x2", "y2"))))
                else:
                    for layer, rects in vias[row["name"]].items():
                        for rect in rects:
                            x, y = int(row["x1"]), int(row["y1"])
                            feeds.add((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    supplies = special_shapes(layout, vias)
    counted = 0
    for net in SUPPLIES:
        for shape in supplies[net]:
            if shape.layer not in ("M2", "M3", "M4", "M5", "V2", "V3", "V4") or not inside(shape.rect):
                continue
            if (shape.layer, shape.rect) in feeds:
                counted += 1
                lines.append(line("feed", shape.rect))
            elif shape.layer == "M5":
                lines.append(line(f"{net.lower()}_strap", shape.rect))
            elif shape.layer == "M2":
                lines.append(line(net.lower(), shape.rect))
            else:
                lines.append(line("stack", shape.rect))
    if arguments.plan and not counted:
        raise RailError(f"no feed shape of {arguments.plan} lies in the area")
    return lines, f"{len(lines) - 1} boxes, {counted} of them feed shapes"


def level_view(layout, arguments):
    """Boxes of a level's macros, its feeds and the ends left unfed."""
    units = layout.units
    macros = macro_geometry(arguments.lef, units)
    lines = [f"area {layout.die[0] / units} {layout.die[1] / units} {layout.die[2] / units} {layout.die[3] / units}"]
    for component in layout.components():
        macro = macros.get(component.master)
        if macro is None:
            raise RailError(f"{component.master} has no LEF")
        if macro["class"] == "BLOCK" and component.x is not None:
            width, height = macro["size"]
            if component.orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            lines.append(f"macro {component.x / units} {component.y / units} "
                         f"{(component.x + width) / units} {(component.y + height) / units}")
    fed = 0
    with open(arguments.boxes) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            grow_x, grow_y = max(0.0, (MARK_UM - (x2 - x1)) / 2), max(0.0, (MARK_UM - (y2 - y1)) / 2)
            lines.append(f"new {x1 - grow_x:.3f} {y1 - grow_y:.3f} {x2 + grow_x:.3f} {y2 + grow_y:.3f}")
            fed += 1
    left = 0
    with open(arguments.feeds) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["feed"] != "-":
                continue
            x = float(row["x2_um"] if row["end"] == "east" else row["x1_um"])
            y = float(row["y_um"])
            lines.append(f"cluster {x - MARK_UM / 2:.3f} {y - MARK_UM / 2:.3f} {x + MARK_UM / 2:.3f} {y + MARK_UM / 2:.3f}")
            left += 1
    return lines, f"{fed} feeds, {left} ends left unfed"


def main():
    parser = argparse.ArgumentParser(description="Boxes of a level's macros, its feeds and the ends left unfed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--feeds", help="the feed stage's report")
    parser.add_argument("--boxes", help="the feed stage's boxes")
    parser.add_argument("--area", nargs=4, type=float, help="a close view of this area instead, in um")
    parser.add_argument("--plan", help="with --area: the feed stage's plan, whose shapes are drawn as feeds")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not arguments.area and (not arguments.feeds or not arguments.boxes):
        parser.error("--feeds and --boxes are needed without --area")
    try:
        view = close_view if arguments.area else level_view
        lines, summary = view(load_layout(arguments.def_file), arguments)
    except (RailError, OSError, KeyError, ValueError) as error:
        print(f"feed boxes: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"picture: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
