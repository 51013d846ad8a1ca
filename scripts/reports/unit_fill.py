#!/usr/bin/env python3
"""Cells of each unit of a placed top and how full the rows around them are.

A unit is the first level of a cell's name. Synthesis names most gates of a
flat netlist by number, and those count as unnamed logic.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))
from layout import LayoutError, read_def, read_lef  # noqa: E402

BIN = 5.4


def unit_of(name):
    return name.split(".")[0].split("/")[0] if name.startswith("u_") else "unnamed logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        macros, sites = read_lef(arguments.lef)
        layout = read_def(arguments.def_path, ["COMPONENTS"])
        components = layout.components()
    except LayoutError as error:
        sys.exit(f"unit fill: {error}")
    units = layout.units
    if not layout.rows:
        sys.exit(f"unit fill: {arguments.def_path} has no rows")

    # ROW AREA PER BIN
    row_area, cell_area = {}, {}
    for site, x, y, count, _, step, _ in layout.rows:
        if site not in sites:
            sys.exit(f"unit fill: no LEF gives the site {site}")
        height = sites[site][1]
        left, right = x / units, (x + count * step) / units
        y_um = y / units
        for column in range(int(left // BIN), int(right // BIN) + 1):
            overlap = min(right, (column + 1) * BIN) - max(left, column * BIN)
            if overlap > 0:
                key = (column, int(y_um // BIN))
                row_area[key] = row_area.get(key, 0.0) + overlap * height

    # CELLS
    per_unit = {}
    for component in components:
        if component.x is None:
            sys.exit(f"unit fill: {component.name} is not placed")
        if component.master not in macros:
            sys.exit(f"unit fill: no LEF gives {component.master}")
        kind, width, height = macros[component.master]
        if not kind.startswith("CORE") or component.master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x, y = component.x / units + width / 2, component.y / units + height / 2
        key = (int(x // BIN), int(y // BIN))
        cell_area[key] = cell_area.get(key, 0.0) + width * height
        entry = per_unit.setdefault(unit_of(component.name), [0, 0.0, []])
        entry[0] += 1
        entry[1] += width * height
        entry[2].append(key)
    print(f"{'unit':<16} {'cells':>7} {'area um2':>9} {'fill of its bins':>17}")
    for unit, (count, area, keys) in sorted(per_unit.items(), key=lambda item: -item[1][1]):
        used = set(keys)
        rows = sum(row_area.get(key, 0.0) for key in used)
        cells = sum(cell_area.get(key, 0.0) for key in used)
        fill = f"{100 * cells / rows:.1f}%" if rows else "no rows"
        print(f"{unit:<16} {count:>7} {area:>9.1f} {fill:>17}")


if __name__ == "__main__":
    main()
