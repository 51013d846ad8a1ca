#!/usr/bin/env python3
"""Choose the centres of the spare-cell clusters over a level's placed cells.

Clusters start at the cells farthest from every chosen centre, and each
centre then moves to the middle of the cells nearest it, which lowers the
largest distance from a cell to its cluster. With --distance, clusters are
added until that largest distance, less the margin, is met.
"""
import argparse
import math
import sys

ROUNDS = 30


def fail(message):
    sys.exit(f"spare_sites: {message}")


def read_cells(path):
    cells = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                cells.append((float(fields[0]), float(fields[1])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: expected x and y in um")
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def nearest(cell, centres):
    return min(range(len(centres)), key=lambda index: math.dist(cell, centres[index]))


def largest_distance(cells, centres):
    return max(min(math.dist(cell, centre) for centre in centres) for cell in cells)


def farthest_first(cells, count):
    mean = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
    centres = [min(cells, key=lambda cell: math.dist(cell, mean))]
    distances = [math.dist(cell, centres[0]) for cell in cells]
    while len(centres) < count:
        far = max(range(len(cells)), key=lambda index: distances[index])
        centres.append(cells[far])
        distances = [min(old, math.dist(cell, cells[far])) for old, cell in zip(distances, cells)]
    return centres


def centre_clusters(cells, count):
    centres = farthest_first(cells, count)
    for _ in range(ROUNDS):
        members = [[] for _ in centres]
        for cell in cells:
            members[nearest(cell, centres)].append(cell)
        moved = []
        for centre, group in zip(centres, members):
            if not group:
                moved.append(centre)
                continue
            xs = [x for x, _ in group]
            ys = [y for _, y in group]
            moved.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
        if moved == centres:
            break
        centres = moved
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells", help="x and y of each placed cell's centre in um, one cell a line")
    parser.add_argument("--clusters", type=int, required=True, help="clusters to place, at least")
    parser.add_argument("--distance", type=float, help="largest distance from a cell to its cluster, in um")
    parser.add_argument("--margin", type=float, default=0.0, help="room left for legalization, in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    count = args.clusters
    if count < 1:
        fail("at least one cluster is needed")
    while True:
        centres = centre_clusters(cells, count)
        worst = largest_distance(cells, centres)
        if args.distance is None or worst <= args.distance - args.margin:
            break
        if count >= len(cells):
            fail(f"no number of clusters keeps every cell within {args.distance - args.margin:.1f} um")
        count += 1
    with open(args.output, "w") as stream:
        for x, y in centres:
            stream.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_sites: {count} clusters over {len(cells)} cells, largest distance {worst:.1f} um")


if __name__ == "__main__":
    main()
