#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from rails import (SUPPLIES, RailError, Tech, feed_stacks, load_layout, macro_geometry, rail_pieces, solve_piece,
                   special_shapes, supply_rails, via_definitions)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))
from ir_clock_cells import IrError, clock_cells, read_voltage_file  # noqa: E402
from netlist import Design, NetlistError, read_lef_pins, read_verilog  # noqa: E402

COLUMNS = ["level", "net", "y_um", "x1_um", "x2_um", "length_um", "feeds", "feed_x_um", "free_west_um",
           "free_east_um", "cells", "current_ma", "drop_mv", "along_mv", "west_mv", "between_mv", "east_mv", "worst_cell",
           "clock_west", "clock_east", "selected", "reason"]
ESCAPES = re.compile(r"\\(.)")


def plain(name):
    return ESCAPES.sub(r"\1", name)


# SIGN-OFF'S IR INPUTS

def read_ir_script(path):
    """The power of each instance and the resistance of each layer that sign-off's IR analysis sets."""
    try:
        text = open(path).read()
    except OSError as error:
        raise RailError(f"cannot read {path}: {error.strerror}")
    settings = {}
    for key in ("watts", "ohms", "volts"):
        match = re.search(r"^set ::so::%s (.*)$" % key, text, re.M)
        if not match:
            raise RailError(f"{path} sets no {key}")
        settings[key] = match.group(1)
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', settings["watts"])
    if len(words) % 2 or not words:
        raise RailError(f"{path}: cannot read the instance powers")
    watts = {}
    for name, value in zip(words[::2], words[1::2]):
        try:
            watts[plain(name)] = float(value)
        except ValueError:
            raise RailError(f"{path}: cannot read the power '{value}' of {name}")
    words = re.findall(r'"([^"]*)"', settings["ohms"])
    try:
        ohms = {layer: float(value) for layer, value in zip(words[::2], words[1::2])}
        volts = float(settings["volts"].strip('"'))
    except ValueError:
        raise RailError(f"{path}: cannot read the layer resistances or the supply")
    return watts, ohms, volts


def read_power_table(path):
    """The power of each instance from a table of the layout's own power analysis."""
    try:
        stream = open(path)
    except OSError as error:
        raise RailError(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise RailError(f"{path}: the header must name the columns instance and total_w")
        name_column, watts_column = header.index("instance"), header.index("total_w")
        watts = {}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                value = float(fields[watts_column])
            except ValueError:
                raise RailError(f"{path}:{number}: cannot read '{line.strip()}'")
            if not math.isfinite(value) or value < 0:
                raise RailError(f"{path}:{number}: the power '{fields[watts_column]}' is not a power")
            watts[fields[name_column]] = value
    if not watts:
        raise RailError(f"{path} lists no instance")
    return watts


# SURVEY

def attach_cells(pieces, layout, macros, watts, scale, volts, complete=False):
    """Each standard cell's current on the rail piece under each of its supply pins. With complete, every
    placed standard cell must have a power of its own."""
    index = {}
    for piece in pieces:
        index.setdefault((piece.net, piece.y), []).append(piece)
    rails = {}
    missing = []
    unpowered = []
    for component in layout.components():
        macro = macros.get(component.master)
        if macro is None:
            missing.append(component.master)
            continue
        if macro["class"] != "CORE" or component.x is None:
            continue
        if component.master not in rails:
            rails[component.master] = supply_rails(macro, layout.units)
        width, height = macro["size"]
        name = plain(component.name)
        if complete and name not in watts:
            unpowered.append(name)
            continue
        amps = watts.get(name, 0.0) * scale / volts
        centre = component.x + width // 2
        for net, heights in rails[component.master].items():
            for own in heights:
                y = component.y + (own if component.orientation in ("N", "FN") else height - own)
                home = [piece for piece in index.get((net, y), []) if piece.x1 <= centre <= piece.x2]
                if not home:
                    raise RailError(f"{name} ({component.master}) has no {net} rail at y = {y / 1000:.3f} um")
                home[0].cells.append({"name": name, "x": centre, "amps": amps,
                                      "x1": component.x, "x2": component.x + width})
    if missing:
        raise RailError(f"{len(set(missing))} masters have no LEF, {sorted(set(missing))[:5]}")
    if unpowered:
        raise RailError(f"the power table misses {len(unpowered)} placed standard cells, such as "
                        f"{', '.join(unpowered[:5])}")


def survey(pieces, per_length, clocks, units):
    rows = []
    for piece in pieces:
        if not piece.feeds:
            raise RailError(f"the {piece.net} rail at y = {piece.y / units:.3f} um from x = {piece.x1 / units:.3f} "
                            f"to {piece.x2 / units:.3f} um has no feed")
        volts = solve_piece(piece, per_length)
        feed_xs = sorted(x for x, _ in piece.feeds)
        worst = max(piece.cells, key=lambda cell: volts[cell["x"]], default=None)
        drop = volts[worst["x"]] if worst else 0.0
        west = [cell["name"] for cell in piece.cells if cell["x2"] < feed_xs[0] and cell["name"] in clocks]
        east = [cell["name"] for cell in piece.cells if cell["x1"] > feed_xs[-1] and cell["name"] in clocks]
        row = {"piece": piece, "volts": volts, "feed_xs": feed_xs, "worst": worst, "drop": drop,
               "west": west, "east": east, "current": sum(cell["amps"] for cell in piece.cells)}
        row["stretches"] = stretch_drops(row)
        row["along"] = max(value for value, _ in row["stretches"].values())
        rows.append(row)
    return rows


def read_refused(path, units):
    """The free ends that the feed stage listed without a feed."""
    try:
        stream = open(path)
    except OSError as error:
        raise RailError(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        wanted = ["net", "y_um", "x1_um", "x2_um", "end", "drop_mv", "feed"]
        if header[:len(wanted)] != wanted:
            raise RailError(f"{path}: the header must begin with {' '.join(wanted)}")
        refused = set()
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                key = (fields[0], round(float(fields[1]) * units), round(float(fields[2]) * units),
                       round(float(fields[3]) * units), fields[4])
            except (IndexError, ValueError):
                raise RailError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[6] == "-":
                refused.add(key)
    return refused


def stretch_drops(row):
    """The drop along the rail beyond each outermost feed and between the feeds, each pin's drop less that
    at its nearest feed: {part: (volts, cells)}."""
    feed_xs, volts = row["feed_xs"], row["volts"]
    parts = {"west": [], "between": [], "east": []}
    for cell in row["piece"].cells:
        part = "west" if cell["x"] < feed_xs[0] else "east" if cell["x"] > feed_xs[-1] else "between"
        parts[part].append(cell)

    def along(cell):
        return volts[cell["x"]] - volts[min(feed_xs, key=lambda x: abs(x - cell["x"]))]
    return {part: (max((along(cell) for cell in cells), default=0.0), cells) for part, cells in parts.items()}


def select(rows, bar, near, scale, signoff_drops):
    """The free ends that take a second feed: a clock cell beyond the outermost feed, or a drop over the bar.
    A free end within the near margin under the bar is judged by sign-off's own pin voltages."""
    for row in rows:
        piece = row["piece"]
        reasons, ends = [], []
        for end in ("west", "east"):
            drop, cells = row["stretches"][end]
            clocks = row[end]
            why = []
            if clocks:
                why.append(f"{len(clocks)} clock cells" if len(clocks) > 1 else "a clock cell")
            if drop > bar:
                why.append(f"{drop * 1e3:.3f} mV")
            elif drop > bar - near:
                checked = signoff_stretch(row, end, cells, signoff_drops[piece.net], scale)
                row[f"signoff_{end}"] = checked
                if checked > bar:
                    why.append(f"{drop * 1e3:.3f} mV, sign-off's pins {checked * 1e3:.3f} mV")
                else:
                    reasons.append(f"{end} end {drop * 1e3:.3f} mV, sign-off's pins {checked * 1e3:.3f} mV: left")
            if why:
                ends.append(end)
                reasons.append(f"{end} end: " + ", ".join(why))
        between = row["stretches"]["between"][0]
        if between > bar:
            reasons.append(f"{between * 1e3:.3f} mV between feeds")
        row["ends"] = ends
        row["reason"] = "; ".join(reasons)


def signoff_stretch(row, end, cells, drops, scale):
    """Sign-off's drop along the rail beyond a feed: its pins' rise from the cell nearest the feed, scaled
    to the survey's power."""
    feed = row["feed_xs"][0] if end == "west" else row["feed_xs"][-1]
    known = [cell for cell in row["piece"].cells if cell["name"] in drops]
    if not known or not any(cell["name"] in drops for cell in cells):
        raise RailError(f"sign-off gives no pin voltage beyond the {end} feed of the {row['piece'].net} rail at "
                        f"y = {row['piece'].y / 1000:.3f} um")
    nearest = min(known, key=lambda cell: abs(cell["x"] - feed))
    rise = (max(max(point[2] for point in drops[cell["name"]]) for cell in cells if cell["name"] in drops)
            - max(point[2] for point in drops[nearest["name"]]))
    return max(rise, 0.0) * scale


def main():
    parser = argparse.ArgumentParser(description="Supply rail pieces, their feeds and the drop along them.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--design", help="the module that the level lays out, if its name is not the level's")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, and the slice's for the top")
    parser.add_argument("--roots", nargs="+", required=True, help="the level's clock ports")
    parser.add_argument("--ir", nargs=2, metavar="NET=SCRIPT", required=True,
                        help="sign-off's IR script of each net, for the instance powers and layer resistances")
    parser.add_argument("--power", help="the layout's own instance powers in place of sign-off's, a table with "
                        "the columns instance and total_w that must hold every placed standard cell")
    parser.add_argument("--voltages", nargs=2, metavar="NET=CSV", required=True,
                        help="sign-off's pin voltages of each net, for pieces near the bar")
    parser.add_argument("--scale", type=float, required=True, help="times the virus power")
    parser.add_argument("--bar-mv", type=float, required=True)
    parser.add_argument("--near-mv", type=float, required=True)
    parser.add_argument("--table", required=True, help="every piece, one line each")
    parser.add_argument("--report", required=True, help="the ranked summary")
    parser.add_argument("--selected", help="the pieces that take a second feed, with the end to feed")
    parser.add_argument("--selected-note", help="a comment line to head the selected ends")
    parser.add_argument("--refused", help="the feed stage's report: a selected end must be one that it could not feed")
    parser.add_argument("--trace", nargs=3, metavar=("NET", "Y_UM", "CELL"),
                        help="print the drop along one piece from its feed to a cell, at the power of sign-off")
    arguments = parser.parse_args()

    try:
        scripts = dict(item.split("=", 1) for item in arguments.ir)
        files = dict(item.split("=", 1) for item in arguments.voltages)
        if sorted(scripts) != sorted(SUPPLIES) or sorted(files) != sorted(SUPPLIES):
            raise RailError("--ir and --voltages take VDD= and VSS=")
        own_watts = read_power_table(arguments.power) if arguments.power else None
        powers = {net: read_ir_script(path) for net, path in scripts.items()}
        _, ohms, volts = powers["VDD"]
        per_length = 1.0 / sum(1.0 / (ohms[layer] / 0.018) for layer in ("M1", "M2"))

        layout = load_layout(arguments.def_file)
        tech = Tech(arguments.tech_lef, layout.units)
        vias = via_definitions(layout, tech)
        shapes = special_shapes(layout, vias)
        pieces = rail_pieces(shapes)
        for piece in pieces:
            if piece.width != tech.layers["M1"]["width"]:
                raise RailError(f"the {piece.net} rail at y = {piece.y / 1000:.3f} um is {piece.width} units wide")
        stacks = {net: feed_stacks(net_shapes, vias, tech, ohms) for net, net_shapes in shapes.items()}
        for piece in pieces:
            piece.feeds = [(x, resistance) for (x, y), resistance in stacks[piece.net].items()
                           if y == piece.y and piece.x1 <= x <= piece.x2]
        macros = macro_geometry([arguments.tech_lef] + arguments.lef, layout.units)
        watts = own_watts
        if watts is None:
            watts = {}
            for net in SUPPLIES:
                watts.update(powers[net][0])
        attach_cells(pieces, layout, macros, watts, arguments.scale, volts, complete=own_watts is not None)

        modules = {}
        for path in arguments.netlist:
            modules.update(read_verilog(path))
        top = arguments.design or arguments.level
        if top not in modules:
            raise RailError(f"no netlist holds {top}")
        design = Design(modules[top], modules, read_lef_pins(arguments.lef))
        clocks = {plain(name) for name in clock_cells(design, arguments.roots)}
        if not clocks:
            raise RailError("the level has no clock cell")

        rows = survey(pieces, per_length, clocks, layout.units)
        pins = {net: read_voltage_file(path, net, volts) for net, path in files.items()}
        select(rows, arguments.bar_mv / 1e3, arguments.near_mv / 1e3, arguments.scale, pins)
        refused = read_refused(arguments.refused, layout.units) if arguments.refused else None
    except (RailError, NetlistError, IrError, OSError) as error:
        print(f"rail survey: {error}", file=sys.stderr)
        return 1

    units = layout.units
    with open(arguments.table, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in sorted(rows, key=lambda row: (-row["drop"], row["piece"].net, row["piece"].y, row["piece"].x1)):
            piece = row["piece"]
            stream.write("\t".join([
                arguments.level, piece.net, f"{piece.y / units:.3f}", f"{piece.x1 / units:.3f}",
                f"{piece.x2 / units:.3f}", f"{(piece.x2 - piece.x1) / units:.3f}", str(len(piece.feeds)),
                " ".join(f"{x / units:.3f}" for x in row["feed_xs"]),
                f"{(row['feed_xs'][0] - piece.x1) / units:.3f}", f"{(piece.x2 - row['feed_xs'][-1]) / units:.3f}",
                str(len(piece.cells)), f"{row['current'] * 1e3:.4f}", f"{row['drop'] * 1e3:.3f}",
                f"{row['along'] * 1e3:.3f}",
                *(f"{row['stretches'][part][0] * 1e3:.3f}" for part in ("west", "between", "east")),
                row["worst"]["name"] if row["worst"] else "-",
                " ".join(row["west"]) or "-", " ".join(row["east"]) or "-",
                " ".join(row["ends"]) or "-", row["reason"] or "-"]) + "\n")

    if arguments.selected:
        with open(arguments.selected, "w") as stream:
            if arguments.selected_note:
                stream.write(f"# {arguments.selected_note}\n")
            stream.write("net\ty_um\tx1_um\tx2_um\tend\tdrop_mv\treason\n")
            for row in sorted(rows, key=lambda row: (row["piece"].net, row["piece"].y, row["piece"].x1)):
                piece = row["piece"]
                for end in row["ends"]:
                    stream.write(f"{piece.net}\t{piece.y / units:.3f}\t{piece.x1 / units:.3f}\t{piece.x2 / units:.3f}"
                                 f"\t{end}\t{row['stretches'][end][0] * 1e3:.3f}\t{row['reason']}\n")

    with open(arguments.report, "w") as stream:
        def say(text):
            stream.write(text + "\n")
            print(text)
        selected = [row for row in rows if row["ends"]]
        bar, near = arguments.bar_mv / 1e3, arguments.near_mv / 1e3
        say(f"rail survey {arguments.level}: {len(rows)} pieces, {sum(len(row['piece'].feeds) for row in rows)} "
            f"feeds, at {arguments.scale:g} times the virus power, {per_length:.2f} ohm/um")
        for net in SUPPLIES:
            net_rows = [row for row in rows if row["piece"].net == net]
            ends = [(row, end) for row in net_rows for end in ("west", "east")]
            worst = max(net_rows, key=lambda row: row["drop"])
            say(f"rail survey {arguments.level} {net}: {len(net_rows)} pieces, worst pin {worst['drop'] * 1e3:.3f} mV "
                f"from the strap at {worst['worst']['name'] if worst['worst'] else '-'}; along the rail, free ends over "
                f"{arguments.bar_mv:g} mV "
                f"{sum(1 for row, end in ends if row['stretches'][end][0] > bar)}, within {arguments.near_mv:g} mV "
                f"under it {sum(1 for row, end in ends if bar >= row['stretches'][end][0] > bar - near)}, "
                f"with a clock cell {sum(1 for row, end in ends if row[end])}; between feeds over "
                f"{arguments.bar_mv:g} mV {sum(1 for row in net_rows if row['stretches']['between'][0] > bar)}")
        say(f"rail survey {arguments.level}: {len(selected)} pieces take a second feed "
            f"({sum(len(row['ends']) for row in selected)} ends)")
        for row in sorted(selected, key=lambda row: -max(row["stretches"][end][0] for end in row["ends"])):
            piece = row["piece"]
            say(f"  {piece.net} y {piece.y / units:8.3f} x {piece.x1 / units:8.3f}-{piece.x2 / units:8.3f} "
                f"feeds {len(piece.feeds):2d} free {(row['feed_xs'][0] - piece.x1) / units:5.3f}/"
                f"{(piece.x2 - row['feed_xs'][-1]) / units:5.3f} um {row['reason']}")

    if refused is not None:
        left = [(row, end) for row in rows for end in row["ends"]
                if (row["piece"].net, row["piece"].y, row["piece"].x1, row["piece"].x2, end) not in refused]
        for row, end in left:
            piece = row["piece"]
            print(f"rail survey: the {piece.net} rail at y = {piece.y / units:.3f} um from x = {piece.x1 / units:.3f} to "
                  f"{piece.x2 / units:.3f} um still takes a feed at its {end} end ({row['reason']})", file=sys.stderr)
        if left:
            return 1
        print(f"rail survey {arguments.level}: every free end that takes a feed is one that the feed stage could not "
              f"feed ({sum(len(row['ends']) for row in rows)} ends)")

    if arguments.trace:
        net, y_um, name = arguments.trace
        y = round(float(y_um) * units)
        for row in rows:
            piece = row["piece"]
            cell = next((cell for cell in piece.cells if cell["name"] == name), None)
            if piece.net == net and piece.y == y and cell:
                scale = 1.0 / arguments.scale
                feed = min(row["feed_xs"], key=lambda x: abs(x - cell["x"]))
                print(f"trace: {net} rail at y = {y_um} um, {name} at x = {cell['x'] / units:.3f} um: "
                      f"{row['volts'][cell['x']] * scale * 1e3:.3f} mV from the strap, "
                      f"{(row['volts'][cell['x']] - row['volts'][feed]) * scale * 1e3:.3f} mV from the feed at "
                      f"x = {feed / units:.3f} um, at the power of sign-off")
                break
        else:
            print(f"rail survey: {name} is on no {net} rail at y = {y_um} um", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
