#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import Design, NetlistError, kit_lefs, read_lef_pins, read_verilog, slice_index
from patch_list import PatchListError, plain, read_patch_list, used_spares

BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"SDFH")
ANY_SCAN_FLOP = re.compile(r"SDF[HL]")
TIE = re.compile(r"TIE(HI|LO)")
SPARE = re.compile(r"(^|[./])spare_")
SPARE_FLOP = re.compile(r"spare_\d+_flop\d+$")


def trace_back(design, output_bit):
    """Walk from an output port or pin back to the port that feeds the chain, counting flops and inversions."""
    flops = []
    inversions = 0
    net = output_bit
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{design.module.name}: the chain into {output_bit} runs in a loop at {net}")
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            raise NetlistError(f"{design.module.name}: net {net} in the chain into {output_bit} has no driver")
        if driver[0] == "port":
            return flops, inversions, ("port", driver[1])
        if driver[0] == "assign":
            kind, value = driver[1]
            if kind != "net":
                raise NetlistError(f"{design.module.name}: the chain into {output_bit} is tied to {value}")
            net = value
            continue
        _, instance, pin = driver
        master = instance.master
        if BUFFER.match(master) and pin == "Y":
            net = design.net_of(instance, "A")
        elif INVERTER.match(master) and pin == "Y":
            inversions += 1
            net = design.net_of(instance, "A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance.name)
            inversions += 1
            net = design.net_of(instance, "SI")
        elif master in design.modules and pin.startswith("scan_out["):
            return flops, inversions, ("block", instance, pin)
        else:
            raise NetlistError(f"{design.module.name}: the chain into {output_bit} meets {instance.name} "
                               f"({master}) at pin {pin}, which is no buffer, inverter or scan flop")
        if net is None or isinstance(net, tuple):
            raise NetlistError(f"{design.module.name}: the chain into {output_bit} is open or tied at {instance.name}")


def port_index(bit, port):
    match = re.match(re.escape(port) + r"\[(\d+)\]$", bit)
    if not match:
        raise NetlistError(f"the chain starts at {bit}, not at a {port} bit")
    return int(match.group(1))


def block_chains(design, chains):
    """Chain c of a block runs from scan_in[c] to scan_out[c]: {c: (flops, inversions)}."""
    found = {}
    for chain in range(chains):
        flops, inversions, start = trace_back(design, f"scan_out[{chain}]")
        if start[0] != "port":
            raise NetlistError(f"{design.module.name}: chain {chain} starts inside a block")
        if port_index(start[1], "scan_in") != chain:
            raise NetlistError(f"{design.module.name}: scan_out[{chain}] is fed from {start[1]}")
        found[chain] = (list(reversed(flops)), inversions)
    return found


def tie_driven(design, net):
    while net is not None and not isinstance(net, tuple):
        driver = design.drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "assign":
            net = driver[1][1] if driver[1][0] == "net" else None
            continue
        return driver[0] == "pin" and bool(TIE.match(driver[1].master))
    return False


def net_place(net):
    """Where a pin's net puts it, for a message."""
    return "open" if net is None else f"on {net[1] if isinstance(net, tuple) else net}"


def check_every_flop(design, chained, used=()):
    """Every scan flop but the unused spares on one chain, those on none with their clocks tied: both counts."""
    flops = [instance for instance in design.module.instances if ANY_SCAN_FLOP.match(instance.master)]
    spares = [instance for instance in flops if SPARE.search(instance.name.lstrip("\\"))]
    taken = [instance for instance in spares if plain(instance.name) in used]
    spares = [instance for instance in spares if plain(instance.name) not in used]
    on_chain = set(chained)
    missing = sorted(set(name for name in used if SPARE_FLOP.match(name)) - {plain(instance.name) for instance in taken})
    if missing:
        raise NetlistError(f"{design.module.name}: the patch list uses spare flop {missing[0]}, which is no scan flop "
                           f"of the netlist")
    chained_spares = [instance.name for instance in spares if instance.name in on_chain]
    if chained_spares:
        raise NetlistError(f"{design.module.name}: spare flop {chained_spares[0]} is on a chain")
    for instance in spares:
        net = design.net_of(instance, "CLK")
        if not tie_driven(design, net):
            raise NetlistError(f"{design.module.name}: spare flop {instance.name} has its clock {net_place(net)}, "
                               f"which no tie cell drives")
    for instance in taken:
        if instance.name not in on_chain:
            raise NetlistError(f"{design.module.name}: used spare flop {instance.name} is on no chain")
        net = design.net_of(instance, "CLK")
        if net is None or isinstance(net, tuple) or tie_driven(design, net):
            raise NetlistError(f"{design.module.name}: used spare flop {instance.name} has its clock {net_place(net)}, "
                               f"which is no clock")
    spare_names = {instance.name for instance in spares}
    free = [instance.name for instance in flops if instance.name not in on_chain and instance.name not in spare_names]
    if free:
        raise NetlistError(f"{design.module.name}: {len(free)} scan flops are on no chain, such as {free[0]}")
    twice = len(chained) - len(set(chained))
    if twice:
        raise NetlistError(f"{design.module.name}: {twice} scan flops are on two chains")
    return len(spares), len(taken)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a final netlist.")
    parser.add_argument("--level", required=True, choices=["dxb_slice", "dxb"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--top", default="dxb", help="the module of the level dxb")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of the top's macros that the kit's list lacks")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--patch-list", help="the metal patch list applied to the level")
    parser.add_argument("--out", required=True, help="folder for chains.svh and chains.txt")
    arguments = parser.parse_args()

    try:
        used = used_spares(read_patch_list(arguments.patch_list)) if arguments.patch_list else []
        lef_pins = read_lef_pins(kit_lefs(os.environ["FLOW_HOME"]) + arguments.lef)
        modules = read_verilog(arguments.netlist)
        module = arguments.top if arguments.level == "dxb" else arguments.level
        if module not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {module}")
        if arguments.level == "dxb":
            if not arguments.block_netlist:
                raise NetlistError("the top needs the slice's netlist (--block-netlist)")
            block_modules = read_verilog(arguments.block_netlist)
            if "dxb_slice" not in block_modules:
                raise NetlistError(f"{arguments.block_netlist} has no module dxb_slice")
            modules = {**block_modules, **modules}

        design = Design(modules[module], modules, lef_pins)
        for port in ("scan_in", "scan_out"):
            width = len(design.module.port_bits(port))
            if width != arguments.chains:
                raise NetlistError(f"{module} has {width} {port} bits, not {arguments.chains}")

        rows = []
        spare_counts = {}
        if arguments.level == "dxb_slice":
            found = block_chains(design, arguments.chains)
            spare_counts["dxb_slice"] = check_every_flop(design, [flop for flops, _ in found.values() for flop in flops],
                                                         used)
            for chain, (flops, inversions) in sorted(found.items()):
                rows.append((chain, "", len(flops), inversions % 2))
        else:
            slice_design = Design(modules["dxb_slice"], modules, lef_pins)
            slice_chains = block_chains(slice_design, 4)
            spare_counts["dxb_slice"] = check_every_flop(slice_design,
                                                         [flop for flops, _ in slice_chains.values() for flop in flops])
            copies = {slice_index(instance.name): instance for instance in design.module.instances
                      if instance.master == "dxb_slice"}
            if sorted(copies) != [0, 1, 2, 3]:
                raise NetlistError(f"the top holds slices {sorted(copies)}, not 0 to 3")
            own_flops = []
            for chain in range(arguments.chains):
                flops, inversions, start = trace_back(design, f"scan_out[{chain}]")
                length = len(flops)
                route = ""
                if start[0] == "block":
                    _, instance, pin = start
                    block_chain = port_index(pin, "scan_out")
                    index = slice_index(instance.name)
                    if chain >= 16 or (index, block_chain) != divmod(chain, 4):
                        raise NetlistError(f"top chain {chain} passes through slice {index} chain {block_chain}")
                    inner_flops, inner_inversions = slice_chains[block_chain]
                    length += len(inner_flops)
                    inversions += inner_inversions
                    net = design.net_of_bit(instance, f"scan_in[{block_chain}]")
                    if net is None or isinstance(net, tuple):
                        raise NetlistError(f"{instance.name}.scan_in[{block_chain}] is open or tied")
                    before, before_inversions, start = trace_back(design, net)
                    if start[0] != "port":
                        raise NetlistError(f"top chain {chain} passes through two slices")
                    flops += before
                    length += len(before)
                    inversions += before_inversions
                    route = f"{instance.name} chain {block_chain}"
                elif chain < 16:
                    raise NetlistError(f"top chain {chain} passes through no slice")
                if port_index(start[1], "scan_in") != chain:
                    raise NetlistError(f"scan_out[{chain}] is fed from {start[1]}")
                own_flops += flops
                rows.append((chain, route, length, inversions % 2))
            spare_counts[module] = check_every_flop(design, own_flops, used)
    except (NetlistError, PatchListError, KeyError, ValueError) as error:
        print(f"scan chains: FAIL: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    # CHAIN TABLE
    table = [f"{'chain':>5}  {'flops':>6}  {'inverted':>8}  through"]
    table += [f"{chain:>5}  {length:>6}  {'yes' if inverted else 'no':>8}  {route or '-'}"
              for chain, route, length, inverted in rows]
    with open(os.path.join(arguments.out, "chains.txt"), "w") as stream:
        stream.write("\n".join(table) + "\n")
    print("\n".join(table))
    for name, (count, taken) in spare_counts.items():
        if arguments.patch_list and name == module:
            print(f"scan chains {name}: {taken} used spare flop{'' if taken == 1 else 's'} on the chains, "
                  f"{count} spare flops off them, clock tied")
        else:
            print(f"scan chains {name}: {count} spare flops, off the chains, clock tied")

    # TESTBENCH PARAMETERS
    lengths = ", ".join(str(length) for _, _, length, _ in rows)
    inverted = ", ".join(str(flag) for _, _, _, flag in rows)
    with open(os.path.join(arguments.out, "chains.svh"), "w") as stream:
        stream.write(f"// Traced from {arguments.netlist} by scripts/own/scan_chains.py.\n")
        stream.write(f"localparam int CHAINS = {len(rows)};\n")
        stream.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
