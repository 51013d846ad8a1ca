#!/usr/bin/env python3
import argparse
import json
import re
import sys

BLOCK_POWER = re.compile(r"^block power: \d+ instances, ([0-9.]+) mW at TT")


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


def main():
    parser = argparse.ArgumentParser(description="Check sign-off's figures against the release's own targets.")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="DIR", help="sign-off output folders")
    parser.add_argument("--setup-min-ps", type=float, required=True)
    parser.add_argument("--hold-min-ps", type=float, required=True)
    parser.add_argument("--power-max", nargs="+", default=[], metavar="NAME=MW")
    parser.add_argument("--block-power", help="log of the whole block's power analysis")
    parser.add_argument("--block-power-max", type=float)
    arguments = parser.parse_args()

    misses = []
    try:
        limits = {}
        for entry in arguments.power_max:
            name, _, value = entry.partition("=")
            limits[name] = float(value)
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
        if limits:
            raise TargetError(f"no sign-off folder for the power limit of {', '.join(sorted(limits))}")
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
