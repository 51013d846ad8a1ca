#!/usr/bin/env python3
import argparse
import re
import sys

# Each endpoint's worst path falls in the first family whose rule it meets.
# A rule looks at the startpoint, the endpoint or either.
FAMILIES = [
    ("clock-gate enables", "end", r"/(ENA|SE)$"),
    ("ports", "either", r"^[^/]+$"),
    ("slice interface", "either", r"^u_slice\d/"),
    ("accumulate loop", "either", r"^u_accum\.(u_bank\d\.u_ram/[rw]data|forward|held|write|select)"),
    ("memory reads", "start", r"\.u_ram/"),
    ("memory inputs", "end", r"\.u_ram/"),
    ("BIST compare", "either", r"bist|u_mbist\.|u_ctrl\."),
    ("gain and mixer first stage", "end", r"\.u_(mixer|gain)\.(ii|iq|qi|qq)_(low|high)"),
    ("gain and mixer second stage", "end", r"\.u_(mixer|gain)\.out_|\.product_"),
    ("NCO", "end", r"\.u_nco\."),
    ("carrier select and broadcast", "end", r"\.candidate|\.carrier_|\.pad_|^car_|^u_frame_buffer\.|^u_ingress\.|^u_broadcast\."),
    ("route entries and schedule", "end", r"\.entry_|\.gain_[iq]|\.slot|\.bank\[|\.active|^u_route_table\.|^u_schedule\.|^u_clear\.|^cfg_"),
    ("drain and rounding", "end", r"^u_accum\.|^u_rounding\."),
    ("delay memory addressing", "end", r"^u_delay\."),
    ("decoder and frame queue", "end", r"^u_decoder\.|^u_frame_queue\."),
    ("egress", "end", r"^u_egress\."),
    ("reset", "either", r"^u_reset"),
]
OTHER = "other"


class FamilyError(Exception):
    pass


def family(start, end):
    for name, side, pattern in FAMILIES:
        names = {"start": [start], "end": [end], "either": [start, end]}[side]
        if any(re.search(pattern, text) for text in names):
            return name
    return OTHER


def read_endpoints(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise FamilyError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["check", "corner", "start", "end", "slack_ps"]:
        raise FamilyError(f"{path} has no endpoint table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise FamilyError(f"{path}:{number}: expected 5 fields")
        try:
            slack = float(fields[4])
        except ValueError:
            raise FamilyError(f"{path}:{number}: slack '{fields[4]}' is not a number")
        rows.append((fields[0], fields[1], fields[2], fields[3], slack))
    if not any(row[0] == "setup" for row in rows):
        raise FamilyError(f"{path} has no setup endpoint")
    return rows


def summarize(rows):
    """Worst slack, failing count and worst path of each family and check."""
    table = {}
    for check, corner, start, end, slack in rows:
        key = (check, family(start, end))
        worst, failing, count, path = table.get(key, (None, 0, 0, None))
        if worst is None or slack < worst:
            worst, path = slack, (start, end)
        table[key] = (worst, failing + (slack < 0), count + 1, path)
    return table


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each path family at each stage.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=TSV",
                        help="a stage's endpoint table, in the order of the flow")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    stages = []
    try:
        for entry in arguments.stage:
            name, separator, path = entry.partition("=")
            if not separator:
                raise FamilyError(f"--stage {entry} is not NAME=TSV")
            stages.append((name, summarize(read_endpoints(path))))
    except FamilyError as error:
        print(f"path families: {error}", file=sys.stderr)
        return 1

    names = [name for name, _, _ in FAMILIES] + [OTHER]
    lines = [f"Path families of {arguments.level}{': ' + arguments.title if arguments.title else ''}",
             "Worst slack in ps of each family's endpoints, and how many fail, at each stage."]
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        header = f"{check} at {corner}"
        lines += ["", f"{header:<30}" + "".join(f"{name:>18}" for name, _ in stages)]
        for name in names:
            cells = []
            for _, table in stages:
                if (check, name) in table:
                    worst, failing, count, _ = table[(check, name)]
                    cells.append(f"{worst:9.1f} ({failing:>4})")
                else:
                    cells.append("-")
            if any(cell != "-" for cell in cells):
                lines.append(f"{name:<30}" + "".join(f"{cell:>18}" for cell in cells))
    last_name, last = stages[-1]
    lines += ["", f"Worst setup path of each family at {last_name}:"]
    for name in names:
        if ("setup", name) in last:
            worst, _, count, (start, end) = last[("setup", name)]
            lines.append(f"  {name}: {worst:.1f} ps, {start} -> {end} ({count} endpoints)")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
