#!/usr/bin/env python3
import argparse
import math
import re
import sys

HEADER = ["corner", "setup_ps", "hold_ps"]

# Lines that would make the file lean on another file, the environment or
# the clock arrival procedures of the sign-off command
FORBIDDEN = [
    (re.compile(r"(^|[\s;\[{])source(\s|$)"), "sources a file"),
    (re.compile(r"\benv\(|getenv"), "reads the environment"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::"), "measures the clock arrival as it is read"),
]


class CompareError(Exception):
    pass


def check_sdc(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    if not any(line.startswith("create_clock") for line in lines):
        raise CompareError(f"{path} creates no clock")
    faults = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in FORBIDDEN:
            if pattern.search(line):
                faults.append(f"{path}:{number} {what}: {line.strip()}")
    if faults:
        raise CompareError("; ".join(faults))


def read_figures(path):
    """Worst setup and hold slack in ps, by corner."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CompareError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[0] in figures:
            raise CompareError(f"{path}:{number}: cannot read '{line}'")
        try:
            setup, hold = float(fields[1]), float(fields[2])
        except ValueError:
            raise CompareError(f"{path}:{number}: slacks are not numbers in '{line}'")
        # The timer gives an infinite slack where no path is timed.
        if not all(math.isfinite(value) and abs(value) < 1e9 for value in (setup, hold)):
            raise CompareError(f"{path}:{number}: no path was timed at {fields[0]}")
        figures[fields[0]] = (setup, hold)
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the worst slacks of a level's own constraints and its hand-off SDC.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC")
    parser.add_argument("--own", required=True, help="figures from the mode's own constraints")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("handoff", nargs="+", help="CORNER=FILE, figures from the hand-off SDC")
    arguments = parser.parse_args()

    name = f"hand-off sdc {arguments.level} {arguments.mode}"
    faults = []
    try:
        check_sdc(arguments.sdc)
    except CompareError as error:
        faults.append(str(error))
    try:
        own = read_figures(arguments.own)
    except CompareError as error:
        faults.append(str(error))
        own = {}

    for entry in arguments.handoff:
        corner, _, path = entry.partition("=")
        if not path:
            faults.append(f"'{entry}' is not CORNER=FILE")
            continue
        try:
            handoff = read_figures(path)
        except CompareError as error:
            faults.append(str(error))
            continue
        if corner not in handoff or corner not in own:
            faults.append(f"{corner} is missing from {path if corner not in handoff else arguments.own}")
            continue
        (own_setup, own_hold), (setup, hold) = own[corner], handoff[corner]
        print(f"{name} {corner}: setup {own_setup:.4f} / {setup:.4f} ps, hold {own_hold:.4f} / {hold:.4f} ps"
              " (own constraints / hand-off SDC)")
        for check, before, after in (("setup", own_setup, setup), ("hold", own_hold, hold)):
            if abs(after - before) > arguments.tolerance_ps:
                faults.append(f"{corner} {check} slack differs by {after - before:+.4f} ps")

    for fault in faults:
        print(f"{name}: FAIL: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
