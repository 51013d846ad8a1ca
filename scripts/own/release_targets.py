#!/usr/bin/env python3
import argparse
import json
import re
import sys

BLOCK_POWER = re.compile(r"^block power: \d+ instances, ([0-9.]+) mW at TT")
MODE_SLACK = re.compile(r"^(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns$")
UTILIZATION = re.compile(r"^(PASS|FAIL) utilization: ([0-9.]+)% (.*)$")


class TargetError(Exception):
    pass


def figures_of(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise TargetError(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for name in ("setup_slack_ns", "hold_slack_ns", "power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise TargetError(f"{path} gives no {name}")
    return report.get("name", folder), figures


def block_power(path):
    try:
        with open(path) as stream:
            found = [BLOCK_POWER.match(line) for line in stream]
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error}")
    found = [match for match in found if match]
    if len(found) != 1:
        raise TargetError(f"{path} gives {len(found)} whole-block power lines, not one")
    return float(found[0].group(1))


def mode_slacks(path, figures):
    worst = {}
    for key, value in figures.items():
        match = MODE_SLACK.match(key)
        if not match:
            continue
        if not isinstance(value, (int, float)):
            raise TargetError(f"{path} gives {key} as {value!r}")
        check, mode, corner = match.groups()
        slack = value * 1000
        entry = worst.setdefault(mode, {})
        if check not in entry or slack < entry[check][0]:
            entry[check] = (slack, corner)
    if not worst:
        raise TargetError(f"{path} gives no slack by mode")
    for mode, entry in worst.items():
        for check in ("setup", "hold"):
            if check not in entry:
                raise TargetError(f"{path} gives no {check} slack for mode {mode}")
    return worst


def layout_utilization(path):
    try:
        with open(path) as stream:
            found = [UTILIZATION.match(line.rstrip("\n")) for line in stream]
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error}")
    found = [match for match in found if match]
    if len(found) != 1:
        raise TargetError(f"{path} gives {len(found)} utilization lines, not one")
    verdict, figure, detail = found[0].groups()
    if not detail.startswith("on the final layout"):
        raise TargetError(f"{path} judges no final layout: {detail}")
    return float(figure), verdict, detail


def main():
    parser = argparse.ArgumentParser(description="Check sign-off's figures against the release's own targets.")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="DIR", help="sign-off output folders")
    parser.add_argument("--setup-min-ps", type=float, required=True)
    parser.add_argument("--hold-min-ps", type=float, required=True)
    parser.add_argument("--power-max", nargs="+", default=[], metavar="NAME=MW")
    parser.add_argument("--block-power", help="log of the whole block's power analysis")
    parser.add_argument("--block-power-max", type=float)
    parser.add_argument("--every-mode", action="store_true", help="hold each mode's worst corner to the slack bars")
    parser.add_argument("--die-area-max", nargs="+", default=[], metavar="NAME=UM2")
    parser.add_argument("--layout-log", nargs="+", default=[], metavar="NAME=LOG",
                        help="layout check logs whose final utilization is reported and must pass")
    arguments = parser.parse_args()

    misses = []
    try:
        limits = {}
        for entry in arguments.power_max:
            name, _, value = entry.partition("=")
            limits[name] = float(value)
        area_limits = {}
        for entry in arguments.die_area_max:
            name, _, value = entry.partition("=")
            area_limits[name] = float(value)
        for folder in arguments.signoff:
            name, figures = figures_of(folder)
            setup = figures["setup_slack_ns"] * 1000
            hold = figures["hold_slack_ns"] * 1000
            power = figures["power_mw"]
            print(f"targets {name}: setup {setup:+.1f} ps, hold {hold:+.1f} ps, power {power:.2f} mW")
            if setup < arguments.setup_min_ps:
                misses.append(f"{name} setup {setup:+.1f} ps is under {arguments.setup_min_ps:+g} ps")
            if hold < arguments.hold_min_ps:
                misses.append(f"{name} hold {hold:+.1f} ps is under {arguments.hold_min_ps:+g} ps")
            if name in limits and power > limits[name]:
                misses.append(f"{name} power {power:.2f} mW is over {limits[name]:g} mW")
            limits.pop(name, None)
            if arguments.every_mode:
                for mode, entry in sorted(mode_slacks(f"{folder}/report.json", figures).items()):
                    (setup, setup_corner), (hold, hold_corner) = entry["setup"], entry["hold"]
                    print(f"targets {name} {mode}: setup {setup:+.1f} ps at {setup_corner}, "
                          f"hold {hold:+.1f} ps at {hold_corner}")
                    if setup < arguments.setup_min_ps:
                        misses.append(f"{name} {mode} setup {setup:+.1f} ps at {setup_corner} "
                                      f"is under {arguments.setup_min_ps:+g} ps")
                    if hold < arguments.hold_min_ps:
                        misses.append(f"{name} {mode} hold {hold:+.1f} ps at {hold_corner} "
                                      f"is under {arguments.hold_min_ps:+g} ps")
            if name in area_limits:
                area = figures.get("die_area_um2")
                if not isinstance(area, (int, float)):
                    raise TargetError(f"{folder}/report.json gives no die_area_um2")
                print(f"targets {name}: die area {area:,.1f} um2")
                if area > area_limits[name]:
                    misses.append(f"{name} die area {area:,.1f} um2 is over {area_limits[name]:,g} um2")
                area_limits.pop(name)
        if limits:
            raise TargetError(f"no sign-off folder for the power limit of {', '.join(sorted(limits))}")
        if area_limits:
            raise TargetError(f"no sign-off folder for the die area limit of {', '.join(sorted(area_limits))}")
        for entry in arguments.layout_log:
            name, _, path = entry.partition("=")
            utilization, verdict, detail = layout_utilization(path)
            print(f"targets {name}: utilization {utilization:.1f}% {detail} ({verdict} in the layout check)")
            if verdict != "PASS":
                misses.append(f"{name} utilization {utilization:.1f}% misses the layout check's band")
        if arguments.block_power:
            power = block_power(arguments.block_power)
            print(f"targets block: power {power:.2f} mW")
            if arguments.block_power_max is not None and power > arguments.block_power_max:
                misses.append(f"the whole block's power {power:.2f} mW is over {arguments.block_power_max:g} mW")
    except (TargetError, ValueError) as error:
        print(f"targets: FAIL: {error}")
        return 1
    for miss in misses:
        print(f"targets: FAIL: {miss}")
    if misses:
        return 1
    print("targets: every figure within the release's targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
