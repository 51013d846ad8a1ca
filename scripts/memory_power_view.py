#!/usr/bin/env python3
"""Writes a copy of a memory's Liberty view with its placeholder power at zero.

The kit's memory views carry placeholder energies on every pin and a
placeholder leakage. Sign-off adds the specification's estimate of each
memory's power on top of what the view gives, so the analysis takes the
estimate alone only when the view's own figures are zero. Timing tables are
copied unchanged.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: memory_power_view.py KIT_LIB OUT_LIB", file=sys.stderr)
        return 2
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # rise_power and fall_power tables sit inside internal_power groups
    pattern = re.compile(r'((?:rise|fall)_power\s*\([^)]*\)\s*\{[^{}]*?values\s*\()([^)]*)(\))', re.S)
    count = 0

    def zero(match):
        nonlocal count
        count += 1
        values = re.sub(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', '0', match.group(2))
        return match.group(1) + values + match.group(3)

    text = pattern.sub(zero, text)
    text = re.sub(r'(cell_leakage_power\s*:\s*)[-\d.eE+]+', r'\g<1>0', text)
    if count == 0:
        print(f"{source}: no power table found", file=sys.stderr)
        return 1
    if re.search(r'cell_leakage_power\s*:\s*[1-9]', text):
        print(f"{source}: a non-zero leakage figure is left", file=sys.stderr)
        return 1
    open(target, "w").write(text)
    print(f"{target}: {count} power tables set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
