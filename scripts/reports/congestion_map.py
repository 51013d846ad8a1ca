#!/usr/bin/env python3
"""Draw a routed layout's track usage per tile as a heat map."""
import argparse
import re
import struct
import sys
import zlib

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"congestion map: {message}")


def layer_pitches(lef_path, layers):
    text = open(lef_path).read()
    pitches = {}
    for name, body in re.findall(r"LAYER (\S+)\s*\n(.*?)END \1", text, re.S):
        if name in layers:
            found = re.search(r"PITCH\s+([\d.]+)", body)
            if found:
                pitches[name] = float(found.group(1))
    missing = [layer for layer in layers if layer not in pitches]
    if missing:
        fail(f"{lef_path} gives no pitch for {', '.join(missing)}")
    return pitches


def read_layout(def_path, layers):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{def_path} has no units or die area")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        fail(f"{def_path} has no NETS section")
    segments = []
    for statement in re.finditer(r"(?:\+ ROUTED|NEW) (\S+)((?:[^N;+]|N(?!EW))*)", text[start:end]):
        layer = statement.group(1)
        if layer not in layers:
            continue
        previous = None
        for point in POINT.finditer(statement.group(2)):
            x, y = point.groups()
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                segments.append((layer, previous[0] / units, previous[1] / units, current[0] / units, current[1] / units))
            previous = current
    components = re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                            text[text.find("\nCOMPONENTS "):text.find("END COMPONENTS")])
    placed = [(master, int(x) / units, int(y) / units, orientation) for _, master, x, y, orientation in components]
    return die, segments, placed


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def pieces(low, high, origin, tile, count):
    """Each tile that a wire from low to high along one axis crosses, and its length in that tile."""
    position = low
    while position < high:
        index = min(count - 1, int((position - origin) / tile))
        step = min(high, origin + (index + 1) * tile) - position
        yield index, step
        position += max(step, 1e-6)


def tile_usage(die, segments, pitches, tile):
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    length = {layer: [[0.0] * columns for _ in range(rows)] for layer in pitches}
    for layer, x0, y0, x1, y1 in segments:
        grid = length[layer]
        if y0 == y1:
            row = min(rows - 1, int((y0 - die[1]) / tile))
            for column, step in pieces(*sorted((x0, x1)), die[0], tile, columns):
                grid[row][column] += step
        else:
            column = min(columns - 1, int((x0 - die[0]) / tile))
            for row, step in pieces(*sorted((y0, y1)), die[1], tile, rows):
                grid[row][column] += step
    capacity = {layer: tile / pitch * tile for layer, pitch in pitches.items()}
    usage = [[max(length[layer][row][column] / capacity[layer] for layer in pitches)
              for column in range(columns)] for row in range(rows)]
    return usage


def colour(value):
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (16, 16, 48)), (0.25, (32, 64, 192)), (0.5, (32, 192, 96)), (0.75, (240, 208, 32)), (1.0, (224, 32, 32))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF with the layers' pitches")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6")
    parser.add_argument("--tile", type=float, default=1.08, help="tile edge in um")
    parser.add_argument("--scale", type=int, default=6, help="pixels per tile")
    parser.add_argument("--macro-lefs", nargs="*", default=[], help="LEFs of the macros to outline")
    parser.add_argument("--picture", required=True)
    arguments = parser.parse_args()

    layers = arguments.layers.split()
    pitches = layer_pitches(arguments.lef, layers)
    die, segments, placed = read_layout(arguments.def_path, layers)
    if not segments:
        fail(f"{arguments.def_path} has no routed wires on {arguments.layers}")
    usage = tile_usage(die, segments, pitches, arguments.tile)
    pixels = []
    for row in reversed(usage):
        line = [colour(value) for value in row for _ in range(arguments.scale)]
        pixels.extend([list(line) for _ in range(arguments.scale)])
    # MACRO OUTLINES
    sizes = macro_sizes(arguments.macro_lefs)
    height = len(pixels)
    for master, x, y, orientation in placed:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left, right = [int((value - die[0]) / arguments.tile * arguments.scale) for value in (x, x + width)]
        bottom, top = [int((value - die[1]) / arguments.tile * arguments.scale) for value in (y, y + tall)]
        for column in range(max(0, left), min(len(pixels[0]), right + 1)):
            for row in (bottom, top):
                if 0 <= row < height:
                    pixels[height - 1 - row][column] = (255, 255, 255)
        for row in range(max(0, bottom), min(height, top + 1)):
            for column in (left, right):
                if 0 <= column < len(pixels[0]):
                    pixels[height - 1 - row][column] = (255, 255, 255)
    write_png(arguments.picture, pixels)
    values = sorted(value for row in usage for value in row)
    print(f"congestion map: {len(segments)} wire segments, {len(values)} tiles of {arguments.tile} um, "
          f"busiest layer's usage per tile: median {100 * values[len(values) // 2]:.1f}%, "
          f"95th percentile {100 * values[int(0.95 * len(values))]:.1f}%, most {100 * values[-1]:.1f}%")


if __name__ == "__main__":
    main()
