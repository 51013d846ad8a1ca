#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A copy of a DEF with one supply edit, for the rail survey's bad inputs.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-vias", nargs=2, metavar=("NET", "Y"),
                       help="remove every V2 stack via of NET on the rail at Y (DEF units)")
    parser.add_argument("--no-special-nets", action="store_true")
    parser.add_argument("--garble", nargs=2, metavar=("NET", "Y"), help="cut a point of a rail of NET at Y in half")
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    out, net, inside, done = [], None, False, 0
    for line in lines:
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            inside = True
            if arguments.no_special_nets:
                continue
        elif words[:2] == ["END", "SPECIALNETS"]:
            inside = False
            if arguments.no_special_nets:
                continue
        elif inside and words[:1] == ["-"]:
            net = words[1]
        if inside and arguments.no_special_nets:
            done += 1
            continue
        if inside and arguments.drop_vias and net == arguments.drop_vias[0] \
                and re.search(r"\(\s*\d+\s+%s\s*\)\s*VIA23\S*\s*$" % arguments.drop_vias[1], line):
            done += 1
            continue
        if inside and arguments.garble and net == arguments.garble[0] and not done \
                and re.search(r"FOLLOWPIN \(\s*\d+\s+%s\s*\)" % arguments.garble[1], line):
            line = re.sub(r"FOLLOWPIN \(\s*(\d+)\s+%s\s*\)" % arguments.garble[1], r"FOLLOWPIN ( \1 )", line, count=1)
            done += 1
        out.append(line)
    if not done:
        print("rail case: no edit was made", file=sys.stderr)
        return 1
    open(arguments.target, "w").write("\n".join(out))
    print(f"rail case: {done} lines edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())
