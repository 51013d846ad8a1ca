#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = ["level", "kind", "pin", "early_ps", "late_ps"]


class SkewError(Exception):
    pass


def read_arrivals(path):
    """Each clock pin's arrival, midway between early and late, by level."""
    try:
        stream = open(path)
    except OSError as error:
        raise SkewError(f"cannot read {path}: {error.strerror}")
    levels = {}
    with stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise SkewError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in ("register", "memory") or not fields[2]:
            raise SkewError(f"{path}:{number}: cannot read '{line}'")
        try:
            early, late = float(fields[3]), float(fields[4])
        except ValueError:
            raise SkewError(f"{path}:{number}: arrivals are not numbers in '{line}'")
        if late < early:
            raise SkewError(f"{path}:{number}: the late arrival is before the early one")
        levels.setdefault(fields[0], []).append((early + late) / 2)
    return levels


def spread(values):
    return min(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="Clock skew across the hierarchy from flat clock arrivals.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", type=int, required=True, help="slice copies that the top must hold")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("arrivals", nargs="+", help="CORNER=FILE, as written by flat_timing.tcl")
    arguments = parser.parse_args()

    failed = False
    try:
        for entry in arguments.arrivals:
            corner, _, path = entry.partition("=")
            if not path:
                raise SkewError(f"'{entry}' is not CORNER=FILE")
            levels = read_arrivals(path)
            copies = sorted(level for level in levels if level != arguments.top)
            if arguments.top not in levels or len(copies) != arguments.copies:
                raise SkewError(f"{path}: clock pins of {arguments.top} and {arguments.copies} slice copies "
                                f"expected, found {', '.join(sorted(levels)) or 'none'}")
            if any(not re.search(r"\d+$", copy) for copy in copies):
                raise SkewError(f"{path}: levels {', '.join(copies)} are not numbered copies")

            rows = [(level, levels[level]) for level in [arguments.top] + copies]
            rows.append(("slices", [value for copy in copies for value in levels[copy]]))
            rows.append(("all", [value for values in levels.values() for value in values]))
            print(f"clock skew in func at {corner}, from the arrival midway between early and late")
            print(f"{'level':<10} {'pins':>6} {'min_ps':>9} {'max_ps':>9} {'skew_ps':>8}")
            for name, values in rows:
                low, high, skew = spread(values)
                print(f"{name:<10} {len(values):>6} {low:>9.1f} {high:>9.1f} {skew:>8.1f}")
            skew = spread(rows[-1][1])[2]
            verdict = "pass" if skew <= arguments.limit_ps else "FAIL"
            print(f"skew across the hierarchy at {corner}: {skew:.1f} ps, limit {arguments.limit_ps:g} ps: {verdict}")
            failed = failed or skew > arguments.limit_ps
    except SkewError as error:
        print(f"clock skew: FAIL: {error}", file=sys.stderr)
        return 1
    if failed:
        print("clock skew: FAIL: the skew across the hierarchy is over the limit", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
