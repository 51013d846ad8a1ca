#!/usr/bin/env python3
"""Whole-die minimum spacing of each metal layer of a GDS, short edges and notches included.

The kit's deck, as sign-off runs it, leaves out of rules M1.S.1 to M3.S.1
(18 nm) every gap whose marker touches an edge of 36 nm or shorter, such as
a line end or the side of a via pad, and sign-off reads only some windows of
a large die. This check merges each layer over the whole die and measures
every gap between two edges, of two shapes or of one shape (a notch), with
the Euclidean metric, against the smallest spacing that the deck gives the
layer in any direction (M1 to M3 18 nm, M4 and M5 24 nm, M6 and M7 32 nm, M8
and M9 40 nm). It does not judge the wider spacings that the kit asks of
short edges, of tips or across a layer's preferred direction.

    metal_space.py --gds FILE --layers M1,M2,... --report FILE

Exit 0 when no gap is under its layer's spacing, 1 when one is, and 2 when
the GDS cannot be read or a layer named has no shapes.
"""
import argparse
import sys

import klayout.db as db

# GDS layer and smallest spacing in nm of each metal, from the kit's deck
RULES = {
    "M1": ((19, 0), 18), "M2": ((20, 0), 18), "M3": ((30, 0), 18),
    "M4": ((40, 0), 24), "M5": ((50, 0), 24),
    "M6": ((60, 0), 32), "M7": ((70, 0), 32),
    "M8": ((80, 0), 40), "M9": ((90, 0), 40),
}
PLACES = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="comma-separated, of " + " ".join(RULES))
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    names = [name for name in arguments.layers.split(",") if name]
    unknown = [name for name in names if name not in RULES]
    if not names or unknown:
        print(f"metal space: no rule for {' '.join(unknown) or 'an empty list'}", file=sys.stderr)
        return 2
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"metal space: cannot read {arguments.gds}: {error}", file=sys.stderr)
        return 2
    if len(layout.top_cells()) != 1:
        print(f"metal space: {arguments.gds} has {len(layout.top_cells())} top cells, not one", file=sys.stderr)
        return 2
    top = layout.top_cell()
    unit_nm = layout.dbu * 1000.0

    lines = [f"metal space of {arguments.gds}, top cell {top.name}, whole die, Euclidean, notches included"]
    total = 0
    for name in names:
        (gds_layer, datatype), space_nm = RULES[name]
        index = layout.find_layer(gds_layer, datatype)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        if region.is_empty():
            print(f"metal space: {name} ({gds_layer}/{datatype}) has no shapes in {arguments.gds}", file=sys.stderr)
            return 2
        region.merge()
        pairs = region.space_check(round(space_nm / unit_nm), False, db.Metrics.Euclidian)
        count = pairs.count()
        total += count
        lines.append(f"{name}: {count} gaps under {space_nm} nm")
        for number, pair in enumerate(pairs.each()):
            if number == PLACES:
                lines.append(f"  and {count - PLACES} more")
                break
            box = pair.bbox()
            lines.append(f"  {pair.distance() * unit_nm:.1f} nm at ({box.left * layout.dbu:.3f}, "
                         f"{box.bottom * layout.dbu:.3f})-({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
    verdict = "PASS" if total == 0 else "FAIL"
    lines.append(f"metal space {verdict}: {total} gaps under the layers' spacing on {' '.join(names)}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
