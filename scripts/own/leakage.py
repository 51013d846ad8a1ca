#!/usr/bin/env python3
import argparse
import gzip
import multiprocessing
import os
import re
import sys
import textwrap
import zlib
from collections import Counter

from netlist import NetlistError, read_verilog

GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
THRESHOLDS = ("RVT", "LVT", "SLVT")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, filler and decap have no logic function, so the kit gives them a LEF
# view and no Liberty view. They are counted and add no leakage.
PHYSICAL = {"tap": re.compile(r"^TAPCELL_ASAP7_75t_"), "fill": re.compile(r"^FILLER(xp5)?_ASAP7_75t_"),
            "decap": re.compile(r"^DECAPx\d+_ASAP7_75t_")}

# The kit's memory views are single-corner placeholders, so their leakage is
# listed apart and never added: fakeram_*, fakeregfile_* and fakeram7_*.
MEMORY = re.compile(r"^(fakeram|fakeregfile)7?_\d+x\d+$")

LANE = re.compile(r"^g_lane\[\d+\]$")
LANE_UNITS = ("u_mixer", "u_gain", "u_nco")
CLOCK_MUX = "u_clock_mux"
FIXED_ROWS = ("own", "clock", "spare", "tie", "other")
LABELS = {"own": "own level", "clock": "clock network", "spare": "spare cells", "tie": "tie cells",
          "other": "other", "total": "total"}
HEADER = ["corner", "level", "row", "threshold", "cells", "leakage_nw"]
POWER_UNITS = {"": 1e9, "m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3, "f": 1e-6}

STATEMENT = re.compile(r"""\s*(?:
    (?P<group>[A-Za-z_][\w.]*)\s*\((?P<argument>[^(){};]*)\)\s*\{
  | (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;"{}\s]+)\s*(?:;|$)
  | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<items>(?:"[^"]*"|[^()"{};])*)\)\s*;
)""", re.VERBOSE)


class LeakageError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.own = None        # cell_leakage_power
        self.groups = []       # (when or None, value) of each leakage_power group
        self.directions = {}
        self.delays = []       # middle value of each cell_rise and cell_fall table
        self.limits = []       # max_transition of each pin that states one
        self.default_limit = None

    def leakage(self):
        """Leakage in library units and how it was found."""
        if self.own is not None:
            return self.own, "cell_leakage_power"
        states = {}
        for when, value in self.groups:
            if when is not None:
                states[when] = states.get(when, 0.0) + value
        if not states:
            raise LeakageError(f"{self.path}: cell {self.name} gives neither cell_leakage_power nor state leakage")
        return sum(states.values()) / len(states), "mean of states"

    def unconditioned(self):
        values = [value for when, value in self.groups if when is None]
        return sum(values) if values else None


def logical_lines(stream, path):
    """Lines with comments removed and backslash continuations joined."""
    pending, start, comment = "", 0, False
    for number, line in enumerate(stream, 1):
        if comment:
            end = line.find("*/")
            if end < 0:
                continue
            line, comment = line[end + 2:], False
        while "/*" in line:
            begin = line.find("/*")
            end = line.find("*/", begin + 2)
            if end < 0:
                line, comment = line[:begin], True
                break
            line = line[:begin] + " " + line[end + 2:]
        line = line.rstrip()
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if comment or pending.strip():
        raise LeakageError(f"{path}: ends inside a comment or a continued line")


def power_factor(text, path):
    match = re.match(r'^"?\s*(\d+(?:\.\d*)?)\s*([munpf]?)W\s*"?$', text)
    if not match:
        raise LeakageError(f"{path}: cannot read leakage_power_unit {text}")
    return float(match.group(1)) * POWER_UNITS[match.group(2)]


def number(text, path, line):
    try:
        return float(text.strip('"'))
    except ValueError:
        raise LeakageError(f"{path}:{line}: '{text}' is not a number")


def middle_value(items, path, line):
    """The value in the middle of a delay table's rows."""
    try:
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', items)]
    except ValueError:
        raise LeakageError(f"{path}:{line}: unreadable delay table")
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise LeakageError(f"{path}:{line}: the delay table is not rectangular")
    return rows[len(rows) // 2][len(rows[0]) // 2]


def read_liberty(path):
    """Every cell of one Liberty file, with the file's unit and conditions."""
    opener = gzip.open if path.endswith(".gz") else open
    cells, library = {}, {}
    stack, cell, leakage, pin = [], None, None, None
    try:
        with opener(path, "rt", encoding="latin-1") as stream:
            for line, text in logical_lines(stream, path):
                position = 0
                while position < len(text):
                    match = STATEMENT.match(text, position)
                    if not match:
                        if text[position:].strip():
                            raise LeakageError(f"{path}:{line}: cannot read '{text[position:].strip()[:60]}'")
                        break
                    position = match.end()
                    if match.group("group"):
                        group, argument = match.group("group"), match.group("argument").strip().strip('"')
                        parent = stack[-1] if stack else None
                        if parent is None and group != "library":
                            raise LeakageError(f"{path}:{line}: {group} outside the library group")
                        if parent == "library" and group == "cell":
                            if argument in cells:
                                raise LeakageError(f"{path}:{line}: cell {argument} is defined twice")
                            cell = cells[argument] = Cell(argument, path)
                        elif parent == "cell" and group == "leakage_power":
                            leakage = {"line": line}
                        elif parent == "cell" and group == "pin":
                            pin = argument
                        stack.append(group)
                    elif match.group("close"):
                        if not stack:
                            raise LeakageError(f"{path}:{line}: '}}' closes no group")
                        group = stack.pop()
                        if group == "leakage_power" and stack[-1] == "cell":
                            if "value" not in leakage:
                                raise LeakageError(f"{path}:{leakage['line']}: leakage_power group without a value")
                            cell.groups.append((leakage.get("when"), leakage["value"]))
                        elif group == "cell":
                            cell = None
                        elif group == "pin" and stack[-1] == "cell":
                            pin = None
                    elif match.group("name"):
                        name, value, where = match.group("name"), match.group("value"), stack[-1] if stack else None
                        if where == "library" and name in ("leakage_power_unit", "nom_voltage", "nom_temperature"):
                            library[name] = value
                        elif where == "cell" and name == "cell_leakage_power":
                            cell.own = number(value, path, line)
                        elif where == "leakage_power" and stack[-2] == "cell" and name in ("value", "when"):
                            leakage[name] = number(value, path, line) if name == "value" else value
                        elif where == "pin" and stack[-2] == "cell" and name == "direction":
                            cell.directions[pin] = value
                        elif where == "pin" and stack[-2] == "cell" and name == "max_transition":
                            cell.limits.append(number(value, path, line))
                        elif where == "library" and name == "default_max_transition":
                            library[name] = value
                    elif match.group("complex") == "values" and stack and stack[-1] in ("cell_rise", "cell_fall"):
                        cell.delays.append(middle_value(match.group("items"), path, line))
    except FileNotFoundError:
        raise LeakageError(f"Liberty file {path} does not exist")
    except (OSError, EOFError, zlib.error) as error:
        raise LeakageError(f"cannot read {path}: {error}")
    if stack:
        raise LeakageError(f"{path}: ends inside the group {stack[-1]}, so the file is cut short")
    if not cells:
        raise LeakageError(f"{path} holds no cell")
    for name in ("leakage_power_unit", "nom_voltage", "nom_temperature"):
        if name not in library:
            raise LeakageError(f"{path} states no {name}")
    factor = power_factor(library["leakage_power_unit"], path)
    if "default_max_transition" in library:
        default_limit = number(library["default_max_transition"], path, 0)
        for cell in cells.values():
            cell.default_limit = default_limit
    conditions = (number(library["nom_voltage"], path, 0), number(library["nom_temperature"], path, 0))
    return cells, factor, conditions


def kit_libraries(folder, corner):
    files = []
    for threshold in THRESHOLDS:
        for group, date in GROUPS:
            name = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{date}.lib"
            files.append(os.path.join(folder, name if group == "SEQ" else name + ".gz"))
    return files


class Corner:
    """Leakage in nW and pin directions of every cell that a corner's files hold."""

    def __init__(self, name, paths, libraries):
        self.name = name
        self.paths = paths
        self.cells = {}
        self.factors = {}
        self.conditions = None
        for path in paths:
            cells, factor, conditions = libraries[path]
            if self.conditions is None:
                self.conditions = conditions
            elif conditions != self.conditions:
                raise LeakageError(f"{path} is at {conditions[0]:g} V, {conditions[1]:g} C, where {paths[0]} is at "
                                   f"{self.conditions[0]:g} V, {self.conditions[1]:g} C")
            for cell_name, cell in cells.items():
                if cell_name in self.cells:
                    raise LeakageError(f"cell {cell_name} is in both {self.cells[cell_name].path} and {path}")
                self.cells[cell_name] = cell
                self.factors[cell_name] = factor
        self.leakage = {}
        self.methods = Counter()
        self.largest_gap = 0.0

    def leakage_nw(self, master):
        if master not in self.leakage:
            cell = self.cells[master]
            value, method = cell.leakage()
            self.leakage[master] = value * self.factors[master]
            self.methods[method] += 1
            plain = cell.unconditioned()
            if plain is not None and value > 0:
                self.largest_gap = max(self.largest_gap, abs(plain - value) / value)
        return self.leakage[master]


# NETLISTS

def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    """Unit of a hierarchical instance or net name, or None."""
    parts = plain(name).split(".")
    if len(parts) < 2:
        return None
    if LANE.match(parts[0]) and parts[1] == "u_lane":
        inner = parts[2] if len(parts) > 3 else None
        return f"lanes.{inner}" if inner in LANE_UNITS else "lanes.rest"
    return re.sub(r"\[\d+\]$", "", parts[0])


def read_module(path, name):
    try:
        modules = read_verilog(path)
    except NetlistError as error:
        raise LeakageError(str(error))
    if name not in modules:
        raise LeakageError(f"{path} holds no module {name} (it holds {', '.join(sorted(modules)) or 'none'})")
    return modules[name]


class Level:
    """The cells of one netlist module, each given a row and a threshold."""

    def __init__(self, module, corners, block):
        self.name = module.name
        self.path = module.path
        self.physical = Counter()
        self.memories = Counter()
        self.blocks = []
        self.cells = []      # (instance, master, threshold)
        self.rows = {}       # instance name: row
        self.rules = Counter()
        directions = corners[0].cells
        missing = {}
        for instance in module.instances:
            master = instance.master
            kind = next((kind for kind, pattern in PHYSICAL.items() if pattern.match(master)), None)
            if kind:
                self.physical[kind] += 1
            elif MEMORY.match(master):
                self.memories[master] += 1
            elif master == block:
                # counted from the slice's own netlist
                self.blocks.append(plain(instance.name))
            elif any(master not in corner.cells for corner in corners):
                missing.setdefault(master, plain(instance.name))
            elif not STANDARD.search(master):
                raise LeakageError(f"{self.path}: {master} ({plain(instance.name)}) has no threshold suffix")
            else:
                self.cells.append((instance, master, SUFFIXES[STANDARD.search(master).group(1)]))
        if missing:
            listed = ", ".join(f"{master} ({name})" for master, name in sorted(missing.items()))
            raise LeakageError(f"{self.path}: no Liberty view among the files read for {listed}")
        self.connect(module, directions)
        self.assign()

    def connect(self, module, directions):
        self.driver, self.loads = {}, {}
        self.outputs, self.inputs = {}, {}
        for instance in module.instances:
            name = instance.name
            master = instance.master
            if master in directions:
                pins = directions[master].directions
            elif MEMORY.match(master):
                pins = {}
            else:
                continue
            self.outputs[name], self.inputs[name] = [], []
            for pin, bits in instance.pins.items():
                nets = [net for kind, net in bits if kind == "net"]
                if master in directions and pin not in pins:
                    raise LeakageError(f"{self.path}:{instance.line}: {master} has no pin {pin} in Liberty")
                for net in nets:
                    if pins.get(pin) == "output":
                        self.driver[net] = name
                        self.outputs[name].append(net)
                    else:
                        self.loads.setdefault(net, []).append(name)
                        self.inputs[name].append(net)

    def assign(self):
        units = {}
        for instance, master, _ in self.cells:
            units[instance.name] = unit_of(instance.name)
        for name in self.outputs:
            if name not in units:
                units[name] = unit_of(name)

        # Clock cells by name and master, then every buffer or inverter fed
        # by one of them, which takes in the memories' clock buffers.
        clock = set()
        masters = {instance.name: master for instance, master, _ in self.cells}
        for name, master in masters.items():
            text = plain(name)
            if (re.search(r"(^|_)clkbuf_", text) or master.startswith("ICG") or text.startswith(CLOCK_MUX + ".")) \
                    and not text.startswith("spare_"):
                clock.add(name)
        grown = True
        while grown:
            grown = False
            for name, master in masters.items():
                if name in clock or plain(name).startswith("spare_") or not re.match(r"(BUF|INV)", master):
                    continue
                if any(self.driver.get(net) in clock for net in self.inputs[name]):
                    clock.add(name)
                    grown = True

        pending = set()
        for name, master in masters.items():
            text = plain(name)
            if text.startswith("spare_"):
                self.rows[name] = "spare"
            elif master.startswith(("TIEHI", "TIELO")):
                self.rows[name] = "tie"
            elif name in clock:
                self.rows[name] = "clock"
            elif units[name]:
                self.rows[name] = units[name]
            elif "$_" in text:
                self.rows[name] = "own"
                units[name] = "own"
            else:
                pending.add(name)

        # A cell without a hierarchical name takes the unit of the named nets it drives, else reads, else the
        # commonest unit of the nearest named cells that it feeds, else of those that drive it; the rest is other.
        for direction in ("outputs", "inputs"):
            for name in sorted(pending):
                votes = Counter(unit_of(net) for net in getattr(self, direction)[name] if unit_of(net))
                if votes:
                    self.settle(name, votes, units, pending, "net names")
        self.spread(units, pending, forward=False)
        self.spread(units, pending, forward=True)
        for name in pending:
            self.rows[name] = "other"
        self.rules["other"] += len(pending)

    def settle(self, name, votes, units, pending, rule):
        unit = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
        units[name] = unit
        self.rows[name] = unit
        pending.discard(name)
        self.rules[rule] += 1

    def spread(self, units, pending, forward):
        frontier = [name for name, unit in units.items() if unit]
        while frontier:
            candidates = set()
            for name in frontier:
                if forward:
                    candidates.update(load for net in self.outputs[name] for load in self.loads.get(net, []))
                else:
                    candidates.update(self.driver[net] for net in self.inputs[name] if net in self.driver)
            choices = {}
            for name in candidates & pending:
                if forward:
                    neighbours = {self.driver[net] for net in self.inputs[name] if net in self.driver}
                else:
                    neighbours = {load for net in self.outputs[name] for load in self.loads.get(net, [])}
                votes = Counter(units[other] for other in neighbours if units.get(other))
                if votes:
                    choices[name] = votes
            for name, votes in choices.items():
                self.settle(name, votes, units, pending, "cells driving them" if forward else "cells they feed")
            frontier = list(choices)

    def figures(self, corner):
        """{row: {threshold: [cells, nW]}} at one corner."""
        table = {}
        for instance, master, threshold in self.cells:
            entry = table.setdefault(self.rows[instance.name], {}).setdefault(threshold, [0, 0.0])
            entry[0] += 1
            entry[1] += corner.leakage_nw(master)
        return table


# FIGURES

def totals(table):
    result = {threshold: [0, 0.0] for threshold in THRESHOLDS}
    for row in table.values():
        for threshold, (cells, value) in row.items():
            result[threshold][0] += cells
            result[threshold][1] += value
    return result


def summed(entries):
    return [sum(entry[0] for entry in entries), sum(entry[1] for entry in entries)]


def row_order(table, units_first=()):
    units = [row for row in table if row not in FIXED_ROWS and row not in units_first]
    units.sort(key=lambda row: -sum(value for _, value in table[row].values()))
    return [row for row in units_first if row in table] + units + [row for row in FIXED_ROWS if row in table]


def label(row):
    if row.startswith("lanes."):
        return "lanes " + row.split(".", 1)[1]
    return LABELS.get(row, row)


def format_table(title, table, order, names):
    lines = [title, f"{'':<22}" + "".join(f"{threshold + ' cells':>12}{'uW':>10}" for threshold in THRESHOLDS)
             + f"{'cells':>9}{'uW':>11}{'share':>8}"]
    grand = summed(totals(table).values())
    for row in order + ["total"]:
        entries = totals(table) if row == "total" else table[row]
        text = f"{names.get(row) or label(row):<22}"
        for threshold in THRESHOLDS:
            cells, value = entries.get(threshold, [0, 0.0])
            text += f"{cells:>12}{value / 1000:>10.3f}"
        cells, value = summed(entries.values())
        share = 100.0 * value / grand[1] if grand[1] else 0.0
        lines.append(text + f"{cells:>9}{value / 1000:>11.3f}{share:>7.1f}%")
    return lines


def tsv_rows(corner, level, table, order, physical, memories):
    rows = []
    for row in order + ["total"]:
        entries = totals(table) if row == "total" else table[row]
        for threshold in THRESHOLDS + ("all",):
            cells, value = summed(entries.values()) if threshold == "all" else entries.get(threshold, [0, 0.0])
            rows.append([corner, level, row, threshold, str(cells), f"{value:.3f}"])
    rows += [[corner, level, kind, "-", str(physical[kind]), "0.000"] for kind in PHYSICAL]
    rows += [[corner, level, f"memory.{master}", "-", str(count), "-"] for master, count in sorted(memories.items())]
    return rows


def outside(name, physical, memories):
    counts = ", ".join(f"{kind} {physical[kind]}" for kind in PHYSICAL)
    listed = ", ".join(f"{master} {count}" for master, count in sorted(memories.items())) or "none"
    return [f"  {name}: no leakage in Liberty, counted and adding nothing: {counts}",
            f"  {name}: memories, not counted since the kit's views give only a placeholder leakage: {listed}"]


def read_before(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise LeakageError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise LeakageError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    figures = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise LeakageError(f"{path}:{line_number}: cannot read '{line}'")
        if fields[2] == "total":
            try:
                figures[(fields[0], fields[1], fields[3])] = (int(fields[4]), float(fields[5]))
            except ValueError:
                raise LeakageError(f"{path}:{line_number}: cells or leakage is not a number in '{line}'")
    return figures


def saved(before, after):
    return 100.0 * (before - after) / before if before else 0.0


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Leakage of the standard cells of the final netlists.")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-module", default="dxb_slice")
    parser.add_argument("--top-module", default="dxb")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"])
    parser.add_argument("--liberty-folder", help="the kit's NLDM folder, from FLOW_HOME when not given")
    parser.add_argument("--library", action="append", default=[], metavar="CORNER=FILE",
                        help="a Liberty file to read in place of the kit's list for that corner")
    parser.add_argument("--before", help="the TSV of an earlier run, to compare against at SS")
    parser.add_argument("--min-saving", type=float, metavar="PCT",
                        help="fail unless the standard cells of --saving-of leak at least this much less at SS "
                             "than in --before")
    parser.add_argument("--saving-of", choices=("block", "top"), default="block",
                        help="what --min-saving holds: the whole block (the default) or the top's own cells")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()
    slice_name, top_name = arguments.slice_module, arguments.top_module

    try:
        given = {}
        for entry in arguments.library:
            corner, _, path = entry.partition("=")
            if not path:
                raise LeakageError(f"'{entry}' is not CORNER=FILE")
            given.setdefault(corner, []).append(path)
        folder = arguments.liberty_folder
        if folder is None and any(corner not in given for corner in arguments.corners):
            if "FLOW_HOME" not in os.environ:
                raise LeakageError("FLOW_HOME is not set and no --liberty-folder is given")
            folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        paths = {corner: given.get(corner) or kit_libraries(folder, corner) for corner in arguments.corners}
        files = sorted({path for corner_paths in paths.values() for path in corner_paths})
        with multiprocessing.Pool(min(4, len(files))) as pool:
            libraries = dict(zip(files, pool.map(read_liberty, files)))
        corners = [Corner(corner, paths[corner], libraries) for corner in arguments.corners]
        before = read_before(arguments.before) if arguments.before else None
        if arguments.min_saving is not None and before is None:
            raise LeakageError("--min-saving needs --before")
        block_saving = None
        if before is not None and "SS" not in arguments.corners:
            raise LeakageError("the comparison with --before is at SS, which this run leaves out")

        slice_level = Level(read_module(arguments.slice_netlist, slice_name), corners, None)
        top_level = Level(read_module(arguments.top_netlist, top_name), corners, slice_name)
        if not top_level.blocks:
            raise LeakageError(f"{arguments.top_netlist}: {top_name} holds no instance of {slice_name}")
        copies = len(top_level.blocks)
        physical = {slice_name: slice_level.physical, top_name: top_level.physical,
                    "block": Counter({kind: copies * slice_level.physical[kind] + top_level.physical[kind]
                                      for kind in PHYSICAL})}
        memories = {slice_name: slice_level.memories, top_name: top_level.memories,
                    "block": Counter({master: copies * count for master, count in slice_level.memories.items()})
                    + top_level.memories}

        # figures per corner
        tables = {}
        for corner in corners:
            slice_table, top_table = slice_level.figures(corner), top_level.figures(corner)
            block_table = {slice_name: {threshold: [copies * cells, copies * value]
                                        for threshold, (cells, value) in totals(slice_table).items()},
                           top_name: totals(top_table)}
            tables[corner.name] = {slice_name: slice_table, top_name: top_table, "block": block_table}
        first = tables[corners[0].name]
        orders = {slice_name: row_order(first[slice_name], [f"lanes.{unit}" for unit in LANE_UNITS + ("rest",)]),
                  top_name: row_order(first[top_name]), "block": [slice_name, top_name]}
        titles = {slice_name: f"{slice_name}, one copy", top_name: f"{top_name}, its own cells without the slices",
                  "block": f"whole block, {top_name} with {copies} copies of {slice_name}"}
        names = {slice_name: f"{slice_name} x{copies}", top_name: top_name}
        rows, summaries = [], []
        for corner in corners:
            for level in (slice_name, top_name, "block"):
                table = tables[corner.name][level]
                rows += tsv_rows(corner.name, level, table, orders[level], physical[level], memories[level])
                entries = totals(table)
                summaries.append(f"leakage {level} {corner.name}: {summed(entries.values())[1] / 1000:.2f} uW ("
                                 + ", ".join(f"{threshold} {entries[threshold][1] / 1000:.2f}"
                                             for threshold in THRESHOLDS) + ")")

        # report
        methods = "; ".join(f"{corner.name} " + ", ".join(f"{method} {count}" for method, count in
                                                          sorted(corner.methods.items())) for corner in corners)
        gap = max(corner.largest_gap for corner in corners)
        method = (f"Each cell's leakage is its cell_leakage_power where the Liberty file gives one, and otherwise the "
                  f"mean over its states of the state-dependent leakage_power values, with the VDD and VSS groups of a "
                  f"state added. Masters by source: {methods}. The kit's unconditioned leakage_power differs from "
                  f"that mean by at most {100 * gap:.3f}%. The row own level holds the registers named at the level "
                  f"itself, outside every unit, and the cells given to them.")
        report = ["Leakage of the standard cells of the final netlists", ""] + textwrap.wrap(method, 100) + ["",
                  f"{slice_name}: {arguments.slice_netlist}",
                  f"{top_name}: {arguments.top_netlist}, with {', '.join(top_level.blocks)}"]
        for corner in corners:
            voltage, temperature = corner.conditions
            report += ["", f"{corner.name} ({voltage:g} V, {temperature:g} C, {len(corner.paths)} Liberty files)"]
            for level in (slice_name, top_name, "block"):
                report.append("")
                report += format_table(titles[level], tables[corner.name][level], orders[level],
                                       names if level == "block" else {})

        report += ["", "Cells outside the figures"]
        for level in (slice_name, top_name, "block"):
            report += outside(level, physical[level], memories[level])
        corner = corners[0]
        ties = [(level, tables[corner.name][level]["tie"]) for level in (slice_name, top_name)
                if "tie" in tables[corner.name][level]]
        if ties:
            report.append("  tie cells, which the tables round to 0.000 uW: " + ", ".join(
                f"{summed(entries.values())[0]} in {level} leaking {summed(entries.values())[1]:.3f} nW at {corner.name}"
                for level, entries in ties))
        report += ["", "Rows of the cells without a hierarchical name"]
        for level in (slice_level, top_level):
            rules = ", ".join(f"by {rule} {level.rules[rule]}"
                              for rule in ("net names", "cells they feed", "cells driving them"))
            report.append(f"  {level.name}: {sum(level.rules.values())} cells, {rules}, "
                          f"left as other {level.rules['other']}")

        if before is not None:
            report += ["", f"Before ({arguments.before}) and after at SS",
                       f"{'':<12}{'threshold':>10}{'before uW':>12}{'after uW':>12}{'saved':>9}"
                       f"{'cells before':>14}{'cells after':>13}"]
            after = {(row[0], row[1], row[3]): (int(row[4]), float(row[5])) for row in rows if row[2] == "total"}
            for level in (slice_name, top_name, "block"):
                for threshold in THRESHOLDS + ("all",):
                    key = ("SS", level, threshold)
                    if key not in before:
                        raise LeakageError(f"{arguments.before} has no total of {level} {threshold} at SS")
                    (cells_before, old), (cells_after, new) = before[key], after[key]
                    report.append(f"{level:<12}{threshold:>10}{old / 1000:>12.3f}{new / 1000:>12.3f}"
                                  f"{saved(old, new):>8.1f}%{cells_before:>14}{cells_after:>13}")
            held = "block" if arguments.saving_of == "block" else top_name
            block_saving = saved(before[("SS", held, "all")][1], after[("SS", held, "all")][1])
            summaries.insert(0, "saved at SS: " + ", ".join(
                f"{level} {saved(before[('SS', level, 'all')][1], after[('SS', level, 'all')][1]):.1f}%"
                for level in (slice_name, top_name, "block")))
    except LeakageError as error:
        print(f"leakage: FAIL: {error}", file=sys.stderr)
        return 1

    for path in (arguments.report, arguments.tsv):
        if os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report + [""] + summaries) + "\n")
    with open(arguments.tsv, "w") as stream:
        stream.write("\n".join("\t".join(row) for row in [HEADER] + rows) + "\n")
    print(f"leakage: report in {arguments.report}, figures in {arguments.tsv}")
    print("\n".join(summaries))
    if arguments.min_saving is not None and block_saving < arguments.min_saving:
        whose = "the block's" if arguments.saving_of == "block" else f"{top_name}'s own"
        print(f"leakage: FAIL: {whose} standard cells leak {block_saving:.1f}% less at SS, "
              f"short of {arguments.min_saving:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
