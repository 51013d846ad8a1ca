#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from layout import LayoutError, read_def, read_lef
from netlist import Design, NetlistError, kit_lefs, read_lef_pins, read_verilog
from patch_list import NO_NET, PatchListError, plain, read_patch_list, used_spares

KINDS = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "gate": "ICGx1_ASAP7_75t_R",
    "clkbuf": "BUFx2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand": "NAND2xp33_ASAP7_75t_R",
    "nor": "NOR2xp33_ASAP7_75t_R",
    "aoi": "AOI22xp33_ASAP7_75t_R",
    "oai": "OAI22xp33_ASAP7_75t_R",
    "xor": "XOR2xp5_ASAP7_75t_R",
    "inv": "INVxp33_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
REQUIRED = ["flop", "gate", "clkbuf", "nand", "nor", "aoi", "oai", "xor", "inv", "tiehi", "tielo"]
LOW_PINS = {"flop": {"CLK", "D", "SE", "SI"}, "gate": {"CLK", "ENA", "SE"}}
SPARE = re.compile(r"spare_")
SPARE_NAME = re.compile(r"spare_(\d{2})_(" + "|".join(KINDS) + r")(\d+)$")
SHOWN = 10


class SpareError(Exception):
    pass


# GEOMETRY

def box(component, macros, units):
    """A placed component's box in um."""
    _, width, height = macros[component.master]
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = component.x / units, component.y / units
    return left, bottom, left + width, bottom + height


def area(component, macros):
    _, width, height = macros[component.master]
    return width * height


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def listed(names):
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# CONNECTIONS

def check_connections(design, clusters, used, problems):
    """Unused spares' inputs on their cluster's tie nets and their outputs unloaded, tie nets on their cluster only."""
    for number, members in sorted(clusters.items()):
        low, high = f"spare_{number}_low", f"spare_{number}_high"
        for instance, kind in members:
            if plain(instance.name) in used:
                continue
            for pin, direction in sorted(design.lef_pins[instance.master].items()):
                net = design.net_of(instance, pin)
                where = f"{instance.name}/{pin}"
                if direction == "input":
                    wanted = [low] if pin in LOW_PINS.get(kind, ()) else [low, high]
                    label = "clock pin " if pin == "CLK" else ""
                    if net is None:
                        problems.append(f"{label}{where} is open, not on {' or '.join(wanted)}")
                    elif isinstance(net, tuple):
                        problems.append(f"{label}{where} is on the constant {net[1]}, not on {' or '.join(wanted)}")
                    elif net not in wanted:
                        problems.append(f"{label}{where} is on {net}, not on {' or '.join(wanted)}")
                elif net is not None and not isinstance(net, tuple):
                    if (kind, net) in (("tielo", low), ("tiehi", high)):
                        continue
                    loads = design.loads.get(net, [])
                    if loads:
                        problems.append(f"{where} is loaded: {net} feeds {load_name(loads[0])}"
                                        + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
        names = {instance.name for instance, _ in members}
        for net, tie, pin in ((low, "tielo", "L"), (high, "tiehi", "H")):
            if net not in design.drivers and net not in design.loads:
                continue
            driver = design.drivers.get(net)
            if (driver is None or driver[0] != "pin" or driver[2] != pin
                    or (driver[1].name, tie) not in {(instance.name, kind) for instance, kind in members}):
                problems.append(f"{net} is driven by {load_name(driver) if driver else 'nothing'}, "
                                f"not by a {tie} spare of cluster {number}")
            strangers = [load_name(load) for load in design.loads.get(net, [])
                         if load[0] != "pin" or load[1].name not in names]
            if strangers:
                problems.append(f"{net} feeds {listed(strangers)}, which {'is' if len(strangers) == 1 else 'are'} "
                                f"no spare of cluster {number}")


def check_moves(design, moves, path, problems):
    """Every pin of the patch list on its net after the patch."""
    instances = {plain(instance.name): instance for instance in design.module.instances}
    for move in moves:
        where = f"{path}:{move.number}: {move.instance}/{move.pin}"
        instance = instances.get(move.instance)
        if instance is None:
            problems.append(f"{where}: the netlist has no {move.instance}")
            continue
        try:
            design.direction(instance.master, move.pin)
            net = design.net_of_bit(instance, move.pin)
        except (NetlistError, ValueError):
            problems.append(f"{where}: {instance.master} has no pin {move.pin}")
            continue
        if net is None:
            found = "open"
        elif isinstance(net, tuple):
            found = f"on the constant {net[1]}"
        else:
            found = f"on {plain(net)}"
        wanted = "open" if move.after == NO_NET else f"on {move.after}"
        if found != wanted:
            problems.append(f"{where} is {found}, not {wanted} as the patch list says")


def load_name(load):
    if load[0] == "pin":
        return f"{load[1].name}/{load[2]}"
    return f"{load[0]} {load[1]}"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters and decap fill of a level's final layout.")
    parser.add_argument("--level", required=True, choices=["dxb_slice", "dxb"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-lef", nargs="*", default=[], help="LEFs of hardened blocks placed in the level")
    parser.add_argument("--distance-limit", type=float, required=True, help="um from a standard cell to its nearest cluster")
    parser.add_argument("--share-limits", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="percent of the level's other standard cells")
    parser.add_argument("--keep-out", action="store_true", help="the level must hold a placement blockage")
    parser.add_argument("--patch-list", help="the metal patch list applied to the level")
    parser.add_argument("--top", default="dxb", help="the module of the level dxb")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of the top's macros that the kit's list lacks")
    arguments = parser.parse_args()
    # The level's module names the reports: the top's may be dxb_lr
    level = arguments.top if arguments.level == "dxb" else arguments.level
    problems = []

    try:
        lefs = kit_lefs(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) + arguments.block_lef + arguments.lef
        macros, sites = read_lef(lefs)
        layout = read_def(arguments.def_path, ["COMPONENTS", "BLOCKAGES"], complete=True)
        units = layout.units
        if not layout.rows:
            raise SpareError(f"{arguments.def_path} has no ROW")
        components = layout.components()
        if layout.counts.get("COMPONENTS") != len(components):
            raise SpareError(f"{arguments.def_path} declares {layout.counts.get('COMPONENTS')} components "
                             f"and holds {len(components)}")
        unplaced = next((component for component in components if component.status is None), None)
        if unplaced:
            raise SpareError(f"{arguments.def_path}: component {unplaced.name} is not placed")
        modules = read_verilog(arguments.netlist)
        if level not in modules:
            raise SpareError(f"{arguments.netlist} has no module {level}")
        design = Design(modules[level], modules, read_lef_pins(lefs))

        # LAYOUT
        spares, cells, decaps, fills, blocks, others = {}, [], [], [], [], []
        for component in components:
            if component.master not in macros:
                raise SpareError(f"no LEF gives the size of {component.master} ({component.name})")
            group = macros[component.master][0].split()
            if SPARE.match(component.name):
                spares[component.name] = component
            elif component.master.startswith("DECAP"):
                decaps.append(component)
            elif component.master.startswith("FILLER") or group[:2] == ["CORE", "SPACER"]:
                fills.append(component)
            elif group[0] in ("BLOCK", "PAD", "RING", "COVER"):
                blocks.append(component)
            elif group[0] == "CORE" and group[1:2] != ["WELLTAP"] and not component.master.startswith("TAPCELL"):
                cells.append(component)
            else:
                others.append(component)

        # Spares by cluster, from the netlist, checked against the layout
        netlist_spares = {instance.name: instance for instance in design.module.instances
                         if SPARE.match(instance.name.lstrip("\\"))}
        for name in sorted(set(netlist_spares) | set(spares)):
            if name not in spares:
                problems.append(f"spare {name} is in the netlist but not in the DEF")
            elif name not in netlist_spares:
                problems.append(f"spare {name} is in the DEF but not in the netlist")
            elif spares[name].master != netlist_spares[name].master:
                problems.append(f"spare {name} is {spares[name].master} in the DEF and "
                                f"{netlist_spares[name].master} in the netlist")
        clusters = {}
        for name in sorted(set(netlist_spares) | set(spares)):
            match = SPARE_NAME.match(name)
            if not match:
                problems.append(f"spare {name} is not named spare_<NN>_<kind><k> with a known kind")
                continue
            number, kind, _ = match.groups()
            master = spares[name].master if name in spares else netlist_spares[name].master
            if master != KINDS[kind]:
                vt = " (SLVT)" if master.endswith("_SL") else ""
                problems.append(f"spare {name} is {master}{vt}, not {KINDS[kind]}")
            clusters.setdefault(number, []).append((netlist_spares.get(name), spares.get(name), kind))

        # CLUSTER MIX
        mixes = {}
        for number, members in sorted(clusters.items()):
            kinds = [kind for _, _, kind in members]
            missing = [kind for kind in REQUIRED if kind not in kinds]
            if missing:
                problems.append(f"cluster {number} lacks {', '.join(missing)}")
            mix = ", ".join(f"{kind} {kinds.count(kind)}" for kind in KINDS if kind in kinds)
            mixes.setdefault(mix, []).append(number)
        if not clusters:
            problems.append(f"{level} holds no spare cluster")

        # PATCH LIST
        moves = read_patch_list(arguments.patch_list) if arguments.patch_list else []
        taken = set(used_spares(moves))
        check_moves(design, moves, arguments.patch_list, problems)
        check_connections(design, {number: [(instance, kind) for instance, _, kind in members if instance]
                                   for number, members in clusters.items()}, taken, problems)

        # DISTANCE
        positions = {}
        for number, members in clusters.items():
            centres = [centre(box(component, macros, units)) for _, component, _ in members if component]
            if centres:
                positions[number] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        if not cells:
            raise SpareError(f"{arguments.def_path} places no standard cell")
        worst = (-1.0, None, None)
        if positions:
            for component in cells:
                x, y = centre(box(component, macros, units))
                distance, number = min((math.hypot(x - px, y - py), number) for number, (px, py) in positions.items())
                if distance > worst[0]:
                    worst = (distance, component.name, number)
            if worst[0] > arguments.distance_limit:
                problems.append(f"{worst[1]} lies {worst[0]:.1f} um from its nearest cluster, {worst[2]}, "
                                f"over the limit of {arguments.distance_limit:g} um")

        # SHARE
        share = 100 * len(spares) / len(cells)
        share_text = f"; {share:.2f}% of {len(cells):,} cells"
        if arguments.share_limits:
            low, high = arguments.share_limits
            share_text += f", limits {low:g}% to {high:g}%"
            if not low <= share <= high:
                problems.append(f"the {len(spares)} spares are {share:.2f}% of the {len(cells):,} other standard cells, "
                                f"outside the limits of {low:g}% to {high:g}%")

        # DECAP AND FREE AREA
        # The rows are the core. The flow cuts them around macros, but any
        # part of a row that a macro covers is taken off in case it does not.
        row_boxes = []
        core = 0.0
        for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
            if site not in sites:
                raise SpareError(f"no LEF gives the size of site {site}")
            width, height = sites[site]
            core += count_x * count_y * width * height
            row_boxes.append((x / units, y / units, x / units + (count_x - 1) * step_x / units + width,
                              y / units + (count_y - 1) * step_y / units + height))
        block_boxes = [box(component, macros, units) for component in blocks]
        covered = sum(overlap(row, block) for row in row_boxes for block in block_boxes)
        used = sum(area(component, macros) for component in cells + others) + sum(
            area(component, macros) for component in spares.values())
        free = core - covered - used
        decap_area = sum(area(component, macros) for component in decaps)
        if not decaps:
            problems.append(f"{level} holds no decap")
        decap_mix = {}
        for component in decaps:
            decap_mix[component.master] = decap_mix.get(component.master, 0) + 1

        # PLACEMENT BLOCKAGES
        blockages = [tuple(value / units for value in rect) for rect in layout.placement_blockages()]
        if arguments.keep_out and not blockages:
            problems.append(f"{arguments.def_path} has no placement blockage, so the keep-out is missing")
        inside = {}
        for label, group in (("decap", decaps), ("filler", fills), ("spare", list(spares.values()))):
            for component in group:
                placed = box(component, macros, units)
                rect = next((rect for rect in blockages if overlap(placed, rect) > 0), None)
                if rect:
                    inside.setdefault(label, []).append((component.name, rect))
        for label, found in inside.items():
            (name, rect), rest = found[0], [name for name, _ in found[1:]]
            problems.append(f"{len(found)} {label} cell{'s' if len(found) > 1 else ''} in a placement blockage: "
                            f"{name} in ({rect[0]:g}, {rect[1]:g}) to ({rect[2]:g}, {rect[3]:g})"
                            + (f", {listed(rest)}" if rest else ""))
    except (SpareError, LayoutError, PatchListError, NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"spares {level}: FAIL: cannot check: {error}")
        print(f"SPARES FAIL {level}")
        return 1

    # REPORT
    spare_area = sum(area(component, macros) for component in spares.values())
    where = f"{worst[0]:.1f} um (at {worst[1]}, cluster {worst[2]})" if worst[1] else "not measured"
    print(f"spares {level}: {len(clusters)} clusters, {len(spares):,} cells, {spare_area:,.1f} um2; largest distance "
          f"{where}, limit {arguments.distance_limit:g} um{share_text}")
    for mix, numbers in mixes.items():
        which = ", ".join(numbers) if len(numbers) < 4 else f"{numbers[0]} to {numbers[-1]} ({len(numbers)})"
        print(f"  cluster{'s' if len(numbers) > 1 else ''} {which}: {mix}")
    if arguments.patch_list:
        by_kind = {}
        lines = []
        for number, members in sorted(clusters.items()):
            names = [plain((instance or component).name) for instance, component, _ in members]
            taken_here = [name.split("_", 2)[2] for name in names if name in taken]
            which = f" ({', '.join(taken_here)})" if taken_here else ""
            lines.append(f"    cluster {number}: {len(taken_here)} used{which}, {len(names) - len(taken_here)} left")
            for name, (_, _, kind) in zip(names, members):
                counts = by_kind.setdefault(kind, [0, 0])
                counts[0 if name in taken else 1] += 1
        total = sum(len(members) for members in clusters.values())
        print(f"  patch list {arguments.patch_list}: {len(moves)} pin moves, {len(taken)} spares used, "
              f"{total - len(taken)} left")
        print("\n".join(lines))
        print("    by kind, used/left: " + ", ".join(f"{kind} {by_kind[kind][0]}/{by_kind[kind][1]}"
                                                   for kind in KINDS if kind in by_kind))
    print(f"decap {level}: {len(decaps):,} cells, {decap_area:,.1f} um2, "
          f"{100 * decap_area / free if free > 0 else 0:.1f}% of {free:,.1f} um2 free "
          f"({core - covered:,.1f} um2 of rows less {used:,.1f} um2 of cells, spares and taps); "
          f"{len(fills):,} filler cells; placement blockages {len(blockages)}, "
          f"{'nothing' if not inside else ', '.join(f'{len(found)} {label}' for label, found in inside.items())} in them")
    if decap_mix:
        print("  " + ", ".join(f"{master} {count:,}" for master, count in sorted(decap_mix.items())))
    for problem in problems:
        print(f"spares {level}: FAIL: {problem}")
    print(f"SPARES PASS {level}" if not problems else
          f"SPARES FAIL {level}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
