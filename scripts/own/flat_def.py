#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Orientation after a copy placed FS mirrors what it holds about its middle row
MIRRORED = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class FlatError(Exception):
    pass


# DEF SECTIONS

def read_sections(path, names):
    """The text of each named section, the header lines and the die area."""
    sections = {name: [] for name in names}
    header = {}
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise FlatError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names and len(words) >= 2:
                    current = words[0]
                elif words[0] == "UNITS":
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            sections[current].append(line.rstrip("\n"))
    for name in names:
        if not sections[name]:
            raise FlatError(f"{path} has no {name} section")
    for key in ("units", "die"):
        if key not in header:
            raise FlatError(f"{path} has no {key} line")
    return sections, header


def statements(lines):
    """Each statement of a section, from its dash to its semicolon, as one string."""
    text = " ".join(lines)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            if not statement.startswith("-"):
                raise FlatError(f"cannot read the statement '{statement[:80]}'")
            yield statement


def master_heights(lef_paths):
    heights = {}
    for path in lef_paths:
        macro = None
        try:
            stream = open(path)
        except OSError as error:
            raise FlatError(f"cannot read {path}: {error.strerror}")
        with stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    heights[macro] = float(words[3].rstrip(";"))
    return heights


# TRANSFORMS

class Placement:
    def __init__(self, name, x, y, orientation, height):
        if orientation not in ("N", "FS"):
            raise FlatError(f"copy {name} is placed {orientation}; only N and FS are handled")
        self.name, self.x, self.y, self.orientation, self.height = name, x, y, orientation, height

    def point(self, x, y):
        if self.orientation == "N":
            return self.x + x, self.y + y
        return self.x + x, self.y + self.height - y

    def component(self, x, y, orientation, height):
        if self.orientation == "N":
            return self.x + x, self.y + y, orientation
        if orientation not in MIRRORED:
            raise FlatError(f"a cell in {self.name} is placed {orientation}, which is not handled")
        return self.x + x, self.y + self.height - y - height, MIRRORED[orientation]


def flat_components(statements_, placement, heights, skip, units):
    """Component lines of a block copy, renamed under the copy and placed where it stands."""
    for statement in statements_:
        words = statement.split()
        name, master = words[1], words[2]
        if skip.match(master):
            continue
        if not any(word in ("PLACED", "FIXED") for word in words):
            raise FlatError(f"component {name} of {placement.name} is not placed")
        where = POINT.search(statement)
        status = next(word for word in words if word in ("PLACED", "FIXED"))
        orientation = statement[where.end():].split()[0]
        if master not in heights:
            raise FlatError(f"no LEF gives the size of {master}")
        height = round(heights[master] * units)
        x, y, orientation = placement.component(int(where.group(1)), int(where.group(2)), orientation, height)
        yield f"    - {placement.name}/{name} {master} + {status} ( {x} {y} ) {orientation} ;"


def routed_body(statement, net):
    """The special wiring of a net's statement, after its + ROUTED or + FIXED."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", statement)
    if not match:
        raise FlatError(f"special net {net} has no routed wiring")
    for other in ("POLYGON", "RECT", "MASK"):
        if re.search(rf"\+\s+{other}\b", statement):
            raise FlatError(f"special net {net} holds + {other}, which is not handled")
    body = statement[match.end():]
    body = re.split(r"\+\s+USE\s", body)[0]
    return body


def transform_wiring(body, placement):
    """Every point of a special wiring body moved to where the copy stands."""
    tokens = body.split()
    out = []
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            previous = None
        if token != "(":
            out.append(token)
            index += 1
            continue
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            raise FlatError(f"cannot read the point '{' '.join(tokens[index:close + 1])}'")
        if "*" in values[:2] and previous is None:
            raise FlatError("a wire's first point holds '*'")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        previous = (x, y)
        new_x, new_y = placement.point(x, y)
        out.extend(["(", str(new_x), str(new_y), *values[2:], ")"])
        index = close + 1
    return " ".join(out)


# CUTS

def read_cuts(path):
    cuts = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise FlatError(f"{path}:{number}: a cut is a via name pattern and four coordinates")
            cuts.append((re.compile(fnmatch.translate(words[0])), *(float(word) for word in words[1:])))
    if not cuts:
        raise FlatError(f"{path} gives no cut")
    return cuts


def cut_vias(body, cuts, units):
    """The wiring without the vias that a cut names inside its box."""
    pieces = re.split(r"\s(?=NEW\s)", body)
    kept = []
    for piece in pieces:
        match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$", piece)
        if match:
            x, y, via = int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)
            if any(pattern.match(via) and left <= x <= right and bottom <= y <= top
                   for pattern, left, bottom, right, top in cuts):
                continue
        kept.append(piece)
    if len(kept) == len(pieces):
        raise FlatError("no via matched a cut")
    if kept[0].startswith("NEW"):
        kept[0] = kept[0][3:].lstrip()
    return " ".join(kept)


# VIAS

def via_definitions(lines, path):
    vias = {}
    for statement in statements(lines):
        name = statement.split()[1]
        if re.search(r"\+\s+(OFFSET|ORIGIN)\b", statement):
            raise FlatError(f"via {name} of {path} has an offset or origin, so it is not symmetric about its centre")
        rects = re.findall(r"\+\s+RECT\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        shapes = sorted((int(a), int(b), int(c), int(d)) for a, b, c, d in rects)
        mirrored = sorted((a, -d, c, -b) for a, b, c, d in shapes)
        if shapes != mirrored:
            raise FlatError(f"via {name} of {path} is not symmetric about its centre line")
        vias[name] = " ".join(statement.split())
    return vias


# BUMPS

def read_bumps(path):
    """Feed points by rail from the committed bump list."""
    points = {}
    rail = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*sources\.(\w+)\s*=", line)
            if match:
                rail = match.group(1)
                points[rail] = []
                continue
            match = re.match(r'\s*\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', line)
            if match and rail:
                points[rail].append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not points or not all(points.values()):
        raise FlatError(f"{path} lists no sources, or a rail without any")
    return points


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Write one flat DEF of a top and its block copies for static IR analysis.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True, help="the block's master name in the top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--feed-um", type=float, default=2.0, help="side of the square feed box at each bump point")
    parser.add_argument("--skip", default=r"^(FILLER|TAPCELL)", help="masters that draw no current and are left out")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--cut", help="a file of vias to leave out: name pattern and box in um on each line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = ["VIAS", "COMPONENTS", "SPECIALNETS"]
    top, top_header = read_sections(args.top_def, names)
    block, block_header = read_sections(args.block_def, names)
    units = top_header["units"]
    if block_header["units"] != units:
        raise FlatError("the two DEFs have different units")
    block_height = block_header["die"][3] - block_header["die"][1]
    if block_header["die"][0] != 0 or block_header["die"][1] != 0:
        raise FlatError("the block's die does not start at the origin")
    heights = master_heights(args.lef)
    skip = re.compile(args.skip)

    # Vias of both levels, which must agree where they share a name
    vias = via_definitions(top["VIAS"], args.top_def)
    for name, text in via_definitions(block["VIAS"], args.block_def).items():
        if name in vias and vias[name] != text:
            raise FlatError(f"via {name} differs between the two DEFs")
        vias[name] = text

    # Components: the top's own, then each copy's
    components = []
    copies = []
    for statement in statements(top["COMPONENTS"]):
        words = statement.split()
        if words[2] == args.block:
            where = POINT.search(statement)
            orientation = statement[where.end():].split()[0]
            copies.append(Placement(words[1], int(where.group(1)), int(where.group(2)), orientation, block_height))
            continue
        if skip.match(words[2]):
            continue
        components.append("    " + " ".join(words) + " ;")
    if not copies:
        raise FlatError(f"{args.top_def} places no copy of {args.block}")
    block_components = list(statements(block["COMPONENTS"]))
    for placement in copies:
        components.extend(flat_components(block_components, placement, heights, skip, units))

    # Special wiring of each rail: the top's, then each copy's moved into place
    wiring = {}
    for level, sections in (("top", top), ("block", block)):
        for statement in statements(sections["SPECIALNETS"]):
            net = statement.split()[1]
            if net not in args.rails:
                continue
            wiring.setdefault(net, {})[level] = routed_body(statement, net)
    for rail in args.rails:
        if set(wiring.get(rail, {})) != {"top", "block"}:
            raise FlatError(f"rail {rail} is not wired in both DEFs")

    if args.cut:
        for rail in args.rails:
            wiring[rail]["top"] = cut_vias(wiring[rail]["top"], read_cuts(args.cut), units)

    bumps = read_bumps(args.bumps)
    half = round(args.feed_um * units / 2)

    with open(args.out, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN dxb_flat ;\n")
        out.write(f"UNITS DISTANCE MICRONS {units} ;\n")
        die = top_header["die"]
        out.write(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n")
        out.write(f"VIAS {len(vias)} ;\n")
        for text in vias.values():
            out.write(f"    {text} ;\n")
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.write("\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(args.rails)} ;\n")
        for rail in args.rails:
            if rail not in bumps:
                raise FlatError(f"{args.bumps} gives no sources for {rail}")
            use = "GROUND" if rail == "VSS" else "POWER"
            out.write(f"    - {rail} + NET {rail} + SPECIAL + DIRECTION INOUT + USE {use}\n")
            for layer, x, y in bumps[rail]:
                out.write(f"      + PORT + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {round(x * units)} {round(y * units)} ) N\n")
            out.write("    ;\n")
        out.write("END PINS\n")
        out.write(f"SPECIALNETS {len(args.rails)} ;\n")
        for rail in args.rails:
            use = "GROUND" if rail == "VSS" else "POWER"
            out.write(f"    - {rail} ( * {rail} ) + USE {use}\n      + ROUTED {wiring[rail]['top'].strip()}\n")
            for placement in copies:
                out.write(f"      NEW {transform_wiring(wiring[rail]['block'], placement).strip()}\n")
            out.write("    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    print(f"flat DEF: {len(components)} components, {len(copies)} copies of {args.block} "
          f"({', '.join(copy.name + ' ' + copy.orientation for copy in copies)}), "
          f"{sum(len(points) for points in bumps.values())} feed points, in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (FlatError, OSError) as error:
        print(f"flat DEF: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
