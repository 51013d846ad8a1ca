#!/usr/bin/env python3
"""Hold each mode's placed setup slack at SS to a bar."""
import argparse
import re
import sys

SETUP = re.compile(r"^SS setup: worst slack (\S+) tns (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bar-ps", type=float, required=True, help="least setup slack in ps")
    parser.add_argument("logs", nargs="+", metavar="LEVEL:MODE=LOG", help="timing logs of the placed stage")
    arguments = parser.parse_args()

    misses = 0
    for entry in arguments.logs:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"placement gate: {entry} is not LEVEL:MODE=LOG")
        try:
            with open(path) as stream:
                found = [SETUP.match(line.strip()) for line in stream]
        except OSError as error:
            sys.exit(f"placement gate: cannot read {path}: {error}")
        found = [match for match in found if match]
        if len(found) != 1:
            sys.exit(f"placement gate: {path} gives {len(found)} setup lines at SS, not one")
        try:
            slack = float(found[0].group(1))
        except ValueError:
            sys.exit(f"placement gate: {path}: the slack {found[0].group(1)!r} is not a number")
        verdict = "PASS" if slack >= arguments.bar_ps else "FAIL"
        misses += verdict == "FAIL"
        print(f"{verdict} placement gate {label}: {slack:+.2f} ps at SS against {arguments.bar_ps:+.1f} ps")
    if misses:
        sys.exit(f"placement gate: {misses} of {len(arguments.logs)} modes under {arguments.bar_ps:+.1f} ps")


if __name__ == "__main__":
    main()
