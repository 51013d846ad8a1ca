#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

from layout import LayoutError, read_def
from netlist import Design, NetlistError, kit_lefs, read_lef_pins, read_verilog, slice_index

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
KINDS = [(re.compile(r"ICG"), "gate"), (re.compile(r"(BUFx|HB\dx)"), "buffer"), (re.compile(r"(INVx|CKINVDCx)"), "inverter")]
RAILS = ("VDD", "VSS")


class IrError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# CLOCK CELLS

def clock_cells(design, roots):
    """Every cell that carries a clock from the roots to the registers: {name: kind}."""
    found = {}
    queue = list(roots)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads.get(net, []):
            if load[0] == "assign":
                queue.append(load[1])
                continue
            if load[0] != "pin":
                continue
            _, instance, _ = load
            master = instance.master
            if master in design.modules or master.startswith("fake") or SEQUENTIAL.match(master):
                continue
            found[plain(instance.name)] = next((kind for pattern, kind in KINDS if pattern.match(master)), "other")
            for pin, bits in instance.pins.items():
                for pin_bit, (kind, value) in zip(design.pin_bits(instance, pin, len(bits)), bits):
                    if kind == "net" and design.direction(master, pin_bit) == "output":
                        queue.append(value)
    return found


# SIGN-OFF OUTPUTS

def virus_corner(folder):
    """The corner of sign-off's power run, after checking that the run was the virus."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise IrError(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total = next((item for item in items if item.get("name") == "total"), None)
    if total is None or total.get("status") != "pass":
        raise IrError(f"{path} has no passing power total, so the power behind the drop is unknown")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total.get("text", ""))
    if not match:
        raise IrError(f"{path}: cannot read the power run from '{total.get('text')}'")
    run, mode, corner = match.groups()
    if "test=virus" not in run.split(","):
        raise IrError(f"{path}: the power comes from the run {run}, not from the virus")
    return run, corner


def supply_volts(flow_home, corner):
    path = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib")
    try:
        with open(path) as stream:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", stream.read())
    except OSError:
        raise IrError(f"no Liberty file {path} for the power corner {corner}")
    if not match:
        raise IrError(f"{path} states no nom_voltage")
    return float(match.group(1))


def read_voltages(folder, rail, supply):
    """Rows of one rail's voltage file in a sign-off folder."""
    return read_voltage_file(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail, supply)


def read_voltage_file(path, rail, supply):
    """Rows of one rail's voltage file: {instance: [(x, y, drop in volts)]}."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise IrError(f"cannot read {path}: {error.strerror}")
    rows = {}
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise IrError(f"{path}: the first line is not the header {','.join(HEADER)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(HEADER) or not fields[0] or fields[1] != rail:
                raise IrError(f"{path}:{number}: cannot read {','.join(fields)}")
            try:
                x, y, volts = (float(value) for value in fields[3:6])
            except ValueError:
                raise IrError(f"{path}:{number}: location or voltage is not a number")
            if not 0 <= volts <= supply:
                raise IrError(f"{path}:{number}: {volts} V lies outside 0 to the supply of {supply} V")
            drop = supply - volts if rail == "VDD" else volts
            rows.setdefault(plain(fields[0]), []).append((x, y, drop))
    if not rows:
        raise IrError(f"{path} holds no instance")
    if rail == "VDD" and min(drop for points in rows.values() for _, _, drop in points) > 0.05 * supply:
        raise IrError(f"{path}: no pin lies within 5% of {supply} V, so the supply does not match the run")
    return rows


# CHECKS

class Worst:
    def __init__(self, title, rail, limit):
        self.title = title
        self.rail = rail
        self.limit = limit
        self.count = 0
        self.percent = -1.0
        self.where = ""

    def add(self, percent, where):
        self.count += 1
        if percent > self.percent:
            self.percent = percent
            self.where = where


def cell_drop(rows, name, folder, rail):
    points = rows.get(name)
    if not points:
        raise IrError(f"{folder}: {rail}.voltage.csv has no row for the clock cell {name}")
    return max(points, key=lambda point: point[2])


def main():
    parser = argparse.ArgumentParser(description="IR drop at clock cells across the hierarchy.")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-signoff", required=True, help="sign-off's output folder of the slice")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="dxb", help="the top's module")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of the top's macros that the kit's list lacks")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-signoff", required=True, help="sign-off's output folder of the top")
    parser.add_argument("--block-voltages", nargs=2, metavar="RAIL=CSV", required=True,
                        help="each rail's voltages from the whole-block analysis")
    parser.add_argument("--block-scale", type=float, required=True,
                        help="times the virus power that the whole-block analysis was solved at")
    parser.add_argument("--block-corner", required=True, help="the power corner of the whole-block analysis")
    parser.add_argument("--slice-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--top-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--sum-limit", type=float, required=True, help="percent of the supply")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ["FLOW_HOME"]
        lef_pins = read_lef_pins(kit_lefs(flow_home) + arguments.lef)
        slice_modules = read_verilog(arguments.slice_netlist)
        top_modules = read_verilog(arguments.top_netlist)
        if "dxb_slice" not in slice_modules or arguments.top not in top_modules:
            raise IrError(f"the netlists must hold dxb_slice and {arguments.top}")
        modules = {**slice_modules, **top_modules}
        slice_cells = clock_cells(Design(slice_modules["dxb_slice"], modules, lef_pins), ["clk"])
        top_design = Design(top_modules[arguments.top], modules, lef_pins)
        top_cells = clock_cells(top_design, ["clk_core", "scan_clk"])
        if not slice_cells or not top_cells:
            raise IrError("a level has no clock cell")
        copies = sorted(plain(instance.name) for instance in top_modules[arguments.top].instances
                        if instance.master == "dxb_slice")
        copies.sort(key=slice_index)

        run, corner = virus_corner(arguments.slice_signoff)
        top_run, top_corner = virus_corner(arguments.top_signoff)
        if (run, corner) != (top_run, top_corner):
            raise IrError(f"the slice was analysed on {run} at {corner} and the top on {top_run} at {top_corner}")
        if corner != arguments.block_corner:
            raise IrError(f"sign-off's power is at {corner} and the whole-block analysis at {arguments.block_corner}")
        supply = supply_volts(flow_home, corner)

        placed = {plain(component.name) for component in read_def(arguments.top_def, ["COMPONENTS"]).components()
                  if component.status in ("PLACED", "FIXED")}
        for copy in copies:
            if copy not in placed:
                raise IrError(f"{arguments.top_def} does not place {copy}")

        block_files = dict(item.split("=", 1) for item in arguments.block_voltages)
        if set(block_files) != set(RAILS):
            raise IrError(f"--block-voltages must give {' and '.join(RAILS)}")

        checks = []
        coarse = {}
        for rail in RAILS:
            slice_rows = read_voltages(arguments.slice_signoff, rail, supply)
            top_rows = read_voltages(arguments.top_signoff, rail, supply)
            block_rows = read_voltage_file(block_files[rail], rail, supply)
            own_slice = Worst("slice at its own clock cells", rail, arguments.slice_limit)
            own_top = Worst("top at its own clock cells", rail, arguments.top_limit)
            over_slice = Worst("top's share at slice clock cells", rail, arguments.top_limit)
            total = Worst("both levels at slice clock cells", rail, arguments.sum_limit)

            for name in sorted(top_cells):
                _, _, drop = cell_drop(top_rows, name, arguments.top_signoff, rail)
                own_top.add(100 * drop / supply, f"{name} ({top_cells[name]})")

            # The whole-block analysis draws every slice cell's current where
            # it stands. Its drop at a slice clock cell, at the virus power, is
            # the sum of both levels' drops, and the top's share is what it
            # adds to the slice's own analysis, which feeds the slice's pins
            # at the supply.
            for name in sorted(slice_cells):
                _, _, drop = cell_drop(slice_rows, name, arguments.slice_signoff, rail)
                own_slice.add(100 * drop / supply, f"{name} ({slice_cells[name]})")
                for copy in copies:
                    block_x, block_y, block_drop = cell_drop(block_rows, f"{copy}/{name}", block_files[rail], rail)
                    block_drop /= arguments.block_scale
                    over_slice.add(100 * (block_drop - drop) / supply, f"{copy} over {name}")
                    total.add(100 * block_drop / supply, f"{copy}/{name} at ({block_x:.1f}, {block_y:.1f})")
            checks += [own_slice, own_top, over_slice, total]

            pins = [pin for copy in copies for pin in top_rows.get(copy, [])]
            if not pins:
                raise IrError(f"{arguments.top_signoff}: {rail}.voltage.csv has no row for a slice copy")
            coarse[rail] = 100 * max(pin[2] for pin in pins) / supply
    except (IrError, LayoutError, NetlistError, KeyError) as error:
        print(f"ir at clock cells: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"IR drop at clock cells on the run {run} at {corner}, as a share of the supply of {supply:g} V")
    print(f"{'check':<40} {'rail':<4} {'cells':>6} {'worst_pct':>9} {'limit_pct':>9}  where")
    for check in checks:
        print(f"{check.title:<40} {check.rail:<4} {check.count:>6} {check.percent:>9.3f} {check.limit:>9.2f}  {check.where}")
    for rail, percent in coarse.items():
        print(f"note: sign-off's top analysis draws each slice copy's power at its pins' middles and reads "
              f"{percent:.3f}% on {rail} there; the top's share above is taken from the whole-block analysis instead")
    over = [check for check in checks if check.percent > check.limit]
    if over:
        print(f"ir at clock cells: FAIL: {len(over)} of {len(checks)} figures are over their limits", file=sys.stderr)
        return 1
    print("ir at clock cells: every figure within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
