#!/usr/bin/env python3
import argparse
import re
import sys


class SaifError(Exception):
    pass


class Scope:
    def __init__(self, name):
        self.name = name
        self.children = {}
        self.nets = []


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_header(stream, path):
    """The scope tree, each identifier's bits as [scope, name, state], and the time unit."""
    root = Scope("")
    stack = [root]
    bits = {}
    unit = None
    words = []
    for line in stream:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$scope":
            child = stack[-1].children.setdefault(words[2], Scope(words[2]))
            stack.append(child)
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$timescale":
            unit = " ".join(words[1:-1])
        elif keyword == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            match = re.match(r"\[(\d+)(?::(\d+))?\]$", words[5]) if len(words) > 6 else None
            if match:
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
                step = -1 if msb >= lsb else 1
                names = [f"{name}[{msb + step * index}]" for index in range(width)]
            elif width == 1:
                names = [name]
            else:
                raise SaifError(f"{path}: vector {name} has no range")
            # Every alias of a net, such as a cell's pin and the wire on it,
            # shares one identifier and so one record
            if code not in bits:
                bits[code] = [["x", 0, 0, 0, 0, 0] for _ in names]
            elif len(bits[code]) != len(names):
                raise SaifError(f"{path}: identifier {code} has two widths")
            for index, bit_name in enumerate(names):
                stack[-1].nets.append((bit_name, bits[code][index]))
        elif keyword == "$enddefinitions":
            return root, bits, unit
        words = []
    raise SaifError(f"{path} ends before its definitions do")


def main():
    parser = argparse.ArgumentParser(description="Switching activity of a value change dump, as SAIF files of chosen scopes.")
    parser.add_argument("dump")
    parser.add_argument("--scope", action="append", required=True, metavar="PATH=FILE",
                        help="a dot-separated scope of the dump and the SAIF file to write for it")
    parser.add_argument("--design", action="append", default=[], metavar="PATH=NAME")
    arguments = parser.parse_args()

    try:
        with open(arguments.dump) as stream:
            root, bits, unit = read_header(stream, arguments.dump)
            if unit not in ("1 ps", "1ps"):
                raise SaifError(f"{arguments.dump} is in '{unit}', not 1 ps")
            start = end = None
            now = None
            for line in stream:
                if not line or line[0] in "$\n":
                    continue
                head = line[0]
                if head == "#":
                    now = int(line[1:])
                    if start is None:
                        start = now
                        for records in bits.values():
                            for record in records:
                                record[1] = now
                    end = now
                    continue
                if head in "bBrR":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:].strip()
                records = bits.get(code)
                if records is None:
                    raise SaifError(f"{arguments.dump}: unknown identifier {code}")
                width = len(records)
                if width == 1:
                    value = value[-1].lower()
                else:
                    value = value.lower().rjust(width, "0" if value[0] in "01" else value[0].lower())[-width:]
                for record, state in zip(records, value):
                    if state not in "01":
                        state = "x"
                    if state == record[0]:
                        continue
                    # record: state, since, t0, t1, tx, toggles
                    record[2 + "01x".index(record[0])] += now - record[1]
                    if record[0] != "x" and state != "x":
                        record[5] += 1
                    record[0] = state
                    record[1] = now
            if start is None or end <= start:
                raise SaifError(f"{arguments.dump} holds no window of changes")
            for records in bits.values():
                for record in records:
                    record[2 + "01x".index(record[0])] += end - record[1]
                    record[1] = end
    except (OSError, ValueError, SaifError) as error:
        print(f"saif: FAIL: {error}", file=sys.stderr)
        return 1

    designs = dict(item.split("=", 1) for item in arguments.design)
    for item in arguments.scope:
        path, out = item.split("=", 1)
        scopes = [root]
        for name in path.split("."):
            if name not in scopes[-1].children:
                print(f"saif: FAIL: the dump has no scope {path}", file=sys.stderr)
                return 1
            scopes.append(scopes[-1].children[name])
        with open(out, "w") as stream:
            stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
            stream.write(f"(DESIGN \"{designs.get(path, '')}\")\n(PROGRAM_NAME \"scripts/vcd_to_saif.py\")\n")
            stream.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {end - start})\n")

            def write(scope, depth):
                pad = "  " * depth
                stream.write(f"{pad}(INSTANCE {escape(scope.name)}\n")
                if scope.nets:
                    stream.write(f"{pad}  (NET\n")
                    for name, (_, _, t0, t1, tx, toggles) in scope.nets:
                        stream.write(f"{pad}    ({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {toggles}))\n")
                    stream.write(f"{pad}  )\n")
                for child in scope.children.values():
                    write(child, depth + 1)
                stream.write(f"{pad})\n")

            def write_path(index, depth):
                if index == len(scopes) - 1:
                    write(scopes[index], depth)
                    return
                pad = "  " * depth
                stream.write(f"{pad}(INSTANCE {escape(scopes[index].name)}\n")
                write_path(index + 1, depth + 1)
                stream.write(f"{pad})\n")

            write_path(1, 0)
            stream.write(")\n")
        print(f"saif: {path} over {(end - start) / 1000:.3f} ns from {start / 1000:.3f} ns, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
