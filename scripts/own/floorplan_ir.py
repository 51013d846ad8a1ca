#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

from flat_def import FlatError, read_bumps
from ir_block import BlockIrError, read_die
from ir_figures import BLOCK
from layout import LayoutError, read_def, read_lef

RAILS = ("VDD", "VSS")
TOP_UNIT = "(top)"
GENERATE = re.compile(r"^\w+\[\d+\]$")
LOGGED = re.compile(r"^block power: (\d+) instances, ([\d.]+) mW")
WHERE = re.compile(r"^(\S+)(?: \((\w+)\))? at \(([-\d.]+), ([-\d.]+)\)$")


class MapError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# UNITS

def unit(name):
    """The slice copy and its first level of hierarchy, or the top's first level.

    A generate scope such as g_lane[0] is joined to the instance under it.
    Cells outside any level belong to their copy, or to the top.
    """
    copy, _, rest = name.partition("/") if "/" in name else ("", "", name)
    parts = rest.split(".")
    taken = []
    for part in parts[:-1]:
        taken.append(part)
        if not GENERATE.match(part):
            break
    if not taken:
        return copy or TOP_UNIT
    return f"{copy}/{'.'.join(taken)}" if copy else ".".join(taken)


def copy_of(name):
    return name.partition("/")[0] if "/" in name else None


# POWER MAP

def cell_function(master):
    """INVx1_ASAP7_75t_R and INVx2_ASAP7_75t_SL are the same function."""
    return re.sub(r"(x\w*)?_ASAP7_75t_\w+$", "", master)


def read_release_power(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    rows = {}
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "master", "power_w"]:
            raise MapError(f"{path}: the first line is not the header instance master power_w")
        for number, fields in enumerate(reader, 2):
            try:
                name, master, watts = fields[0], fields[1], float(fields[2])
            except (IndexError, ValueError):
                raise MapError(f"{path}:{number}: cannot read {fields}")
            if len(fields) != 3 or watts < 0:
                raise MapError(f"{path}:{number}: cannot read {fields}")
            if plain(name) in rows:
                raise MapError(f"{path}:{number}: {name} is listed twice")
            rows[plain(name)] = (master, watts)
    if not rows:
        raise MapError(f"{path} lists no instance")
    return rows


def read_logged_total(path):
    """Instance count and power that the release's power run logged."""
    try:
        with open(path) as stream:
            for line in stream:
                match = LOGGED.match(line)
                if match:
                    return int(match.group(1)), float(match.group(2))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    raise MapError(f"{path} has no 'block power:' line")


def spread(watts, cells, areas, powers):
    """Share the power out over the cells in proportion to their area."""
    total_area = sum(areas[cell] for cell in cells)
    for cell in cells:
        powers[cell] += watts * areas[cell] / total_area


def map_power(arguments):
    release = read_release_power(arguments.power)
    release_total = sum(watts for _, watts in release.values())
    logged_count, logged_mw = read_logged_total(arguments.power_log)

    # The release table against its own run, whose log gives the total to
    # 0.01 mW
    if len(release) != logged_count:
        raise MapError(f"release 1.5's power table {arguments.power} holds {len(release)} instances, "
                       f"but its log counts {logged_count}")
    if abs(release_total * 1e3 - logged_mw) > 0.005 + 1e-9:
        raise MapError(f"release 1.5's power table sums to {release_total * 1e3:.4f} mW, "
                       f"but its log gives {logged_mw:.2f} mW")

    macros = read_lef(arguments.lef)[0]
    layout = read_def(arguments.flat_def, ["COMPONENTS"])
    trial = {}
    for component in layout.components():
        name = plain(component.name)
        if component.status not in ("PLACED", "FIXED"):
            raise MapError(f"{name} is not placed in {arguments.flat_def}")
        if component.master not in macros:
            raise MapError(f"no LEF gives the size of {component.master}")
        trial[name] = component.master
    if not trial:
        raise MapError(f"{arguments.flat_def} holds no component")
    for name, (master, _) in release.items():
        if master not in macros:
            raise MapError(f"no LEF gives the class of {master} ({name})")

    def is_memory(master):
        return macros[master][0].startswith("BLOCK")

    # Both layouts must hold the same slice copies and memories
    release_copies = {copy_of(name) for name in release} - {None}
    trial_copies = {copy_of(name) for name in trial} - {None}
    if release_copies - trial_copies:
        raise MapError(f"the trial has no slice copy {sorted(release_copies - trial_copies)[0]}, "
                       f"which release 1.5's power table holds")
    if trial_copies - release_copies:
        raise MapError(f"the trial's slice copy {sorted(trial_copies - release_copies)[0]} "
                       f"has no power in release 1.5's table")
    for name, (master, _) in release.items():
        if is_memory(master) and name not in trial:
            raise MapError(f"release 1.5's memory {name} has no instance in the trial")
    for name, master in trial.items():
        if is_memory(master) and name not in release:
            raise MapError(f"the trial's memory {name} has no power in release 1.5's table")

    # Decaps and the like stay out of the spread, since they never switch
    skip = re.compile(arguments.no_spread)
    areas = {name: macros[master][1] * macros[master][2] for name, master in trial.items()}
    spreadable = [name for name, master in trial.items() if not is_memory(master) and not skip.match(master)]
    by_unit = defaultdict(list)
    for name in spreadable:
        by_unit[unit(name)].append(name)

    powers = dict.fromkeys(trial, 0.0)
    matched = other_function = 0
    matched_w = other_function_w = 0.0
    left_by_unit = defaultdict(float)
    for name, (master, watts) in release.items():
        if name in trial:
            powers[name] += watts
            matched += 1
            matched_w += watts
            if cell_function(master) != cell_function(trial[name]):
                other_function += 1
                other_function_w += watts
        else:
            left_by_unit[unit(name)] += watts

    unit_w = nowhere_w = 0.0
    spread_units = {}
    for name, watts in left_by_unit.items():
        if watts == 0.0:
            continue
        if by_unit.get(name):
            spread(watts, by_unit[name], areas, powers)
            unit_w += watts
            spread_units[name] = watts
        else:
            nowhere_w += watts
    if nowhere_w > 0 and spreadable:
        spread(nowhere_w, spreadable, areas, powers)

    with open(arguments.out, "w") as stream:
        stream.write("instance\tmaster\tpower_w\n")
        for name, master in trial.items():
            stream.write(f"{name}\t{master}\t{powers[name]!r}\n")
    written = sum(powers.values())

    def share(watts):
        return f"{watts * 1e3:9.3f} mW {100 * watts / release_total:7.3f}%"

    print(f"power map: release 1.5 draws {release_total * 1e3:.3f} mW over {len(release)} instances "
          f"(its log: {logged_mw:.2f} mW)")
    print(f"power map: same name          {share(matched_w)}  {matched} instances, of which {other_function} "
          f"({other_function_w * 1e3:.3f} mW) are another cell function in the trial")
    largest = sorted(spread_units.items(), key=lambda item: -item[1])[:3]
    print(f"power map: spread by unit     {share(unit_w)}  {len(spread_units)} units, the largest "
          + ", ".join(f"{name} {watts * 1e3:.3f} mW" for name, watts in largest))
    print(f"power map: spread everywhere  {share(nowhere_w)}  "
          + (f"over {len(spreadable)} standard cells" if spreadable else "with no standard cell to take it"))
    print(f"power map: {written * 1e3:.3f} mW on {len(trial)} instances in {arguments.out}")
    difference = 100 * abs(written - release_total) / release_total
    if difference > arguments.tolerance:
        raise MapError(f"the written total of {written * 1e3:.3f} mW differs from release 1.5's "
                       f"{release_total * 1e3:.3f} mW by {difference:.3f}%, over {arguments.tolerance}%")


# BUMP GRIDS

def centred_sites(width, height, pitch, pad):
    """Columns centred across the die, as DXB-C's top floorplan places them."""
    centre_x, centre_y = width / 3.0, height / 2.0
    columns = int((width - pad) // pitch) + 1
    first_x = (width - (columns - 1) * pitch) / 2
    first_y = centre_y - pitch / 2 - pitch * ((centre_y - pitch / 2) // pitch)
    sites = []
    x = first_x
    while x < width:
        y = first_y
        while y < height:
            sites.append((x, y, ((x - centre_x) ** 2 + (y - centre_y) ** 2) ** 0.5))
            y += pitch
        x += pitch
    nearest = sorted(sites, key=lambda site: site[2])[:4]
    bumps, missing = [], []
    for x, y, distance in sites:
        if (x, y, distance) in nearest:
            missing.append((x, y))
            continue
        column = round((x - first_x) / pitch)
        row = round((y - first_y) / pitch)
        bumps.append((x, y, "VDD" if (column + row) % 2 == 0 else "VSS"))
    return bumps, missing


def monitor_sites(width, height, pitch, pad):
    """Release 1.5's grid, whose squares have the monitor's centre at the middle of one."""
    centre_x, centre_y = width / 3.0, height / 2.0
    first_x = centre_x - pitch / 2 - pitch * ((centre_x - pitch / 2) // pitch)
    first_y = centre_y - pitch / 2 - pitch * ((centre_y - pitch / 2) // pitch)
    bumps, missing = [], []
    x = first_x
    while x < width:
        y = first_y
        while y < height:
            if abs(x - centre_x) < pitch and abs(y - centre_y) < pitch:
                missing.append((x, y))
            else:
                column = round((x - centre_x - pitch / 2) / pitch)
                row = round((y - centre_y - pitch / 2) / pitch)
                bumps.append((x, y, "VDD" if (column + row) % 2 == 0 else "VSS"))
            y += pitch
        x += pitch
    return bumps, missing


GRIDS = {"centred": centred_sites, "monitor": monitor_sites}
WIRE = re.compile(r"^(\S+)\s+(\d+)(?:\s+\+\s+(?:SHAPE|MASK)\s+\S+)*\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)$")
VIA = re.compile(r"^(\S+)\s+\d+(?:\s+\+\s+(?:SHAPE|MASK)\s+\S+)*\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+$")


def m9_straps(path):
    """Edges and centre of each rail's M9 straps, in DEF units and in the DEF's order."""
    layout = read_def(path, ["SPECIALNETS"])
    straps = {rail: [] for rail in RAILS}
    for statement in layout.statements("SPECIALNETS"):
        rail = statement.split()[1]
        if rail not in straps:
            continue
        body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\s", statement, maxsplit=1)
        if len(body) != 2:
            raise MapError(f"{path}: special net {rail} has no routed wiring")
        wiring = re.split(r"\+\s+USE\s", body[1])[0]
        for piece in re.split(r"\s+NEW\s+", wiring.strip()):
            if piece.split()[0] != "M9":
                continue
            match = WIRE.match(piece.strip())
            if match is None:
                if VIA.match(piece.strip()):
                    continue
                raise MapError(f"{path}: cannot read the M9 wiring '{piece.strip()[:80]}' of {rail}")
            width, x, y = int(match.group(2)), int(match.group(3)), int(match.group(4))
            if match.group(5) not in ("*", match.group(3)) or match.group(6) == "*":
                raise MapError(f"{path}: an M9 wire of {rail} is not vertical, which is not handled")
            end = int(match.group(6))
            straps[rail].append((x - width // 2, x + width - width // 2, x, min(y, end), max(y, end)))
    for rail, found in straps.items():
        if not found:
            raise MapError(f"{path} has no M9 strap of {rail}")
    return layout, straps


def write_bumps(arguments):
    layout, straps = m9_straps(arguments.floorplan_def)
    if layout.die is None or layout.die[:2] != [0, 0]:
        raise MapError(f"{arguments.floorplan_def} has no die from the origin")
    units = layout.units
    width, height = layout.die[2] / units, layout.die[3] / units
    bumps, missing = GRIDS[arguments.grid](width, height, arguments.pitch, arguments.pad)

    # Feed points every 4 um from y-8 to y+8 on each strap of the bump's net
    # that lies wholly inside its pad. Points beyond a strap's end are left
    # out, as the floorplan leaves them, since the southmost pads reach below
    # the VDD straps.
    feeds = {rail: [] for rail in RAILS}
    dropped = 0
    for x, y, net in bumps:
        if not (arguments.pad / 2 <= x <= width - arguments.pad / 2 and
                arguments.pad / 2 <= y <= height - arguments.pad / 2):
            raise MapError(f"the bump pad at {x:.2f} {y:.2f} um lies outside the outline")
        left, right = round((x - arguments.pad / 2) * units), round((x + arguments.pad / 2) * units)
        fed = False
        for strap_left, strap_right, centre, bottom, top in straps[net]:
            if strap_left < left or strap_right > right:
                continue
            for step in range(-8, 9, 4):
                if not bottom <= (y + step) * units <= top:
                    dropped += 1
                    continue
                feeds[net].append(("M9", float(f"{centre / units:.3f}"), float(f"{y + step:.3f}")))
                fed = True
        if not fed:
            raise MapError(f"no M9 strap of {net} lies under the bump at {x:.2f} {y:.2f} um")

    if arguments.same_as and feeds != read_bumps(arguments.same_as):
        raise MapError(f"the {arguments.grid} grid read from the straps differs from {arguments.same_as}")

    with open(arguments.out, "w") as stream:
        stream.write(f"# Written by scripts/own/floorplan_ir.py, the {arguments.grid} grid on the M9 straps "
                     f"of {arguments.floorplan_def}.\n[power]\n")
        for rail in RAILS:
            points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in feeds[rail]]
            stream.write(f"sources.{rail} = [\n  " + ",\n  ".join(points) + "\n]\n")
    with open(arguments.sites, "w") as stream:
        stream.write("x\ty\tnet\n")
        for x, y, net in bumps:
            stream.write(f"{x:.3f}\t{y:.3f}\t{net}\n")
        for x, y in missing:
            stream.write(f"{x:.3f}\t{y:.3f}\tmissing\n")
    with open(arguments.missing, "w") as stream:
        stream.write(" ".join(f"{x:.3f},{y:.3f}" for x, y in missing) + "\n")

    columns = sorted({x for x, _, _ in bumps})
    counts = ", ".join(f"{sum(1 for *_, net in bumps if net == rail)} {rail}" for rail in RAILS)
    kept = sum(len(points) for points in feeds.values())
    print(f"bumps {arguments.grid}: {counts} bumps, columns at {' '.join(f'{x:.2f}' for x in columns)} um, "
          f"missing at {' '.join(f'{x:.3f},{y:.3f}' for x, y in missing)}")
    print(f"bumps {arguments.grid}: {kept} feed points in {arguments.out}, {dropped} beyond the straps' ends left out"
          + (f", exactly those of {arguments.same_as}" if arguments.same_as else ""))


# TABLE

def read_sites(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["x", "y", "net"]:
            raise MapError(f"{path}: the first line is not the header x y net")
        sites = []
        for number, fields in enumerate(reader, 2):
            try:
                sites.append((float(fields[0]), float(fields[1]), fields[2]))
            except (IndexError, ValueError):
                raise MapError(f"{path}:{number}: cannot read {fields}")
    if not any(net in RAILS for _, _, net in sites):
        raise MapError(f"{path} lists no bump")
    return sites


def read_report(path, scale, supply):
    """Worst drop on each rail and at each rail's clock cells: {rail: {figure: (percent, where)}}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith(f"Static IR drop of the whole block at {scale:g} times") \
            or not lines[0].endswith(f"supply of {supply:g} V"):
        raise MapError(f"{path} is not a report at {scale:g} times the power and {supply:g} V")
    figures = {rail: {} for rail in RAILS}
    for line in lines[1:]:
        if line.startswith("figure ") or re.match(r"^(VDD|VSS) drop map\s", line):
            continue
        match = BLOCK.match(line.strip())
        where = WHERE.match(match.group(6).strip()) if match else None
        if where is None:
            raise MapError(f"{path}: cannot read the line '{line}'")
        figures[match.group(1)][match.group(2)] = (float(match.group(4)), where.groups())
    for rail in RAILS:
        for figure in ("every cell and memory", "clock cells of the top", "clock cells of the slice"):
            if figure not in figures[rail]:
                raise MapError(f"{path} gives no figure for {rail} {figure}")
    return figures


def die_width(path):
    try:
        left, _, right, _ = read_die(path)
    except BlockIrError as error:
        raise MapError(str(error))
    return right - left


def print_table(arguments):
    # The figures are estimates: the memories have typical views only, and
    # every cell draws release 1.5's virus power at its new position.
    rows, failed = [], []
    for item in arguments.grids:
        grid, _, folder = item.partition("=")
        try:
            figures = read_report(f"{folder}/report.txt", arguments.scale, arguments.supply)
            sites = read_sites(f"{folder}/sites.tsv")
            width = die_width(f"{folder}/flat.def")
        except MapError as error:
            failed.append(grid)
            print(f"floorplan IR: {grid}: no figures: {error}", file=sys.stderr)
            continue
        columns = sorted({x for x, _, net in sites if net in RAILS})
        for rail in RAILS:
            worst = figures[rail]["every cell and memory"][0]
            clock = max((figures[rail][name] for name in ("clock cells of the top", "clock cells of the slice")),
                        key=lambda figure: figure[0])
            clock_cell, kind, x, y = clock[1]
            bumps = sum(1 for *_, net in sites if net == rail)
            rows.append((grid, rail, worst, 10 * worst * arguments.supply, clock[0], 10 * clock[0] * arguments.supply,
                         f"{clock_cell} ({kind})", x, y, bumps, columns[0], width - columns[-1]))

    lines = [f"Floorplan IR estimate of DXB-C's top at {arguments.scale:g} times release 1.5's virus power, "
             f"TT, {arguments.supply:g} V supply",
             f"{'grid':<8} {'rail':<4} {'worst_pct':>9} {'worst_mV':>8} {'clock_pct':>9} {'clock_mV':>8}  "
             f"{'clock cell':<44} {'x_um':>6} {'y_um':>6} {'bumps':>5} {'west_um':>7} {'east_um':>7}"]
    for grid, rail, worst, worst_mv, clock, clock_mv, cell, x, y, bumps, west, east in rows:
        lines.append(f"{grid:<8} {rail:<4} {worst:>9.3f} {worst_mv:>8.2f} {clock:>9.3f} {clock_mv:>8.2f}  "
                     f"{cell:<44} {x:>6} {y:>6} {bumps:>5} {west:>7.2f} {east:>7.2f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.out, "w") as stream:
        stream.write(text)
    if failed:
        raise MapError(f"no figures for the {' and '.join(failed)} grid")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Whole-block IR estimate of a floorplan trial with release 1.5's powers.")
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power", help="map release 1.5's instance powers onto the flat trial layout")
    power.add_argument("--power", required=True, help="release 1.5's instance powers")
    power.add_argument("--power-log", required=True, help="the log of the run that wrote them")
    power.add_argument("--flat-def", required=True)
    power.add_argument("--lef", nargs="+", required=True)
    power.add_argument("--no-spread", default=r"^(DECAP|FILLER|TAPCELL)", help="masters that take no spread power")
    power.add_argument("--tolerance", type=float, default=0.01, help="percent")
    power.add_argument("--out", required=True)

    bumps = commands.add_parser("bumps", help="write a bump grid's feed points from the floorplan's M9 straps")
    bumps.add_argument("--grid", choices=sorted(GRIDS), required=True)
    bumps.add_argument("--floorplan-def", required=True)
    bumps.add_argument("--pitch", type=float, required=True)
    bumps.add_argument("--pad", type=float, required=True)
    bumps.add_argument("--same-as", help="a bump list whose points must be exactly those of the grid")
    bumps.add_argument("--out", required=True)
    bumps.add_argument("--sites", required=True, help="table of bump sites and the missing ones")
    bumps.add_argument("--missing", required=True, help="the missing sites as X,Y words")

    table = commands.add_parser("table", help="print each grid's figures")
    table.add_argument("--grids", nargs="+", required=True, metavar="GRID=FOLDER")
    table.add_argument("--scale", type=float, required=True)
    table.add_argument("--supply", type=float, required=True)
    table.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        {"power": map_power, "bumps": write_bumps, "table": print_table}[arguments.command](arguments)
    except (MapError, FlatError, LayoutError, OSError) as error:
        print(f"floorplan IR: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
