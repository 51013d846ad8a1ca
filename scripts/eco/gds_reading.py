import re

import klayout.db as db


def layer_names(path, fail):
    """The kit's name of each layer and datatype, from the layer properties file."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the layer names: {error}")
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match and name.split()[3:]:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:])
    if not names:
        fail(f"{path} names no layer")
    return names


def read_stream(path, fail):
    """A stream that has exactly one top cell, and that cell."""
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, so the check cannot run")
    return layout, tops[0]
