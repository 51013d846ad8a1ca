#!/usr/bin/env python3
"""Write or check the except list of the [frozen] table from the patch's removed cells.

The patch writes each released cell that it removed with the register whose
input logic the cell was. The list in the sign-off configuration holds the
same names, grouped by that register's group, each group under its reason.
"""
import argparse
import re
import sys

BEGIN = "# BEGIN removed cells, written by scripts/eco/frozen_except.py"
END = "# END removed cells"

# Register group of the rewired register, and the reason its cells went
REASONS = [
    (r"u_decoder\.record_(accepted|reason)",
     "release 1.0 input logic of the decoder's outcome, in which opcode 4 was reserved; "
     "the new netlist's logic replaces it"),
    (r"u_egress\.m_axis_cmp_tdata",
     "release 1.0 input logic of the port register, which had no mute and zero in status bytes 6 and 7; "
     "the new netlist's logic replaces it"),
]


def fail(message):
    sys.exit(f"frozen_except: {message}")


def block(removed_path):
    groups = {reason: [] for _, reason in REASONS}
    with open(removed_path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{removed_path}:{number}: expected a cell and a register")
            cell, register = fields
            for pattern, reason in REASONS:
                if re.match(pattern, register.replace("\\", "")):
                    groups[reason].append(cell)
                    break
            else:
                fail(f"{removed_path}:{number}: {cell} fed {register}, which has no reason here")
    lines = [BEGIN, "except = ["]
    for reason, cells in groups.items():
        if not cells:
            continue
        lines.append(f"  # {len(cells)} cells: {reason}")
        for cell in sorted(cells):
            lines.append(f'  "{cell}",')
    lines += ["]", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("removed", help="the patch's list of removed cells")
    parser.add_argument("config", help="the sign-off configuration that holds the list")
    parser.add_argument("--write", action="store_true", help="write the list into the configuration")
    args = parser.parse_args()

    with open(args.config) as stream:
        text = stream.read()
    found = re.search(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", text, re.S)
    if not found:
        fail(f"{args.config} has no list between '{BEGIN}' and '{END}'")
    wanted = block(args.removed)
    if args.write:
        with open(args.config, "w") as stream:
            stream.write(text[:found.start()] + wanted + text[found.end():])
        print(f"frozen_except: wrote {wanted.count(chr(10)) - 4} lines into {args.config}")
        return
    if found.group(0) != wanted:
        fail(f"the except list in {args.config} is not the one that {args.removed} gives: "
             f"run make frozen-except and commit it")
    print(f"frozen_except: {args.config} lists every cell that the patch removed, and no other")


if __name__ == "__main__":
    main()
