#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"spare_\d+_[a-z]+\d+$")
NO_NET = "-"


class PatchListError(Exception):
    pass


class Move:
    def __init__(self, instance, pin, before, after, number):
        self.instance, self.pin, self.before, self.after, self.number = instance, pin, before, after, number


def plain(name):
    return name.lstrip("\\")


def read_patch_list(path):
    """Every pin move of a metal patch list, in the order given."""
    try:
        stream = open(path)
    except OSError as error:
        raise PatchListError(f"cannot read the patch list {path}: {error.strerror}")
    moves = []
    seen = {}
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise PatchListError(f"{path}:{number}: a move is an instance, a pin and the nets before and "
                                     f"after, not '{line.strip()}'")
            instance, pin, before, after = plain(words[0]), words[1], plain(words[2]), plain(words[3])
            if before == after:
                raise PatchListError(f"{path}:{number}: {instance}/{pin} stays on {before}")
            if (instance, pin) in seen:
                raise PatchListError(f"{path}:{number}: {instance}/{pin} was moved already on line {seen[instance, pin]}")
            seen[instance, pin] = number
            moves.append(Move(instance, pin, before, after, number))
    return moves


def used_spares(moves):
    """The spare cells that a patch list takes, in name order."""
    return sorted({move.instance for move in moves if SPARE.match(move.instance)})


def main():
    parser = argparse.ArgumentParser(description="Check a metal patch list and write its moves or the spare cells "
                                     "that it uses.")
    parser.add_argument("patch_list")
    parser.add_argument("--used-spares", help="file for the used spares' names, one a line")
    parser.add_argument("--moves", help="file for the checked moves, one a line as instance, pin and the nets "
                        "before and after")
    arguments = parser.parse_args()
    if not arguments.used_spares and not arguments.moves:
        parser.error("give --used-spares, --moves or both")
    try:
        moves = read_patch_list(arguments.patch_list)
    except PatchListError as error:
        print(f"patch list: FAIL: {error}", file=sys.stderr)
        return 1
    if arguments.used_spares:
        with open(arguments.used_spares, "w") as stream:
            stream.write("".join(f"{name}\n" for name in used_spares(moves)))
    if arguments.moves:
        with open(arguments.moves, "w") as stream:
            stream.write("".join(f"{move.instance} {move.pin} {move.before} {move.after}\n" for move in moves))
    return 0


if __name__ == "__main__":
    sys.exit(main())
