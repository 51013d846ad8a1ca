#!/usr/bin/env python3
import argparse
import re
import sys

LIST_START = re.compile(r"^\s*sources\.(\w+)\s*=\s*\[\s*$")
POINT = re.compile(r'^\s*\[\s*"(\w+)"\s*,\s*(-?\d+(?:\.\d+)?)\s*,\s*(-?\d+(?:\.\d+)?)\s*\]\s*,?\s*$')
TABLE = re.compile(r"^\s*\[\w+\]\s*$")


class BumpError(Exception):
    pass


# BUMP LIST

def read_points(path):
    """Feed points of the committed bump list: [(rail, x, y)]."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BumpError(f"cannot read {path}: {error.strerror}")
    points = []
    rails = set()
    rail = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if rail is None:
            match = LIST_START.match(line)
            if match:
                rail = match.group(1)
                if rail in rails:
                    raise BumpError(f"{path}:{number}: a second list of {rail}")
                rails.add(rail)
            elif text and not text.startswith("#") and not TABLE.match(line):
                raise BumpError(f"{path}:{number}: cannot read '{text}'")
            continue
        if text == "]":
            rail = None
            continue
        match = POINT.match(line)
        if not match:
            raise BumpError(f"{path}:{number}: cannot read '{text}'")
        points.append((rail, float(match.group(2)), float(match.group(3))))
    if rail is not None:
        raise BumpError(f"{path}: the list of {rail} is not closed, so the file is cut short")
    if rails != {"VDD", "VSS"}:
        raise BumpError(f"{path} lists the rails {sorted(rails)}, not VDD and VSS")
    return points


def group_sites(points, pitch):
    """One site for each group of feed points within half a pitch of each other."""
    sites = []
    for rail, x, y in points:
        for site in sites:
            if abs(site["points"][0][1] - x) < pitch / 2 and abs(site["points"][0][2] - y) < pitch / 2:
                site["points"].append((rail, x, y))
                break
        else:
            sites.append({"points": [(rail, x, y)]})
    # The list gives feed points on the straps under each pad, and drops those
    # beyond a strap's end, so a site's centre is known to half a pad alone.
    for site in sites:
        members = site["points"]
        site["rails"] = sorted({rail for rail, _, _ in members})
        site["x"] = (min(x for _, x, _ in members) + max(x for _, x, _ in members)) / 2
        site["y"] = (min(y for _, _, y in members) + max(y for _, _, y in members)) / 2
    return sites


def lines_of(values, tolerance):
    """Distinct values, each the mean of those within the tolerance of its first."""
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][0] <= tolerance:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [sum(group) / len(group) for group in groups]


def read_site(text):
    try:
        x, y = (float(value) for value in text.split(","))
    except ValueError:
        raise BumpError(f"cannot read the site '{text}' as X,Y in um")
    return x, y


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Sites of a bump grid that are left without a bump, "
                                                 "against the committed bump list.")
    parser.add_argument("--bumps", required=True, help="the committed bump list")
    parser.add_argument("--missing", nargs="+", required=True, metavar="X,Y")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=20.0)
    arguments = parser.parse_args()

    faults = []
    try:
        points = read_points(arguments.bumps)
        sites = group_sites(points, arguments.pitch)
        mixed = [site for site in sites if len(site["rails"]) > 1]
        if mixed:
            raise BumpError(f"the bump at {mixed[0]['x']:.2f},{mixed[0]['y']:.3f} has feed points of both rails")
        rows = lines_of([site["y"] for site in sites], arguments.pad / 2)
        columns = lines_of([site["x"] for site in sites], arguments.pad / 2)
        for name, values in (("rows", rows), ("columns", columns)):
            steps = [high - low for low, high in zip(values, values[1:])]
            if any(abs(step - arguments.pitch) > arguments.pad / 2 for step in steps):
                raise BumpError(f"the {name} of {arguments.bumps} do not stand {arguments.pitch:g} um apart: "
                                f"{', '.join(f'{value:.3f}' for value in values)}")
        listed = []
        for text in arguments.missing:
            x, y = read_site(text)
            if text in [item[0] for item in listed]:
                faults.append(f"{text} is listed twice")
            listed.append((text, x, y))
    except BumpError as error:
        print(f"missing bumps: FAIL: {error}", file=sys.stderr)
        return 1

    half = arguments.pad / 2
    for text, x, y in listed:
        if not any(abs(y - row) <= half for row in rows):
            faults.append(f"{text} lies on no bump row of {arguments.bumps}")
        if not any(abs(x - column) <= half for column in columns):
            faults.append(f"{text} lies in no bump column of {arguments.bumps}")
        inside = [rail for rail, point_x, point_y in points if abs(point_x - x) <= half and abs(point_y - y) <= half]
        if inside:
            faults.append(f"{text} is a bump in {arguments.bumps}, with {len(inside)} {inside[0]} feed points in its pad")

    for row in rows:
        for column in columns:
            taken = any(abs(site["y"] - row) <= half and abs(site["x"] - column) <= half for site in sites)
            named = any(abs(y - row) <= half and abs(x - column) <= half for _, x, y in listed)
            if not taken and not named:
                faults.append(f"the grid of {arguments.bumps} lacks a bump near {column:.1f},{row:.1f}, "
                              f"which the list does not name")

    if faults:
        for fault in faults:
            print(f"missing bumps: {fault}", file=sys.stderr)
        print(f"missing bumps: FAIL: {len(faults)} fault{'s' if len(faults) > 1 else ''} in the list of "
              f"{len(listed)} sites", file=sys.stderr)
        return 1
    print(f"missing bumps: PASS: {len(listed)} sites ({' '.join(text for text, _, _ in listed)}) are the holes of "
          f"{arguments.bumps}, which holds {len(sites)} bumps on {len(rows)} rows by {len(columns)} columns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
