#!/usr/bin/env python3
import argparse
import sys

COLUMNS = ("level", "net", "y_um", "x1_um", "x2_um", "feeds", "along_mv", "clock_west", "clock_east")


class RuleError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise RuleError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise RuleError(f"{path} is empty")
    header = lines[0].split("\t")
    absent = [column for column in COLUMNS if column not in header]
    if absent:
        raise RuleError(f"{path} has no column {', '.join(absent)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise RuleError(f"{path}:{number}: {len(fields)} fields, where the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            row["along_mv"] = float(row["along_mv"])
            row["feeds"] = int(row["feeds"])
        except ValueError:
            raise RuleError(f"{path}:{number}: unreadable drop or feed count")
        rows.append(row)
    if not rows:
        raise RuleError(f"{path} lists no rail piece")
    return rows


def main():
    parser = argparse.ArgumentParser(description="The feed rule on a rail survey's table.")
    parser.add_argument("--table", required=True, help="the survey's table of every rail piece")
    parser.add_argument("--bar-mv", type=float, required=True, help="largest drop along a piece")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    try:
        rows = read_table(arguments.table)
    except RuleError as error:
        print(f"feed rule: {error}", file=sys.stderr)
        return 2

    def place(row):
        return f"{row['net']} y {row['y_um']} x {row['x1_um']} to {row['x2_um']}"

    one_ended = [row for row in rows if row["clock_west"] != "-" or row["clock_east"] != "-"]
    over = [row for row in rows if row["along_mv"] > arguments.bar_mv]
    worst = max(rows, key=lambda row: row["along_mv"])
    print(f"feed rule {arguments.label}: {len(rows)} pieces, {sum(row['feeds'] for row in rows)} feeds, "
          f"worst {worst['along_mv']:.3f} mV along ({place(worst)}), {len(one_ended)} with a clock cell beyond "
          f"the outermost feed, {len(over)} over {arguments.bar_mv:g} mV")
    for row in one_ended:
        cells = " ".join(cell for cell in (row["clock_west"], row["clock_east"]) if cell != "-")
        print(f"  one-ended: {place(row)}: {cells}")
    for row in over:
        print(f"  over the bar: {place(row)}: {row['along_mv']:.3f} mV")
    if one_ended or over:
        print(f"feed rule {arguments.label}: FAIL")
        return 1
    print(f"feed rule {arguments.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
