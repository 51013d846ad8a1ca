#!/usr/bin/env python3
"""Writes the bad input of the metal space check: a GDS whose M3 holds gaps
that rule M3.S.1 of the kit's deck does not judge, since each touches an
edge of 36 nm or shorter.

- Two via pads, 90 x 34 nm and 80 x 34 nm, 14 nm apart and joined by an
  18 nm jog: a notch on each side of the jog (two gaps of 14 nm), as in
  release 1.6's jogged supply feeds.
- Two 18 nm wires on one track whose ends face each other 14 nm apart
  (one gap).
- Two 18 nm wires side by side 18 nm apart, which is legal (no gap).

    make_case.py --gds FILE
"""
import argparse

import klayout.db as db

M3 = (30, 0)
# Rectangles in nm: left, bottom, right, top
SHAPES = [
    (0, 0, 90, 34), (5, 48, 85, 82), (36, 0, 54, 82),
    (300, 0, 318, 500), (300, 514, 318, 1000),
    (600, 0, 618, 1000), (636, 0, 654, 1000),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_space_case")
    layer = layout.layer(*M3)
    for left, bottom, right, top_edge in SHAPES:
        top.shapes(layer).insert(db.DBox(left / 1000, bottom / 1000, right / 1000, top_edge / 1000))
    layout.write(arguments.gds)


if __name__ == "__main__":
    main()
