import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))

from layout import LayoutError, lef_lines, read_def  # noqa: E402

SUPPLIES = ("VDD", "VSS")
RAIL_LAYERS = ("M1", "M2")
BUCKET = 2000
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class RailError(Exception):
    pass


# TECHNOLOGY

class Tech:
    """Layers and fixed vias of the technology LEF, in DEF units."""

    def __init__(self, path, units):
        self.units = units
        self.layers = {}
        self.vias = {}
        try:
            stream = open(path)
        except OSError as error:
            raise RailError(f"cannot read the technology LEF {path}: {error.strerror}")
        layer = via = via_layer = None
        with stream:
            for number, line, words in lef_lines(stream):
                if words[0] == "LAYER" and via is None and layer is None:
                    layer = words[1]
                    self.layers[layer] = {"type": None, "width": None, "spacing": None, "direction": None}
                elif layer is not None:
                    if words[:2] == ["END", layer]:
                        layer = None
                    elif words[0] == "TYPE":
                        self.layers[layer]["type"] = words[1]
                    elif words[0] == "WIDTH" and self.layers[layer]["width"] is None and len(words) > 1:
                        self.layers[layer]["width"] = self.dbu(words[1], path, number)
                    elif words[0] == "SPACING" and self.layers[layer]["spacing"] is None and len(words) > 1:
                        self.layers[layer]["spacing"] = self.dbu(words[1], path, number)
                    elif words[0] == "DIRECTION":
                        self.layers[layer]["direction"] = words[1]
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    self.vias[via] = {}
                elif via is not None:
                    if words[:2] == ["END", via]:
                        via = via_layer = None
                    elif words[0] == "LAYER":
                        via_layer = words[1]
                        self.vias[via].setdefault(via_layer, [])
                    elif words[0] == "RECT" and via_layer:
                        self.vias[via][via_layer].append(tuple(self.dbu(word, path, number) for word in words[1:5]))
        for name in ("M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"):
            if name not in self.layers or self.layers[name]["type"] is None:
                raise RailError(f"{path} has no layer {name}")

    def dbu(self, word, path, number):
        try:
            return round(float(word) * self.units)
        except ValueError:
            raise RailError(f"{path}:{number}: cannot read the number '{word}'")

    def cut_layer(self, via):
        cuts = [layer for layer in via if self.layers.get(layer, {}).get("type") == "CUT"]
        if len(cuts) != 1:
            raise RailError(f"a via has cuts on {cuts or 'no layer'}")
        return cuts[0]


def via_definitions(layout, tech):
    """Every via that the design can name: the DEF's own and the technology's, as rectangles per layer."""
    vias = {name: {layer: list(rects) for layer, rects in via.items()} for name, via in tech.vias.items()}
    for number, text in layout.sections.get("VIAS", []):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        name = words[1]
        shapes = {}
        if "VIARULE" in words:
            try:
                at = {word: index for index, word in enumerate(words)}
                cut_x, cut_y = int(words[at["CUTSIZE"] + 1]), int(words[at["CUTSIZE"] + 2])
                bottom, cut, top = words[at["LAYERS"] + 1:at["LAYERS"] + 4]
                space_x, space_y = int(words[at["CUTSPACING"] + 1]), int(words[at["CUTSPACING"] + 2])
                enclosure = [int(word) for word in words[at["ENCLOSURE"] + 1:at["ENCLOSURE"] + 5]]
                rows, columns = int(words[at["ROWCOL"] + 1]), int(words[at["ROWCOL"] + 2])
            except (KeyError, ValueError, IndexError):
                raise RailError(f"{layout.path}:{number}: cannot read the via '{text[:80]}'")
            if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
                raise RailError(f"{layout.path}:{number}: the via {name} has an origin, offset or pattern, which is not read")
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            x0, y0 = -width // 2, -height // 2
            shapes[cut] = [(x0 + column * (cut_x + space_x), y0 + row * (cut_y + space_y),
                            x0 + column * (cut_x + space_x) + cut_x, y0 + row * (cut_y + space_y) + cut_y)
                           for row in range(rows) for column in range(columns)]
            shapes[bottom] = [(x0 - enclosure[0], y0 - enclosure[1], x0 + width + enclosure[0], y0 + height + enclosure[1])]
            shapes[top] = [(x0 - enclosure[2], y0 - enclosure[3], x0 + width + enclosure[2], y0 + height + enclosure[3])]
        else:
            found = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not found or "POLYGON" in words:
                raise RailError(f"{layout.path}:{number}: cannot read the via '{text[:80]}'")
            for layer, *corners in found:
                shapes.setdefault(layer, []).append(tuple(int(value) for value in corners))
        vias[name] = shapes
    return vias


# WIRING

class Shape:
    __slots__ = ("net", "layer", "rect", "kind", "via", "point")

    def __init__(self, net, layer, rect, kind, via=None, point=None):
        self.net, self.layer, self.rect, self.kind = net, layer, rect, kind
        self.via, self.point = via, point


def wire_rect(start, end, width, extension_start, extension_end):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        low, high = sorted((x1, x2))
        first, second = (extension_start, extension_end) if x1 <= x2 else (extension_end, extension_start)
        return (low - first, y1 - half, high + second, y1 + width - half)
    if x1 == x2:
        low, high = sorted((y1, y2))
        first, second = (extension_start, extension_end) if y1 <= y2 else (extension_end, extension_start)
        return (x1 - half, low - first, x1 + width - half, high + second)
    raise RailError(f"a diagonal wire from {start} to {end}")


def read_wiring(net, text, where, vias, widths, special):
    """The wires and vias of one net's routing, as shapes in DEF units."""
    shapes = []
    parts = re.split(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NOSHIELD)\b|\bNEW\b)", text)
    for part in parts[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            raise RailError(f"{where}: an empty routing statement in {net}")
        layer = words[0]
        index = 1
        width = None
        if special:
            if index >= len(words) or not words[index].lstrip("-").isdigit():
                raise RailError(f"{where}: the special wire of {net} on {layer} has no width")
            width = int(words[index])
            index += 1
        else:
            width = widths.get(layer)
        kind = "WIRE"
        points = []
        previous = None
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1] if index + 1 < len(words) else ""
                if keyword == "SHAPE":
                    kind = words[index + 2]
                    index += 3
                elif keyword in ("MASK", "STYLE"):
                    index += 3
                elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY",
                                 "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "NONDEFAULTRULE"):
                    break
                else:
                    raise RailError(f"{where}: cannot read '+ {keyword}' in the routing of {net}")
            elif word in ("TAPER", "TAPERRULE"):
                index += 1 if word == "TAPER" else 2
                width = widths.get(layer) if not special else width
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise RailError(f"{where}: cannot read the point {' '.join(values)} of {net}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = None if len(values) == 2 else int(values[2])
                if previous is not None and (x, y) != previous[:2]:
                    if width is None:
                        raise RailError(f"{where}: no width for {net} on {layer}")
                    default = 0 if special else width // 2
                    start_extension = default if previous[2] is None else previous[2]
                    end_extension = default if extension is None else extension
                    shapes.append(Shape(net, layer, wire_rect(previous[:2], (x, y), width, start_extension,
                                                              end_extension), kind))
                previous = (x, y, extension)
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                if previous is None or words[index + 1] != "(":
                    raise RailError(f"{where}: a patch of {net} without a point")
                close = words.index(")", index + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                shapes.append(Shape(net, layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2,
                                                 previous[1] + dy2), "PATCH"))
                index = close + 1
            elif word == "VIRTUAL":
                index += 1
                previous = None
            elif word in vias:
                if previous is None:
                    raise RailError(f"{where}: the via {word} of {net} has no point")
                x, y = previous[:2]
                for via_layer, rects in vias[word].items():
                    for rect in rects:
                        shapes.append(Shape(net, via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]),
                                            kind, via=word, point=(x, y)))
                index += 1
            elif re.fullmatch(r"[A-Za-z_][\w\[\]\.\$]*", word) and index == len(words) - 1 and word not in vias:
                raise RailError(f"{where}: the via {word} of {net} is not defined")
            else:
                raise RailError(f"{where}: cannot read '{word}' in the routing of {net}")
    return shapes


def special_shapes(layout, vias):
    """Every shape of VDD and VSS: {net: [Shape]}."""
    if "SPECIALNETS" not in layout.sections:
        raise RailError(f"{layout.path} has no SPECIALNETS section")
    found = {}
    for number, text in layout.sections["SPECIALNETS"]:
        name = text.split()[1]
        if name not in SUPPLIES:
            continue
        found[name] = read_wiring(name, text, f"{layout.path}:{number}", vias, {}, True)
    for net in SUPPLIES:
        if not found.get(net):
            raise RailError(f"{layout.path} has no special wiring of {net}")
    return found


def layer_widths(tech, layout):
    widths = {name: layer["width"] for name, layer in tech.layers.items()
              if layer["type"] == "ROUTING" and layer["width"] is not None}
    rules = {}
    for number, text in layout.sections.get("NONDEFAULTRULES", []):
        rule = text.split()[1]
        rules[rule] = dict(widths)
        for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text):
            rules[rule][layer] = int(width)
    return widths, rules


def signal_shapes(layout, vias, tech, layers):
    """The routed shapes of every signal net on the given layers."""
    if "NETS" not in layout.sections:
        raise RailError(f"{layout.path} has no NETS section")
    widths, rules = layer_widths(tech, layout)
    shapes = []
    for number, text in layout.sections["NETS"]:
        name = text.split()[1]
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
        if rule and rule.group(1) not in rules:
            raise RailError(f"{layout.path}:{number}: {name} names the unknown rule {rule.group(1)}")
        net_widths = rules[rule.group(1)] if rule else widths
        for shape in read_wiring(name, text, f"{layout.path}:{number}", vias, net_widths, False):
            if shape.layer in layers:
                shapes.append(shape)
    return shapes


# LIBRARY CELLS

def macro_geometry(paths, units):
    """Size, class, and the rectangles of every pin and obstruction of each macro, per layer."""
    macros = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise RailError(f"cannot read LEF {path}: {error.strerror}")
        with stream:
            macro = pin = None
            layer = None
            for number, line, words in lef_lines(stream):
                if words[0] == "MACRO" and macro is None:
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}, "obs": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[:2] == ["END", macro["name"]]:
                    if macro["size"] is None:
                        raise RailError(f"{path}: {macro['name']} has no size")
                    macro = pin = layer = None
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"].setdefault(pin, {})
                elif words[0] == "OBS":
                    pin = "OBS"
                elif words[:2] == ["END", pin] or (pin == "OBS" and words == ["END"]):
                    pin = layer = None
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    values = [word for word in words[1:] if word != ";"]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    try:
                        rect = tuple(round(float(value) * units) for value in values[:4])
                    except ValueError:
                        raise RailError(f"{path}:{number}: cannot read '{line.strip()}'")
                    target = macro["obs"] if pin == "OBS" else macro["pins"][pin]
                    target.setdefault(layer, []).append(rect)
                elif words[0] == "POLYGON" and pin and layer:
                    raise RailError(f"{path}:{number}: a polygon, which is not read")
    return macros


def place_rect(rect, x, y, width, height, orientation):
    """A rectangle of a macro's own coordinates placed at (x, y) in orientation."""
    x1, y1, x2, y2 = rect
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise RailError(f"the orientation {orientation} is not read")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def load_layout(path):
    try:
        return read_def(path, ["VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"],
                        complete=True)
    except LayoutError as error:
        raise RailError(str(error))


# RAIL PIECES

class Piece:
    def __init__(self, net, y, x1, x2, width):
        self.net, self.y, self.x1, self.x2, self.width = net, y, x1, x2, width
        self.feeds = []
        self.cells = []


def rail_pieces(shapes):
    """Connected stretches of M1 and M2 followpins of one net at one height."""
    pieces = []
    for net, net_shapes in shapes.items():
        rows = {}
        for shape in net_shapes:
            if shape.via is None and shape.kind == "FOLLOWPIN" and shape.layer in RAIL_LAYERS:
                x1, y1, x2, y2 = shape.rect
                rows.setdefault((y1 + y2) // 2, []).append((x1, x2, y2 - y1))
        for y, spans in sorted(rows.items()):
            spans.sort()
            current = None
            for x1, x2, width in spans:
                if current and x1 <= current.x2:
                    current.x2 = max(current.x2, x2)
                else:
                    current = Piece(net, y, x1, x2, width)
                    pieces.append(current)
    return pieces


def feed_stacks(shapes, vias, tech, ohms):
    """Every stack of one net from M2 to an M5 shape: {(x, y): resistance in ohms}, at the V2 cut's point."""
    by_layer = {}
    points = {"V2": {}, "V3": {}, "V4": {}}
    for shape in shapes:
        if shape.via is not None:
            cut = tech.cut_layer(vias[shape.via])
            if cut in points and shape.layer == cut:
                points[cut].setdefault(shape.point, [shape.via, 0])[1] += 1
        else:
            by_layer.setdefault(shape.layer, []).append(shape.rect)

    buckets = {}
    for layer in ("M3", "M4"):
        for rect in by_layer.get(layer, []):
            for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for row in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    buckets.setdefault((layer, column, row), []).append(rect)

    def covers(layer, point, other):
        if point == other:
            return True
        for x1, y1, x2, y2 in buckets.get((layer, point[0] // BUCKET, point[1] // BUCKET), []):
            if x1 <= point[0] <= x2 and y1 <= point[1] <= y2 and x1 <= other[0] <= x2 and y1 <= other[1] <= y2:
                return True
        return False

    def wire_ohms(layer, point, other):
        length = abs(point[0] - other[0]) + abs(point[1] - other[1])
        width = tech.layers[layer]["width"]
        return ohms[layer] * length / width if length else 0.0

    strap_columns = {}
    for rect in by_layer.get("M5", []):
        for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            strap_columns.setdefault(column, []).append(rect)
    grid = {}
    for point in points["V3"]:
        grid.setdefault(point[0] // 2000, []).append(point)
    by_row = {}
    for point in points["V4"]:
        by_row.setdefault(point[1], []).append(point)
    found = {}
    for point, (_, cuts2) in points["V2"].items():
        best = None
        candidates = [other for column in (point[0] // 2000 - 1, point[0] // 2000, point[0] // 2000 + 1)
                      for other in grid.get(column, []) if other[0] == point[0]]
        for third in candidates:
            if not covers("M3", point, third):
                continue
            cuts3 = points["V3"][third][1]
            for fourth in by_row.get(third[1], []):
                if abs(fourth[0] - third[0]) > 20000 or not covers("M4", third, fourth):
                    continue
                if not any(x1 <= fourth[0] <= x2 and y1 <= fourth[1] <= y2
                           for x1, y1, x2, y2 in strap_columns.get(fourth[0] // BUCKET, [])):
                    continue
                cuts4 = points["V4"][fourth][1]
                value = (ohms["V2"] / cuts2 + ohms["V3"] / cuts3 + ohms["V4"] / cuts4
                         + wire_ohms("M3", point, third) + wire_ohms("M4", third, fourth))
                if best is None or value < best:
                    best = value
        if best is not None:
            found[point] = best
    return found


def supply_rails(macro, units):
    """The heights of a standard cell's VDD and VSS rails in its own coordinates: {net: [y]}."""
    rails = {}
    width = macro["size"][0]
    for net in SUPPLIES:
        for layer, rects in macro["pins"].get(net, {}).items():
            for x1, y1, x2, y2 in rects:
                if layer == "M1" and x2 - x1 >= width - 1 and y2 - y1 < x2 - x1:
                    rails.setdefault(net, []).append((y1 + y2) // 2)
        if net not in rails:
            raise RailError(f"{macro['name']} has no {net} rail on M1")
    return rails


def solve_piece(piece, per_length):
    """Drops of every node of a piece, fed through its stacks from ideal straps: {x: volts}."""
    currents = {}
    for cell in piece.cells:
        currents[cell["x"]] = currents.get(cell["x"], 0.0) + cell["amps"]
    feeds = {}
    for x, resistance in piece.feeds:
        feeds[x] = feeds.get(x, 0.0) + 1.0 / resistance
    nodes = sorted(set(currents) | set(feeds) | {piece.x1, piece.x2})
    size = len(nodes)
    lower, diagonal, upper = [0.0] * size, [0.0] * size, [0.0] * size
    right = [currents.get(x, 0.0) for x in nodes]
    for index in range(size):
        diagonal[index] = feeds.get(nodes[index], 0.0)
    for index in range(size - 1):
        length = (nodes[index + 1] - nodes[index]) / 1000.0
        conductance = 1.0 / (per_length * length) if length > 0 else 1e9
        diagonal[index] += conductance
        diagonal[index + 1] += conductance
        upper[index] = -conductance
        lower[index + 1] = -conductance
    for index in range(1, size):
        factor = lower[index] / diagonal[index - 1]
        diagonal[index] -= factor * upper[index - 1]
        right[index] -= factor * right[index - 1]
    volts = [0.0] * size
    volts[-1] = right[-1] / diagonal[-1]
    for index in range(size - 2, -1, -1):
        volts[index] = (right[index] - upper[index] * volts[index + 1]) / diagonal[index]
    return dict(zip(nodes, volts))
