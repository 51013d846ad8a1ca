#!/usr/bin/env python3
"""Copy a structural netlist with output ports of its top module turned into wires.

eqcheck compares every output that both designs have, so the scan outputs,
which the RTL leaves at 0, are taken off the reference and off this copy.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"drop_outputs: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, repeatable")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no non-ANSI header of module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no endmodule")
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            fail(f"{args.top} has no port {port}")
        names.remove(port)

        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            fail(f"{args.top} has no single output declaration of {port}")
        wire = re.compile(r"^\s*wire(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)

    ports = ",\n    ".join(names)
    head = text[:header.start()] + f"module {args.top} (\n    {ports});"
    with open(args.copy, "w") as copy:
        copy.write(head + body + text[end:])


if __name__ == "__main__":
    main()
