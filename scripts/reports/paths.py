#!/usr/bin/env python3
import argparse
import os
import re
import sys

from closure import ExcerptError, check_judged, read_report, sha256

# The worst setup path at the slow corner and the worst hold path at the fast
# one, in func, as the flow's timer and sign-off give them.
CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]
TOLERANCE_PS = 0.05


class PathError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise PathError(f"cannot read {path}: {error.strerror}")


def number(token):
    try:
        return float(token)
    except ValueError:
        return None


def split_row(line):
    """The leading numbers of a report row and the description after them."""
    tokens = line.split()
    values = []
    while tokens and number(tokens[0]) is not None:
        values.append(float(tokens.pop(0)))
    return values, " ".join(tokens)


def parse_reports(path, scale):
    """Every path of a full_clock_expanded report, with times in ps."""
    lines = read_lines(path)
    paths = []
    current = None
    for line in lines:
        if line.startswith("Startpoint:"):
            current = {"start": line.split(None, 1)[1], "end": "", "group": "", "rows": [], "file": path}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split(None, 1)[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif line.strip().startswith("(") and not current["rows"]:
            target = "end" if current["end"] else "start"
            current[target] += " " + line.strip()
        elif re.match(r"^\s*-?\d", line):
            # Only the delay and the time are in the report's time unit.
            values, text = split_row(line)
            values = values[:-2] + [value * scale for value in values[-2:]]
            current["rows"].append({"values": values, "text": text})
            if text.startswith("slack"):
                current["slack"] = values[-1]
    for found in paths:
        if "slack" not in found:
            raise PathError(f"a path in {path} from {found['start']} has no slack line")
    if not paths:
        raise PathError(f"{path} holds no path")
    return paths


def worst(paths):
    return min(paths, key=lambda found: found["slack"])


def pin_of(text):
    match = re.match(r"^[\^v] (\S+)(?: \((.*)\))?$", text)
    return (match.group(1), match.group(2) or "") if match else (None, None)


def describe(found):
    """The path's points and the terms of its required time, in a few lines."""
    rows = found["rows"]
    arrival_at = next(index for index, row in enumerate(rows) if row["text"] == "data arrival time")
    required_at = next(index for index, row in enumerate(rows) if row["text"] == "data required time")
    start = found["start"].split(" (")[0]

    # The launch clock runs up to the startpoint's clock pin or, for an input
    # port, up to the reference pin ahead of the input external delay.
    launch = rows[:arrival_at]
    edge = launch[0]["values"][-1]
    data_from = len(launch)
    for index, row in enumerate(launch):
        pin, _ = pin_of(row["text"])
        if row["text"].endswith("input external delay"):
            data_from = index
            break
        if pin and pin.startswith(start + "/"):
            data_from = index + 1
            break
    clock_pins = [row for row in launch[:data_from] if pin_of(row["text"])[0]]

    from_port = data_from < len(launch) and launch[data_from]["text"].endswith("input external delay")
    out = []
    if clock_pins:
        what = "reference clock" if from_port else "launch clock"
        out.append(f"  {what} at {pin_of(clock_pins[-1]['text'])[0]}: "
                   f"{clock_pins[-1]['values'][-1] - edge:.1f} after the edge at {edge:.1f}")
    # Without input pins in the report, a driver's row holds its arc and the
    # wire before it, and only the endpoint's row is a wire alone.
    points = []
    for row in launch[data_from:]:
        pin, cell = pin_of(row["text"])
        values = row["values"]
        if row["text"].endswith("input external delay"):
            points.append(("input external delay", "", values[-2], values[-1]))
        elif pin is not None and len(values) >= 2:
            points.append((pin, cell, values[-2], values[-1]))
    out.append(f"  {'point':<48} {'cell':<24} {'incr':>7} {'time':>8}")
    for pin, cell, increment, time in points:
        out.append(f"  {pin:<48} {cell:<24} {increment:>7.1f} {time:>8.1f}")
    arrival = rows[arrival_at]["values"][-1]
    if from_port:
        begin = points[0][3]
    else:
        begin = points[0][3] - points[0][2] if points else arrival
    out.append(f"  data arrival {arrival:.1f}, of which {arrival - begin:.1f} from the "
               f"{'port' if from_port else 'launch clock pin'} to the endpoint")

    capture = rows[arrival_at + 1:required_at]
    capture_edge = capture[0]["values"][-1]
    capture_pins = [row for row in capture if pin_of(row["text"])[0]]
    terms = [f"edge {capture_edge:.1f}"]
    if capture_pins:
        terms.append(f"clock at {pin_of(capture_pins[-1]['text'])[0]} "
                     f"{capture_pins[-1]['values'][-1] - capture_edge:+.1f}")
    for row in capture[1:]:
        if pin_of(row["text"])[0] or len(row["values"]) < 2 or row["values"][-2] == 0.0:
            continue
        terms.append(f"{row['text']} {row['values'][-2]:+.1f}")
    out.append(f"  required {rows[required_at]['values'][-1]:.1f} = {', '.join(terms)}")
    return out


def read_endpoint_slacks(path, scale):
    """Slack at each endpoint pin from a report in the end format."""
    slacks = {}
    for line in read_lines(path):
        match = re.match(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
        if match:
            name = match.group(1)
            value = float(match.group(4)) * scale
            slacks[name] = min(value, slacks.get(name, value))
    if not slacks:
        raise PathError(f"{path} gives no endpoint slack")
    return slacks


def read_signoff_slacks(path):
    """Slack at each endpoint and the worst of each side, from sign-off's facts."""
    slacks = {"max": {}, "min": {}}
    worst_found = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6:
            value = float(fields[4]) * 1000
            side, name = fields[1], fields[5]
            slacks[side][name] = min(value, slacks[side].get(name, value))
        elif fields[0] == "worst" and len(fields) >= 3:
            worst_found[fields[1]] = float(fields[2]) * 1000
    for side in ("max", "min"):
        if side not in worst_found:
            raise PathError(f"{path} gives no worst {side} slack")
    return slacks, worst_found


def endpoint_pin(found):
    """The endpoint as a pin name: a register's data pin comes from the last data row."""
    rows = found["rows"]
    arrival_at = next(index for index, row in enumerate(rows) if row["text"] == "data arrival time")
    for row in reversed(rows[:arrival_at]):
        pin, _ = pin_of(row["text"])
        if pin:
            return pin
    raise PathError(f"the path to {found['end']} in {found['file']} has no endpoint pin")


def read_notes(path):
    """Notes by (level, check, endpoint), each block headed by '[level check endpoint]'."""
    notes = {}
    if not path:
        return notes
    key = None
    for line in read_lines(path):
        match = re.match(r"^\[(\S+) (\S+) (\S+)\]$", line)
        if match:
            key = match.groups()
            notes[key] = []
        elif key is not None:
            notes[key].append(line)
    return {key: "\n".join(lines).strip() for key, lines in notes.items()}


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of one level in func.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", required=True, help="folder of the flow timer's reports, from worst_paths.tcl")
    parser.add_argument("--flow-scale", type=float, default=1.0, help="ps per unit of the flow's reports")
    parser.add_argument("--signoff", help="sign-off's output folder; default BUILD/signoff/LEVEL")
    parser.add_argument("--last", default="final", help="the stage whose layout the level hands off")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--notes", help="reviewed notes on the paths, by endpoint")
    parser.add_argument("--target", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    signoff = arguments.signoff or os.path.join(arguments.build, "signoff", level)

    try:
        def_path = os.path.join(arguments.build, level, arguments.last, f"{level}.def")
        def_hash = sha256(def_path)
        report_path = os.path.join(signoff, "report.json")
        check_judged(read_report(report_path), report_path, level, def_path, def_hash)
        run = f"run {arguments.run}" if arguments.run else "a run not named"
        notes = read_notes(arguments.notes)
        unreviewed = set()
        noted = set()
        flow_worst = {}
        for line in read_lines(os.path.join(arguments.flow, "worst.tsv"))[1:]:
            check, corner, value = line.split("\t")
            flow_worst[(check, corner)] = float(value)

        lines = [
            f"Worst paths of {level} in {arguments.mode}, written by {arguments.target} from {arguments.build}/ "
            f"of {run}.",
            f"Final layout {def_path}, sha256 {def_hash}.",
            f"The flow's timer: the layout of stage {arguments.last} with the flow's extraction, "
            f"constraints/{level}/{arguments.mode}.sdc, SS and FF in one session.",
            f"Sign-off: its own extraction, one corner a session, reports in {signoff}/timing/{arguments.mode}/.",
            "Times in ps.",
            "",
        ]
        for check, corner, side in CHECKS:
            facts = os.path.join(signoff, "timing", arguments.mode, corner, "sta.tsv")
            signoff_slacks, signoff_worst = read_signoff_slacks(facts)
            flow_ends = read_endpoint_slacks(os.path.join(arguments.flow, f"{check}_{corner}_ends.rpt"),
                                             arguments.flow_scale)
            sources = [
                ("the flow's timer", os.path.join(arguments.flow, f"{check}_{corner}.rpt"), arguments.flow_scale,
                 flow_worst.get((check, corner))),
                ("sign-off", os.path.join(signoff, "timing", arguments.mode, corner, f"{check}.rpt"), 1000.0,
                 signoff_worst[side]),
            ]
            for tool, path, scale, expected in sources:
                if expected is None:
                    raise PathError(f"the flow's worst.tsv gives no {check} slack at {corner}")
                found = worst(parse_reports(path, scale))
                # A report that leaves out the worst path would pass here unnoticed.
                if abs(found["slack"] - expected) > TOLERANCE_PS:
                    raise PathError(f"the worst path in {path} has {found['slack']:.2f} ps, "
                                    f"but the worst {check} slack is {expected:.2f} ps")
                pin = endpoint_pin(found)
                other = signoff_slacks[side].get(pin) if tool != "sign-off" else flow_ends.get(pin)
                other_tool = "sign-off" if tool != "sign-off" else "the flow's timer"
                lines.append(f"== {check} at {corner}, {tool}: slack {found['slack']:.1f} ({path})")
                lines.append(f"  from {found['start']}")
                lines.append(f"  to {found['end']}, group {found['group']}")
                lines.extend(describe(found))
                lines.append(f"  {other_tool} at {pin}: " +
                             (f"{other:.1f}" if other is not None else "no slack found for this pin"))
                note = notes.get((level, check, pin))
                if note and (check, pin) in noted:
                    lines.append("  Limit and next step as above.")
                elif note:
                    noted.add((check, pin))
                    lines.extend(f"  {line}" if line else "" for line in note.splitlines())
                else:
                    lines.append(f"  Not reviewed: no note for [{level} {check} {pin}].")
                    unreviewed.add(f"[{level} {check} {pin}]")
                lines.append("")
    except (PathError, ExcerptError) as error:
        print(f"worst paths {level}: FAIL: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    for key in sorted(unreviewed):
        print(f"worst paths {level}: no note for {key}", file=sys.stderr)
    print(f"worst paths {level}: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
