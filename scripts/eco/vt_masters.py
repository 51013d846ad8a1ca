#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))
from leakage import Corner, LeakageError, kit_libraries, read_liberty

SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Write each threshold flavour's leakage and nominal delay at one corner.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # The leakage is taken as the project's leakage report takes it, and the
    # delay is the mean of the middle values of the cell's delay tables.
    try:
        paths = kit_libraries(os.path.join(arguments.platform, "lib", "NLDM"), arguments.corner)
        corner = Corner(arguments.corner, paths, {path: read_liberty(path) for path in paths})
        rows = []
        for name in sorted(corner.cells):
            match = SUFFIX.match(name)
            if not match or not all(match.group(1) + suffix in corner.cells for suffix in ("R", "L", "SL")):
                continue
            cell = corner.cells[name]
            limits = cell.limits or ([cell.default_limit] if cell.default_limit is not None else [])
            if not limits:
                raise LeakageError(f"{cell.path}: cell {name} has no transition limit")
            delay = sum(cell.delays) / len(cell.delays) if cell.delays else 0.0
            rows.append(f"{name}\t{match.group(1)}\t{match.group(2)}\t{corner.leakage_nw(name):.4f}\t{delay:.3f}\t"
                        f"{min(limits):g}\n")
    except LeakageError as error:
        print(f"vt masters: FAIL: {error}", file=sys.stderr)
        return 1

    # Only cells that the kit has in all three flavours can be swapped.
    with open(arguments.output, "w") as stream:
        stream.write("master\tbase\tflavour\tleakage_nw\tdelay_ps\tslew_limit_ps\n")
        stream.writelines(rows)
    print(f"vt masters: {len(rows)} masters at {arguments.corner} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
