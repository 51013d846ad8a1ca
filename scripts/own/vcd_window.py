#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a dump up to its $dumpoff, which closes the virus window.")
    parser.add_argument("dump")
    parser.add_argument("out")
    arguments = parser.parse_args()
    first = last = None
    closed = False
    unit = None
    try:
        with open(arguments.dump) as source, open(arguments.out, "w") as out:
            for line in source:
                if line.startswith("$dumpoff"):
                    closed = True
                    break
                if line.startswith("$timescale"):
                    unit = line.split()[1:3]
                    if unit != ["1", "ps"]:
                        raise ValueError(f"{arguments.dump} is not in ps: {line.strip()}")
                if line.startswith("#"):
                    last = int(line[1:])
                    if first is None:
                        first = last
                out.write(line)
    except (OSError, ValueError) as error:
        print(f"activity window: FAIL: {error}", file=sys.stderr)
        return 1
    if unit is None:
        print(f"activity window: FAIL: {arguments.dump} gives no time scale", file=sys.stderr)
        return 1
    if not closed or first is None or last <= first:
        print(f"activity window: FAIL: {arguments.dump} holds no closed window of changes", file=sys.stderr)
        return 1
    print(f"activity window: {first / 1000:.3f} ns to {last / 1000:.3f} ns in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
