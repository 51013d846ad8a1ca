#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
FLAVOURS = ("RVT", "LVT", "SLVT")
SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")


class LibertyError(Exception):
    pass


def kit_files(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for group, date in GROUPS:
            name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
            path = os.path.join(folder, name if group == "SEQ" else name + ".gz")
            files.append(path)
    return files


def lines_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read().split("\n")
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")


def middle_value(lines, start, path):
    """The value in the middle of a delay table that begins on line start."""
    text = ""
    for number in range(start, len(lines)):
        text += lines[number]
        if ");" in lines[number] and "values" in text:
            break
    match = re.search(r"values\s*\((.*?)\)\s*;", text.replace("\\", ""), re.S)
    if not match:
        raise LibertyError(f"{path}:{start + 1}: unreadable delay table")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise LibertyError(f"{path}:{start + 1}: delay table is not rectangular")
    return rows[len(rows) // 2][len(rows[0]) // 2]


def read_cells(path):
    """{cell: (leakage in pW, nominal delay in ps, transition limit in ps)}
    of one Liberty file. The
    leakage is the cell's own figure, or else the mean over its states, as
    the project's leakage report takes it; only the VDD side counts, since
    the kit gives VSS zero."""
    lines = lines_of(path)
    cells = {}
    name = None
    default_limit = None
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match:
            name = match.group(1)
            cells[name] = {"own": None, "plain": [], "states": [], "delays": [], "limits": []}
            continue
        stripped = line.strip()
        if name is None:
            if stripped.startswith("default_max_transition"):
                default_limit = float(stripped.split(":")[1].rstrip(";"))
            continue
        cell = cells[name]
        if stripped.startswith("max_transition"):
            cell["limits"].append(float(stripped.split(":")[1].rstrip(";")))
        elif stripped.startswith("cell_leakage_power"):
            cell["own"] = float(stripped.split(":")[1].rstrip(";"))
        elif stripped.startswith("leakage_power ()"):
            value, when, supply = None, None, None
            for inner in lines[number + 1:number + 6]:
                inner = inner.strip()
                if inner.startswith("value"):
                    value = float(inner.split(":")[1].rstrip(";"))
                elif inner.startswith("when"):
                    when = inner
                elif inner.startswith("related_pg_pin"):
                    supply = inner.split(":")[1].strip().rstrip(";")
                elif inner.startswith("}"):
                    break
            if value is None or supply is None:
                raise LibertyError(f"{path}:{number + 1}: leakage group without value or supply")
            if supply == "VDD":
                cell["plain" if when is None else "states"].append(value)
        elif TABLE.match(line):
            cell["delays"].append(middle_value(lines, number, path))
    figures = {}
    for name, cell in cells.items():
        if cell["own"] is not None:
            leakage = cell["own"]
        elif cell["states"]:
            leakage = sum(cell["states"]) / len(cell["states"])
        elif cell["plain"]:
            leakage = sum(cell["plain"])
        else:
            raise LibertyError(f"{path}: cell {name} has no leakage")
        delay = sum(cell["delays"]) / len(cell["delays"]) if cell["delays"] else 0.0
        limits = cell["limits"] or ([default_limit] if default_limit is not None else [])
        if not limits:
            raise LibertyError(f"{path}: cell {name} has no transition limit")
        figures[name] = (leakage, delay, min(limits))
    if not figures:
        raise LibertyError(f"{path} holds no cell")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Write each threshold flavour's leakage and nominal delay at one corner.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        cells = {}
        for path in kit_files(arguments.platform, arguments.corner):
            cells.update(read_cells(path))
    except (LibertyError, ValueError) as error:
        print(f"vt masters: FAIL: {error}", file=sys.stderr)
        return 1

    # Only cells that the kit has in all three flavours can be swapped.
    rows = []
    for name in sorted(cells):
        match = SUFFIX.match(name)
        if not match:
            continue
        base = match.group(1)
        if all(base + suffix in cells for suffix in ("R", "L", "SL")):
            leakage, delay, limit = cells[name]
            rows.append(f"{name}\t{base}\t{match.group(2)}\t{leakage / 1000:.4f}\t{delay:.3f}\t{limit:g}\n")
    with open(arguments.output, "w") as stream:
        stream.write("master\tbase\tflavour\tleakage_nw\tdelay_ps\tslew_limit_ps\n")
        stream.writelines(rows)
    print(f"vt masters: {len(rows)} masters at {arguments.corner} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
