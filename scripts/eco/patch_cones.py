#!/usr/bin/env python3
"""Write the edits that turn a released layout's logic into a new netlist's.

The patch takes from the new synthesized netlist every register and clock
gate that the released layout lacks, every released register named by a
--register pattern, and the whole combinational fan-in of their inputs, back
to registers, clock gates, macros, blocks and ports. The layout's own cells
for those cones are left without loads and are swept by the layout script.
Register and clock gate names are those of synthesis in both netlists; the
cones' gates and nets are new and take a prefix.
"""
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "own"))
import netlist  # noqa: E402

PREFIX = "patch_"
BOUNDARY_MASTERS = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "fakeregfile", "dxb_slice")
CLOCK_PINS = ("CLK",)
SCAN_PINS = ("SE", "SI")


def fail(message):
    sys.exit(f"patch_cones: {message}")


def is_boundary(master):
    return master.startswith(BOUNDARY_MASTERS)


def layout_name(name):
    """The name that the layout database gives a netlist name."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if any(character in text for character in "{}"):
        fail(f"name {text} holds a brace")
    return "{" + text + "}"


def released_instances(path, top):
    modules = netlist.read_verilog(path)
    if top not in modules:
        fail(f"{path} has no module {top}")
    return {instance.name: instance.master for instance in modules[top].instances}


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--released", required=True, help="the released layout's netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and blocks, repeatable")
    parser.add_argument("--register", action="append", default=[],
                        help="released register whose input logic changes (glob), repeatable")
    parser.add_argument("--output", required=True, help="Tcl file of edits")
    args = parser.parse_args()

    try:
        modules = netlist.read_verilog(args.netlist)
        lef_pins = netlist.read_lef_pins(args.lef)
        released = released_instances(args.released, args.top)
    except netlist.NetlistError as error:
        fail(str(error))
    if args.top not in modules:
        fail(f"{args.netlist} has no module {args.top}")
    design = netlist.Design(modules[args.top], modules, lef_pins)
    instances = {instance.name: instance for instance in design.module.instances}

    # PATCH POINTS
    released_names = {layout_name(name) for name in released}
    new_boundary = [instance for instance in design.module.instances
                    if is_boundary(instance.master) and layout_name(instance.name) not in released_names]
    changed = []
    for pattern in args.register:
        matches = [instance for instance in design.module.instances
                   if is_boundary(instance.master) and layout_name(instance.name) in released_names
                   and fnmatch.fnmatchcase(instance.name.lstrip("\\"), pattern)]
        if not matches:
            fail(f"--register {pattern} names no released register of the new netlist")
        changed.extend(matches)
    for instance in new_boundary:
        if instance.master.startswith(("fakeram", "fakeregfile", "dxb_slice")):
            fail(f"{instance.name} ({instance.master}) is a macro or block that the released layout lacks")

    # CONES
    # Each net of a cone is a new net, a released cell's pin, a port or a
    # constant.
    new_sequential = {instance.name for instance in new_boundary}
    cone_cells = {}
    net_refs = {}

    def reference(net):
        if isinstance(net, tuple):
            return ("const", net[1])
        if net in net_refs:
            return net_refs[net]
        driver = design.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            ref = ("port", driver[1])
        elif driver[0] == "assign":
            ref = reference(driver[1][1] if driver[1][0] == "net" else driver[1])
        else:
            _, instance, pin = driver
            if is_boundary(instance.master) and instance.name not in new_sequential:
                ref = ("pin", layout_name(instance.name), pin)
            else:
                ref = ("net", PREFIX + net.lstrip("\\"))
                if not is_boundary(instance.master) and instance.name not in cone_cells:
                    cone_cells[instance.name] = instance
                    for input_pin, bits in instance.pins.items():
                        if design.direction(instance.master, input_pin) != "output":
                            reference(design.net_of(instance, input_pin))
        net_refs[net] = ref
        return ref

    def data_pins(instance):
        return [pin for pin in instance.pins
                if design.direction(instance.master, pin) != "output"
                and pin not in CLOCK_PINS + SCAN_PINS]

    for instance in new_boundary + changed:
        for pin in data_pins(instance):
            reference(design.net_of(instance, pin))
    for instance in new_boundary:
        for pin, bits in instance.pins.items():
            if design.direction(instance.master, pin) == "output" and bits:
                reference(design.net_of(instance, pin))

    # CLOCKS
    # A new register or clock gate is clocked by the cell that drives its
    # clock in the new netlist: a clock gate, or the clock mux.
    clock_sources = {}
    for instance in new_boundary:
        net = design.net_of(instance, "CLK")
        driver = design.drivers.get(net) if isinstance(net, str) else None
        if driver is None or driver[0] != "pin":
            fail(f"the clock of {instance.name} is not driven by a cell")
        clock_sources[instance.name] = layout_name(driver[1].name)

    for name in list(cone_cells):
        for pin in cone_cells[name].pins:
            reference(design.net_of(cone_cells[name], pin))

    # EDITS
    lines = ["# Written by scripts/eco/patch_cones.py from", f"# {args.netlist} and {args.released}."]

    def ref_words(ref):
        return " ".join(tcl_word(word) for word in ref)

    lines.append("set patch_cells {")
    for name in sorted(cone_cells):
        lines.append(f"  {{{tcl_word(PREFIX + layout_name(name))} {cone_cells[name].master}}}")
    lines.append("}")
    lines.append("set patch_registers {")
    for instance in sorted(new_boundary, key=lambda instance: instance.name):
        name = layout_name(instance.name)
        lines.append(f"  {{{tcl_word(name)} {instance.master} {tcl_word(clock_sources[instance.name])}}}")
    lines.append("}")
    lines.append("set patch_pins {")
    for name in sorted(cone_cells):
        instance = cone_cells[name]
        for pin in sorted(instance.pins):
            net = design.net_of(instance, pin)
            if net is None:
                continue
            lines.append(f"  {{{tcl_word(PREFIX + layout_name(name))} {pin} {ref_words(reference(net))}}}")
    for instance in sorted(new_boundary, key=lambda instance: instance.name):
        for pin in sorted(instance.pins):
            if pin in CLOCK_PINS + SCAN_PINS:
                continue
            net = design.net_of(instance, pin)
            if net is None:
                continue
            lines.append(f"  {{{tcl_word(layout_name(instance.name))} {pin} {ref_words(reference(net))}}}")
    lines.append("}")
    lines.append("set patch_rewired {")
    for instance in sorted(changed, key=lambda instance: instance.name):
        for pin in sorted(data_pins(instance)):
            lines.append(f"  {{{tcl_word(layout_name(instance.name))} {pin} {ref_words(reference(design.net_of(instance, pin)))}}}")
    lines.append("}")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"patch: {len(new_boundary)} new registers and clock gates, {len(changed)} released registers "
          f"with new input logic, {len(cone_cells)} gates in their cones")


if __name__ == "__main__":
    main()
