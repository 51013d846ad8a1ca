#!/usr/bin/env python3
import argparse
import os
import sys

from netlist import NetlistError, kit_lefs, read_lef_pins, read_verilog


def main():
    parser = argparse.ArgumentParser(description="Write empty modules for the physical-only cells of netlists.")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        lef_pins = read_lef_pins(kit_lefs(os.environ["FLOW_HOME"]))
        masters = set()
        for path in arguments.netlists:
            for module in read_verilog(path).values():
                masters.update(instance.master for instance in module.instances)
    except (NetlistError, KeyError) as error:
        print(f"empty cells: FAIL: {error}", file=sys.stderr)
        return 1

    # Taps, fill and decap have supply pins alone, so they do nothing in a
    # simulation but must still elaborate.
    empty = sorted(master for master in masters if master in lef_pins and not lef_pins[master])
    with open(arguments.out, "w") as stream:
        stream.write("// Written by scripts/own/empty_cells.py from the cells that the netlists use.\n")
        for master in empty:
            stream.write(f"module {master};\nendmodule\n")
    print(f"empty cells: {len(empty)} physical-only masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
