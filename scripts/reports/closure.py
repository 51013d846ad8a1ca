#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

STAGES = "floorplan swap global stitch place clock route eco final"
UNTIMED_STAGES = "floorplan swap stitch"
ROUTED_STAGES = "route eco"

SLACK_LINE = re.compile(r"^(SS|TT|FF) (setup|hold): worst slack \S+ tns \S+$")
AREA_LINE = re.compile(r"^Design area \S+ um\^2 \S+ utilization\.$")
ROUTER_LINE = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
CONGESTION_HEAD = "[INFO GRT-0096] Final congestion report:"

# Sign-off figures of the layout and its timing, in this order. Those marked
# True must be present.
FIGURES = [
    ("setup_slack_ns", True), ("hold_slack_ns", True),
    ("setup_slack_func_SS_ns", True), ("hold_slack_func_FF_ns", True),
    ("clock_latency_ns", False), ("clock_skew_ns", False), ("clock_slew_ps", False), ("port_skew_ns", False),
    ("die_width_um", False), ("die_height_um", False), ("core_area_um2", False),
    ("cell_area_um2", True), ("macro_area_um2", False), ("placed_cells", True),
    ("utilisation_pct", True), ("router_violations", True), ("wire_length_um", False), ("vias", False),
]


class ExcerptError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def slack_groups(lines):
    """Runs of consecutive slack lines, each with the design area line just before it."""
    groups = []
    area = None
    current = None
    for line in lines:
        if AREA_LINE.match(line):
            area = line
            current = None
        elif SLACK_LINE.match(line):
            if current is None:
                current = {"area": area, "slack": []}
                groups.append(current)
                area = None
            current["slack"].append(line)
        elif line.startswith("[WARNING STA-3366]"):
            # The timer's note on nets without parasitics comes at its first
            # query, between the area and the slack it reports.
            current = None
        else:
            current = None
            if line.strip():
                area = None
    return groups


def congestion_table(lines, path):
    for start, line in enumerate(lines):
        if line.strip() == CONGESTION_HEAD:
            break
    else:
        raise ExcerptError(f"{path} has no global-route congestion report ({CONGESTION_HEAD})")
    for end in range(start + 1, min(start + 40, len(lines))):
        if lines[end].startswith("Total"):
            return lines[start:end + 1]
    raise ExcerptError(f"the congestion report in {path} ends before its Total line")


def stage_excerpt(level, stage, build, untimed, routed, congested):
    path = os.path.join(build, level, stage, "run.log")
    lines = read_lines(path)
    out = [f"== {stage}, {path}"]
    groups = slack_groups(lines)
    if stage not in untimed:
        if not groups:
            raise ExcerptError(f"{path} has no timing lines, although the stage times the layout")
        last = groups[-1]
        if last["area"] is None:
            raise ExcerptError(f"{path} gives no design area beside its last timing lines")
        if not any(line.startswith("SS setup:") for line in last["slack"]):
            raise ExcerptError(f"{path}: the last timing lines lack SS setup")
        for number, group in enumerate(groups[:-1], 1):
            out.append(f"earlier in the stage, report {number} of {len(groups)}:")
            out.extend(f"  {line}" for line in ([group["area"]] if group["area"] else []) + group["slack"])
        if len(groups) > 1:
            out.append(f"at the end of the stage, report {len(groups)} of {len(groups)}:")
        out.append(last["area"])
        out.extend(last["slack"])
    else:
        out.append("not timed in this stage")
    if stage == congested:
        out.append("global route:")
        out.extend(congestion_table(lines, path))
    counts = [line for line in lines if ROUTER_LINE.search(line)]
    if stage in routed and not counts:
        raise ExcerptError(f"{path} gives no count of the router's violations")
    if counts:
        out.append(f"router violations after the last iteration: {ROUTER_LINE.search(counts[-1]).group(1)}")
        out.append(counts[-1].strip())
    return out


def format_figure(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return str(value)
    return f"{value:.6f}".rstrip("0").rstrip(".")


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise ExcerptError(f"{path} is not JSON: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ExcerptError(f"{path} has no '{key}'")
    return report


def check_judged(report, path, level, def_path, def_hash):
    """Fail unless sign-off's report judged this layout, since another's would pass unnoticed."""
    judged = {name: digest for name, digest in report["inputs"].items() if name.endswith(f"/{level}.def")}
    if not judged:
        raise ExcerptError(f"{path} names no DEF of {level} among its inputs")
    if def_hash not in judged.values():
        raise ExcerptError(f"{path} judged another layout than {def_path} (sha256 {def_hash[:12]})")


def signoff_excerpt(level, signoff, def_path, def_hash):
    path = os.path.join(signoff, "report.json")
    report = read_report(path)
    check_judged(report, path, level, def_path, def_hash)

    out = [f"== sign-off, {path}", f"verdict {report['verdict']}"]
    checks = report["checks"]
    width = max(len(name) for name in checks)
    for name, check in checks.items():
        status = check.get("status", "?").upper()
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        if items:
            out.append(f"{status:<5} {name:<{width}}  {passed} of {len(items)} items passed")
        else:
            out.append(f"{status:<5} {name:<{width}}  {'; '.join(check.get('notes', []))}")
    figures = report["figures"]
    missing = [name for name, needed in FIGURES if needed and name not in figures]
    if missing:
        raise ExcerptError(f"{path} lacks the figures {', '.join(missing)}")
    out.append("figures:")
    for name, _ in FIGURES:
        if name in figures:
            out.append(f"  {name} = {format_figure(figures[name])}")
    for name in sorted(figures):
        if re.match(r"(setup|hold)_slack_\w+_(SS|TT|FF)_ns$", name) and name not in dict(FIGURES):
            out.append(f"  {name} = {format_figure(figures[name])}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Closure excerpts of one level from a build and its sign-off run.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="sign-off's output folder; default BUILD/signoff/LEVEL")
    parser.add_argument("--stages", default=STAGES, help="the flow's stages in order")
    parser.add_argument("--last", default="final", help="the stage whose layout the level hands off")
    parser.add_argument("--untimed", default=UNTIMED_STAGES, help="stages that print no timing")
    parser.add_argument("--routed", default=ROUTED_STAGES, help="stages that must count the router's violations")
    parser.add_argument("--congestion", default="route", help="the stage whose log has the congestion report")
    parser.add_argument("--target", required=True, help="the make target that writes the file")
    parser.add_argument("--run", default="", help="the run that made the build")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    signoff = arguments.signoff or os.path.join(arguments.build, "signoff", level)

    stages = arguments.stages.split()
    if arguments.last not in stages:
        print(f"closure excerpts {level}: FAIL: {arguments.last} is not among the stages {arguments.stages}",
              file=sys.stderr)
        return 1
    stages = stages[:stages.index(arguments.last) + 1]

    try:
        def_path = os.path.join(arguments.build, level, arguments.last, f"{level}.def")
        def_hash = sha256(def_path)
        run = f"run {arguments.run}" if arguments.run else "a run not named"
        lines = [
            f"Closure of {level}, written by {arguments.target} from {arguments.build}/ of {run}.",
            f"Final layout {def_path}, sha256 {def_hash}.",
            "Stage lines are the flow's own, at the end of each stage's log, from the flow's constraints with every",
            "mode's paths at once, or in the threshold stages the worst over each mode's own constraints; slack in",
            "ps. Sign-off's lines are from its report of the same layout.",
            "",
        ]
        for stage in stages:
            lines.extend(stage_excerpt(level, stage, arguments.build, arguments.untimed.split(),
                                       arguments.routed.split(), arguments.congestion))
            lines.append("")
        lines.extend(signoff_excerpt(level, signoff, def_path, def_hash))
    except ExcerptError as error:
        print(f"closure excerpts {level}: FAIL: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"closure excerpts {level}: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
