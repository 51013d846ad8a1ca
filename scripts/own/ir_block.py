#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

from flat_def import FlatError, read_bumps
from ir_clock_cells import IrError, clock_cells, plain, read_voltage_file
from netlist import Design, NetlistError, kit_lefs, read_lef_pins, read_verilog, slice_index

RAILS = ("VDD", "VSS")


class BlockIrError(Exception):
    pass


# INPUTS

def read_power(path, skip):
    """Instances that draw current and must appear in each rail's voltages."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise BlockIrError(f"cannot read {path}: {error.strerror}")
    names = set()
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "master", "power_w"]:
            raise BlockIrError(f"{path}: the first line is not the header instance master power_w")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 3:
                raise BlockIrError(f"{path}:{number}: cannot read {fields}")
            if not skip.match(fields[1]):
                names.add(plain(fields[0]))
    return names


def read_voltages(path, rail, supply):
    """The worst drop of each instance on one rail: {instance: (x, y, drop in volts)}."""
    try:
        rows = read_voltage_file(path, rail, supply)
    except IrError as error:
        raise BlockIrError(str(error))
    return {name: max(points, key=lambda point: point[2]) for name, points in rows.items()}


def read_die(path):
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS"):
                    units = float(line.split()[3])
                if line.startswith("DIEAREA"):
                    if units is None:
                        raise BlockIrError(f"{path} gives its die area before its units")
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    return [value / units for value in values]
    except OSError as error:
        raise BlockIrError(f"cannot read the die of {path}: {error}")
    raise BlockIrError(f"{path} has no die area")


# DROP MAP

def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def drop_map(path, drops, die, limit_volts, pixels_per_um, bumps):
    """Each pixel shows the worst drop of the instances in it, on a scale up to the limit."""
    left, bottom, right, top = die
    width = round((right - left) * pixels_per_um)
    height = round((top - bottom) * pixels_per_um)
    worst = [-1.0] * (width * height)
    for x, y, drop in drops.values():
        column = min(width - 1, max(0, int((x - left) * pixels_per_um)))
        row = min(height - 1, max(0, int((top - y) * pixels_per_um)))
        index = row * width + column
        worst[index] = max(worst[index], drop)
    image = bytearray(width * height * 3)
    for index, drop in enumerate(worst):
        pixel = (245, 245, 245) if drop < 0 else colour(min(1.0, drop / limit_volts))
        image[index * 3:index * 3 + 3] = bytes(pixel)
    for x, y in bumps:
        column = int((x - left) * pixels_per_um)
        row = int((top - y) * pixels_per_um)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                if (abs(dx) == 2 or abs(dy) == 2) and 0 <= column + dx < width and 0 <= row + dy < height:
                    index = (row + dy) * width + column + dx
                    image[index * 3:index * 3 + 3] = b"\x00\x00\x00"
    write_png(path, image, width, height)


def bump_sites(points, pitch):
    """One site for each group of feed points that lie within a pitch of each other."""
    sites = []
    for x, y in points:
        for site in sites:
            if abs(site[0] - x) < pitch / 2 and abs(site[1] - y) < pitch / 2:
                site[2].append((x, y))
                break
        else:
            sites.append([x, y, [(x, y)]])
    centres = []
    for _, _, members in sites:
        centres.append((sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members)))
    return centres


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Whole-block static IR drop at the virus load, per rail and at clock cells.")
    parser.add_argument("--voltages", nargs=2, metavar="RAIL=CSV", required=True)
    parser.add_argument("--power", required=True, help="instance power of the virus run")
    parser.add_argument("--skip", default=r"^(FILLER|TAPCELL)")
    parser.add_argument("--flat-def", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="dxb", help="the top's module")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of the top's macros that the kit's list lacks")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True, help="times the virus power that the voltages were solved at")
    parser.add_argument("--rail-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--clock-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--missing-bumps", nargs="*", default=[], metavar="X,Y",
                        help="sites left without a bump; clock cells within half a pitch of them are reported apart")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--maps", required=True, help="folder for one drop map a rail")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        files = dict(item.split("=", 1) for item in arguments.voltages)
        if set(files) != set(RAILS):
            raise BlockIrError(f"--voltages must give {' and '.join(RAILS)}")
        expected = read_power(arguments.power, re.compile(arguments.skip))

        flow_home = os.environ["FLOW_HOME"]
        lef_pins = read_lef_pins(kit_lefs(flow_home) + arguments.lef)
        slice_modules = read_verilog(arguments.slice_netlist)
        top_modules = read_verilog(arguments.top_netlist)
        if "dxb_slice" not in slice_modules or arguments.top not in top_modules:
            raise BlockIrError(f"the netlists must hold dxb_slice and {arguments.top}")
        modules = {**slice_modules, **top_modules}
        slice_cells = clock_cells(Design(slice_modules["dxb_slice"], modules, lef_pins), ["clk"])
        top_cells = clock_cells(Design(top_modules[arguments.top], modules, lef_pins), ["clk_core", "scan_clk"])
        if not slice_cells or not top_cells:
            raise BlockIrError("a level has no clock cell")
        copies = sorted((plain(instance.name) for instance in top_modules[arguments.top].instances
                         if instance.master == "dxb_slice"), key=slice_index)
        if not copies:
            raise BlockIrError(f"{arguments.top_netlist} holds no copy of dxb_slice")
        clocked = {name: ("top", kind) for name, kind in top_cells.items()}
        for copy in copies:
            clocked.update({f"{copy}/{name}": ("slice", kind) for name, kind in slice_cells.items()})

        die = read_die(arguments.flat_def)
        missing_sites = [tuple(float(value) for value in site.split(",")) for site in arguments.missing_bumps]
        centres = {rail: [(x, y) for _, x, y in points] for rail, points in read_bumps(arguments.bumps).items()}
        os.makedirs(arguments.maps, exist_ok=True)
        lines = []
        over = []
        for rail in RAILS:
            drops = read_voltages(files[rail], rail, arguments.supply)
            missing = expected - set(drops)
            if missing:
                raise BlockIrError(f"{files[rail]} has no voltage for {len(missing)} instances that draw current, "
                                   f"such as {sorted(missing)[0]}")
            missing = set(clocked) - set(drops)
            if missing:
                raise BlockIrError(f"{files[rail]} has no voltage for the clock cell {sorted(missing)[0]}")

            name, (x, y, drop) = max(drops.items(), key=lambda item: item[1][2])
            percent = 100 * drop / arguments.supply
            lines.append((f"{rail} every cell and memory", len(drops), percent, arguments.rail_limit,
                          f"{name} at ({x:.1f}, {y:.1f})"))
            for level in ("top", "slice"):
                group = {cell: drops[cell] for cell, (owner, _) in clocked.items() if owner == level}
                cell, (x, y, drop) = max(group.items(), key=lambda item: item[1][2])
                kind = clocked[cell][1]
                lines.append((f"{rail} clock cells of the {level}", len(group), 100 * drop / arguments.supply,
                              arguments.clock_limit, f"{cell} ({kind}) at ({x:.1f}, {y:.1f})"))
            if missing_sites:
                near = {cell: drops[cell] for cell in clocked
                        if any(abs(drops[cell][0] - x) <= arguments.pitch / 2 and abs(drops[cell][1] - y) <= arguments.pitch / 2
                               for x, y in missing_sites)}
                if not near:
                    raise BlockIrError("no clock cell lies beside the missing bumps")
                cell, (x, y, drop) = max(near.items(), key=lambda item: item[1][2])
                lines.append((f"{rail} clock cells by missing bumps", len(near), 100 * drop / arguments.supply,
                              arguments.clock_limit, f"{cell} ({clocked[cell][1]}) at ({x:.1f}, {y:.1f})"))
            map_path = os.path.join(arguments.maps, f"{rail}.png")
            drop_map(map_path, drops, die, arguments.rail_limit / 100 * arguments.supply, 2,
                     bump_sites(centres.get(rail, []), 40))
            lines.append((f"{rail} drop map", 0, 0.0, 0.0, map_path))
    except (BlockIrError, FlatError, NetlistError, KeyError, OSError) as error:
        print(f"block IR: FAIL: {error}", file=sys.stderr)
        return 1

    with open(arguments.report, "w") as stream:
        header = (f"Static IR drop of the whole block at {arguments.scale:g} times the virus power, "
                  f"as a share of the supply of {arguments.supply:g} V")
        print(header)
        stream.write(header + "\n")
        row = f"{'figure':<34} {'cells':>7} {'worst_pct':>9} {'limit_pct':>9}  where"
        print(row)
        stream.write(row + "\n")
        for title, count, percent, limit, where in lines:
            if title.endswith("drop map"):
                row = f"{title:<34} {'':>7} {'':>9} {'':>9}  {where}"
            else:
                row = f"{title:<34} {count:>7} {percent:>9.3f} {limit:>9.2f}  {where}"
                if percent > limit:
                    over.append(title)
            print(row)
            stream.write(row + "\n")
    if over:
        print(f"block IR: FAIL: {len(over)} figures are over their limits: {', '.join(over)}", file=sys.stderr)
        return 1
    print("block IR: every figure within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
