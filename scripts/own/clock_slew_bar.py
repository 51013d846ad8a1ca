#!/usr/bin/env python3
import argparse
import math
import os
import sys

HEADER = ["level", "mode", "corner", "part", "kind", "pin", "cell", "slew_ps", "limit_ps", "result"]


class BarError(Exception):
    pass


def table_paths(paths):
    found = []
    for path in paths:
        if os.path.isdir(path):
            tables = sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".tsv"))
            if not tables:
                raise BarError(f"{path} holds no clock slew table")
            found.extend(tables)
        else:
            found.append(path)
    return found


def read_table(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise BarError(f"cannot read {path}: {error.strerror}")
    if not text:
        raise BarError(f"{path} is empty")

    # A table cut short while it was written most often stops inside a row.
    if not text.endswith("\n"):
        raise BarError(f"{path} does not end with a newline, so the table is cut short")

    lines = text.splitlines()
    if lines[0].split("\t") != HEADER:
        raise BarError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise BarError(f"{path}:{number}: {len(fields)} fields where the header has {len(HEADER)}")
        row = dict(zip(HEADER, fields))
        for column in ("slew_ps", "limit_ps"):
            entry = row[column]
            try:
                row[column] = float(entry)
            except ValueError:
                row[column] = math.nan
            if not math.isfinite(row[column]):
                raise BarError(f"{path}:{number}: {column} '{entry}' is not a number")
        if not all(row[column] for column in ("level", "mode", "corner", "pin")):
            raise BarError(f"{path}:{number}: a level, mode, corner or pin is blank")
        rows.append(row)
    if not rows:
        raise BarError(f"{path} holds no clock pin")
    return rows


def where(row):
    return f"{row['pin']} ({row['cell']}) in {row['level']} {row['mode']} {row['corner']}"


def main():
    parser = argparse.ArgumentParser(description="Every clock-network pin's transition against a release bar.")
    parser.add_argument("paths", nargs="+", help="clock slew tables, or folders whose tables are all read")
    parser.add_argument("--bar-ps", type=float, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        tables = {path: read_table(path) for path in table_paths(arguments.paths)}
    except BarError as error:
        print(f"clock slew bar: FAIL: {error}")
        return 1

    # EXPECTED TABLES
    found = {(row["level"], row["mode"], row["corner"]) for rows in tables.values() for row in rows}
    absent = [f"{level} {mode} {corner}" for level in arguments.levels for mode in arguments.modes
              for corner in arguments.corners if (level, mode, corner) not in found]
    if absent:
        print(f"clock slew bar: FAIL: no table holds {', '.join(absent)}")
        return 1

    # BAR
    worst = None
    over = []
    for path, rows in tables.items():
        above = [row for row in rows if row["slew_ps"] > arguments.bar_ps]
        for row in rows:
            if worst is None or row["slew_ps"] > worst["slew_ps"]:
                worst = row
        if above:
            peak = max(above, key=lambda row: row["slew_ps"])
            print(f"over the bar: {path}: {len(above)} of {len(rows)} pins, worst {peak['slew_ps']:.2f} ps at {where(peak)}")
            over.extend(above)
    pins = sum(len(rows) for rows in tables.values())
    if over:
        print(f"clock slew bar: FAIL: {len(over)} of {pins} pins over {arguments.bar_ps:g} ps, "
              f"worst {worst['slew_ps']:.2f} ps at {where(worst)}")
        return 1
    print(f"clock slew bar: worst {worst['slew_ps']:.2f} ps at {where(worst)}, "
          f"{pins} pins in {len(tables)} tables within {arguments.bar_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
