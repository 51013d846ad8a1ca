import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "own"))
from layout import LayoutError, read_def
from patch_list import NO_NET, PatchListError, read_patch_list

# Adds the routed wires of the patched nets to a picture's box list, each
# segment as a box 0.5 um wide, from the routing of the final DEF.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--patch-list", required=True)
parser.add_argument("--boxes", required=True, help="box list to append to")
arguments = parser.parse_args()

try:
    nets = {move.after for move in read_patch_list(arguments.patch_list) if move.after != NO_NET}
    layout = read_def(arguments.def_file, {"NETS"})
    statements = layout.statements("NETS")
except (LayoutError, PatchListError) as error:
    sys.exit(f"metal wires: {error}")
units = layout.units
half = 0.25
segments = 0
found = set()
boxes = open(arguments.boxes, "a")
for entry in statements:
    words = entry.split()
    if len(words) < 2 or words[0] != "-":
        continue
    name = words[1].replace("\\", "")
    if name not in nets:
        continue
    found.add(name)
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        x = y = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0]):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x / units, y / units))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            segments += 1
            print(f"wire {min(x0, x1) - half:.3f} {min(y0, y1) - half:.3f} {max(x0, x1) + half:.3f} {max(y0, y1) + half:.3f}",
                  file=boxes)
boxes.close()
missing = nets - found
if missing:
    sys.exit(f"metal wires: the DEF has no net {sorted(missing)[0]} of the patch list")
print(f"picture: {segments} wire segments of {len(found)} patched nets")
