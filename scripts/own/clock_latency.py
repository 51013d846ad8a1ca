#!/usr/bin/env python3
import argparse
import sys

from clock_skew import SkewError, read_arrivals


def main():
    parser = argparse.ArgumentParser(description="Clock latency from the clock pins of the top to every sink, flat.")
    parser.add_argument("arrivals", nargs="+", help="MODE:CORNER=FILE, as written by flat_timing.tcl")
    arguments = parser.parse_args()
    print(f"{'mode':<6} {'corner':<6} {'pins':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8}")
    try:
        for entry in arguments.arrivals:
            name, _, path = entry.partition("=")
            mode, _, corner = name.partition(":")
            if not path or not corner:
                raise SkewError(f"'{entry}' is not MODE:CORNER=FILE")
            values = [value for values in read_arrivals(path).values() for value in values]
            print(f"{mode:<6} {corner:<6} {len(values):>6} {min(values):>8.1f} "
                  f"{sum(values) / len(values):>8.1f} {max(values):>8.1f}")
    except SkewError as error:
        print(f"clock latency: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
