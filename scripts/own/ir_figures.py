#!/usr/bin/env python3
import argparse
import json
import re
import sys

BLOCK = re.compile(r"^(VDD|VSS) (every cell and memory|clock cells of the top|clock cells of the slice|"
                   r"clock cells by missing bumps)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(.+)$")
CLOCK = re.compile(r"^(slice at its own clock cells|top at its own clock cells|top's share at slice clock cells|"
                   r"both levels at slice clock cells)\s+(VDD|VSS)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(.+)$")
SIGNOFF = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (.+)$")
EXPECTED = 4 + 8 + 8


class FiguresError(Exception):
    pass


# READING

def signoff_figures(path, level):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise FiguresError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or "items" not in check:
        raise FiguresError(f"{path} has no IR check")
    found = []
    for item in check["items"]:
        rail = item.get("name", "").split("/")[-1]
        match = SIGNOFF.match(item.get("text", ""))
        if rail not in ("VDD", "VSS") or not match:
            raise FiguresError(f"{path}: cannot read the IR item {item}")
        found.append((f"sign-off {level} {rail}", match.group(1), match.group(3)))
    return found


def table_figures(path, pattern, name):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}")
    found = []
    for line in lines:
        match = pattern.match(line.strip())
        if match:
            found.append((name(match), match.group(4), match.group(6).strip()))
    return found


def collect(arguments):
    figures = []
    for level, path in zip(("dxb_slice", "dxb"), arguments.signoff):
        figures += signoff_figures(path, level)
    figures += table_figures(arguments.block, BLOCK, lambda match: f"block {match.group(1)} {match.group(2)}")
    figures += table_figures(arguments.clock_cells, CLOCK, lambda match: f"clock {match.group(2)} {match.group(1)}")
    names = [name for name, _, _ in figures]
    if len(figures) != EXPECTED or len(set(names)) != EXPECTED:
        raise FiguresError(f"read {len(figures)} figures ({len(set(names))} different), not {EXPECTED}")
    return figures


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}")
    figures = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line.startswith("figure\t"):
            continue
        fields = line.split("\t")
        try:
            figures[fields[0]] = (float(fields[1]), fields[2])
        except (IndexError, ValueError):
            raise FiguresError(f"{path}:{number}: cannot read '{line}'")
    if len(figures) != EXPECTED:
        raise FiguresError(f"{path} holds {len(figures)} figures, not {EXPECTED}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Every IR figure of both levels and the whole block, "
                                                 "against a release's.")
    parser.add_argument("--signoff", nargs=2, metavar=("SLICE_JSON", "TOP_JSON"), required=True)
    parser.add_argument("--block", required=True, help="the whole-block analysis' report")
    parser.add_argument("--clock-cells", required=True, help="the clock-cell check's output")
    parser.add_argument("--output", required=True)
    parser.add_argument("--note", help="a comment line to head the table")
    parser.add_argument("--before", help="a release's table: no figure may rise by more than --rise")
    parser.add_argument("--rise", type=float, default=0.005, help="percent of the supply")
    arguments = parser.parse_args()

    try:
        figures = collect(arguments)
        before = read_table(arguments.before) if arguments.before else None
    except FiguresError as error:
        print(f"ir figures: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        if arguments.note:
            stream.write(f"# {arguments.note}\n")
        stream.write("figure\tpercent\twhere\n")
        for name, percent, where in figures:
            stream.write(f"{name}\t{percent}\t{where}\n")
    if before is None:
        print(f"ir figures: {len(figures)} figures in {arguments.output}")
        return 0

    print(f"{'figure':<58} {'before':>7} {'after':>7} {'change':>7}")
    risen = []
    for name, text, where in figures:
        percent = float(text)
        if name not in before:
            print(f"ir figures: {name} is not in {arguments.before}", file=sys.stderr)
            return 1
        old = before[name][0]
        print(f"{name:<58} {old:7.3f} {percent:7.3f} {percent - old:+7.3f}  {where}")
        if percent > old:
            risen.append((name, old, percent, where))
    over = [item for item in risen if item[2] - item[1] > arguments.rise + 1e-9]
    for name, old, percent, where in risen:
        print(f"ir figures: {name} rose from {old:.4f}% to {percent:.4f}% at {where}")
    if over:
        print(f"ir figures: FAIL: {len(over)} figures rose by more than {arguments.rise}% of the supply",
              file=sys.stderr)
        return 1
    print(f"ir figures: no figure rose by more than {arguments.rise}% of the supply ({len(risen)} rose at all)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
