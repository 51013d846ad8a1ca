#!/usr/bin/env python3
"""Compare the clock arrival at every clock pin of a patched layout with its start.

Each argument is CORNER=START_TSV,FINAL_TSV, both written by the flat timing
session's arrivals check. For the pins that both layouts have, the report
gives how far the late arrival moved. For the pins that only the patched
layout has, it gives their arrival beside the range of the released pins of
the same unit.
"""
import argparse
import csv
import sys


def fail(message):
    sys.exit(f"clock_moves: {message}")


def read(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or "pin" not in rows[0] or "late_ps" not in rows[0]:
        fail(f"{path} has no pin and late_ps columns")
    return {row["pin"]: float(row["late_ps"]) for row in rows}


def unit(pin, owners):
    instance = pin.split("/")[0]
    return owners.get(instance, instance.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("corners", nargs="+", help="CORNER=START_TSV,FINAL_TSV")
    parser.add_argument("--moved-ps", type=float, default=1.0, help="a move counted as one, in ps")
    parser.add_argument("--unit", action="append", default=[], metavar="INSTANCE=UNIT",
                        help="the unit of a new register whose name does not give it")
    args = parser.parse_args()
    owners = dict(entry.split("=", 1) for entry in args.unit)

    for entry in args.corners:
        corner, _, files = entry.partition("=")
        if files.count(",") != 1:
            fail(f"expected CORNER=START_TSV,FINAL_TSV, found {entry}")
        start_path, final_path = files.split(",")
        start = read(start_path)
        final = read(final_path)
        gone = sorted(set(start) - set(final))
        if gone:
            fail(f"{corner}: {len(gone)} released clock pins are missing from the patched layout, such as {gone[0]}")
        moves = sorted(((final[pin] - start[pin], pin) for pin in start), key=lambda move: -abs(move[0]))
        moved = [move for move in moves if abs(move[0]) > args.moved_ps]
        print(f"{corner}: {len(start)} released clock pins, {len(moved)} moved by more than "
              f"{args.moved_ps:.1f} ps, the most by {moves[0][0]:+.2f} ps at {moves[0][1]}")
        for delta, pin in moved[:10]:
            print(f"  {delta:+7.2f} ps  {pin}")
        new = sorted(set(final) - set(start))
        by_unit = {}
        for pin in start:
            by_unit.setdefault(unit(pin, owners), []).append(final[pin])
        outside = 0
        for pin in new:
            released = by_unit.get(unit(pin, owners))
            if not released:
                fail(f"{corner}: new pin {pin} has no released pin in its unit")
            low, high = min(released), max(released)
            inside = low <= final[pin] <= high
            outside += not inside
            print(f"  new {pin}: {final[pin]:.2f} ps, released {unit(pin, owners)} pins {low:.2f} to {high:.2f} ps"
                  f"{'' if inside else ', OUTSIDE'}")
        print(f"{corner}: {len(new)} new clock pins, {outside} outside the range of their unit's released pins")


if __name__ == "__main__":
    main()
