#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold")
ITEM = re.compile(r"^(-?[0-9.e+-]+) ns \(at least [^)]*\), (.*)$")


def slack_table(path):
    """Each setup and hold item of sign-off's slack check: mode, corner, slack in ps and path."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"signoff slack: cannot read {path}: {error}")
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        raise SystemExit(f"signoff slack: {path} has no slack check")
    rows = []
    for item in check["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in CHECKS:
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise SystemExit(f"signoff slack: {path}: unreadable item {item['name']}: {item['text']}")
        rows.append((kind, mode, corner, float(match.group(1)) * 1e3, match.group(2), item["status"]))
    return report.get("name", path), report.get("verdict", "?"), rows


def main():
    parser = argparse.ArgumentParser(description="Sign-off's setup and hold slack by mode and corner.")
    parser.add_argument("report", nargs="+", help="sign-off's report.json of each level")
    arguments = parser.parse_args()
    for path in arguments.report:
        name, verdict, rows = slack_table(path)
        print(f"{name} ({verdict}, {path})")
        print(f"  {'check':<13} {'mode':<6} {'corner':<6} {'slack_ps':>9}  path")
        for kind, mode, corner, slack, where, status in sorted(rows, key=lambda row: (row[0], row[1], row[2])):
            print(f"  {kind:<13} {mode:<6} {corner:<6} {slack:9.1f}  {where}{'' if status == 'pass' else '  (' + status + ')'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
