#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from layout import LayoutError, read_def, read_lef

# Orientation after a copy placed FS mirrors what it holds about its middle row
MIRRORED = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}


class FlatError(Exception):
    pass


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


def flat_components(components, placement, heights, skip, units):
    """Component lines of a block copy, renamed under the copy and placed where it stands."""
    for component in components:
        if skip.match(component.master):
            continue
        if component.status not in ("PLACED", "FIXED"):
            raise FlatError(f"component {component.name} of {placement.name} is not placed")
        if component.master not in heights:
            raise FlatError(f"no LEF gives the size of {component.master}")
        height = round(heights[component.master] * units)
        x, y, orientation = placement.component(component.x, component.y, component.orientation, height)
        yield f"    - {placement.name}/{component.name} {component.master} + {component.status} ( {x} {y} ) {orientation} ;"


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

def via_definitions(statements, path):
    vias = {}
    for statement in statements:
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
    top = read_def(args.top_def, names)
    block = read_def(args.block_def, names)
    for layout in (top, block):
        for name in names:
            if not layout.statements(name):
                raise FlatError(f"{layout.path} has no {name} section")
        if layout.die is None:
            raise FlatError(f"{layout.path} has no die line")
    units = top.units
    if block.units != units:
        raise FlatError("the two DEFs have different units")
    block_height = block.die[3] - block.die[1]
    if block.die[0] != 0 or block.die[1] != 0:
        raise FlatError("the block's die does not start at the origin")
    heights = {name: height for name, (_, _, height) in read_lef(args.lef)[0].items()}
    skip = re.compile(args.skip)

    # Vias of both levels, which must agree where they share a name
    vias = via_definitions(top.statements("VIAS"), args.top_def)
    for name, text in via_definitions(block.statements("VIAS"), args.block_def).items():
        if name in vias and vias[name] != text:
            raise FlatError(f"via {name} differs between the two DEFs")
        vias[name] = text

    # Components: the top's own, then each copy's
    components = []
    copies = []
    for component in top.components():
        if component.master == args.block:
            if component.status is None:
                raise FlatError(f"copy {component.name} is not placed")
            copies.append(Placement(component.name, component.x, component.y, component.orientation, block_height))
            continue
        if skip.match(component.master):
            continue
        components.append("    " + " ".join(component.text.split()) + " ;")
    if not copies:
        raise FlatError(f"{args.top_def} places no copy of {args.block}")
    block_components = block.components()
    for placement in copies:
        components.extend(flat_components(block_components, placement, heights, skip, units))

    # Special wiring of each rail: the top's, then each copy's moved into place
    wiring = {}
    for level, layout in (("top", top), ("block", block)):
        for statement in layout.statements("SPECIALNETS"):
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
        die = top.die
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
    except (FlatError, LayoutError, OSError) as error:
        print(f"flat DEF: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
