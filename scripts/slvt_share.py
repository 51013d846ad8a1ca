#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a flat gate netlist.

Exits 1 when the share is over the limit and 2 when the netlist can't be
read in full, so that a netlist that was cut or is not flat never passes.
"""
import argparse
import re
import sys

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(?:#\s*\(.*\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri)\b")


def unreadable(path, message):
    print(f"{path}: {message}", file=sys.stderr)
    sys.exit(2)


def statements(path, text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = len(re.findall(r"\bendmodule\b", text))
    if modules != 1:
        unreadable(path, f"{modules} modules, where a flat netlist has one")
    text = re.sub(r"\bendmodule\b", " ", text)
    parts = text.split(";")
    if parts[-1].strip():
        unreadable(path, "text after the last statement: " + parts[-1].strip()[:60])
    return [" ".join(part.split()) for part in parts[:-1]]


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    masters = {}
    header = False
    for statement in statements(path, text):
        if statement.startswith("module "):
            header = True
        elif DECLARATION.match(statement) or statement.startswith("assign "):
            pass
        else:
            match = INSTANCE.match(statement)
            if not match:
                unreadable(path, "statement not understood: " + statement[:80])
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not header:
        unreadable(path, "no module header")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    over = False
    for path in args.netlist:
        masters = count(path)
        standard = {m: n for m, n in masters.items() if STANDARD.search(m) and not PHYSICAL.match(m)}
        total = sum(standard.values())
        if total == 0:
            unreadable(path, "no standard cells")
        slvt = sum(n for m, n in standard.items() if m.endswith("_SL"))
        share = 100.0 * slvt / total
        others = sum(masters.values()) - total
        verdict = "over" if share > args.limit else "within"
        print(f"{path}: {slvt} of {total} standard cells are SLVT ({share:.2f}%), {verdict} the limit of "
              f"{args.limit:g}%; {others} other instances (macros, blocks, taps, fill) not counted")
        over = over or share > args.limit
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
