import re

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class LayoutError(Exception):
    pass


# LEF

def lef_lines(stream):
    """Each line of a LEF outside its property definitions, with its number and words, comments left out."""
    properties = False
    for number, line in enumerate(stream, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            properties = words[0] != "END"
        elif not properties:
            yield number, line, words


def read_lef(paths):
    """Class, width and height of every macro, and width and height of every site, in um."""
    macros, sites = {}, {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        with stream:
            kind = name = None
            found = {}
            for _, line, words in lef_lines(stream):
                if name is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name, found = words[0], words[1], {}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if "size" not in found or (kind == "MACRO" and "class" not in found):
                        raise LayoutError(f"{path}: {kind.lower()} {name} has no size or class")
                    if kind == "MACRO":
                        macros[name] = (found["class"], *found["size"])
                    else:
                        sites[name] = found["size"]
                    kind = name = None
                elif words[0] == "CLASS" and "class" not in found:
                    found["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and "size" not in found:
                    if len(words) < 4 or words[2] != "BY":
                        raise LayoutError(f"{path}: cannot read the size of {name}: {line.strip()}")
                    found["size"] = (float(words[1]), float(words[3]))
    return macros, sites


# DEF

class Component:
    def __init__(self, name, master, status, x, y, orientation, text):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orientation = x, y, orientation
        self.text = text


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.sections = {}
        self.counts = {}
        self.ended = False

    def statements(self, section):
        """Each statement of a section that was read, from its dash to its semicolon."""
        if section not in self.sections:
            raise LayoutError(f"{self.path} has no {section} section")
        return [text for _, text in self.sections[section]]

    def components(self):
        """Every component, with its place in DEF units where it has one."""
        found = []
        if "COMPONENTS" not in self.sections:
            raise LayoutError(f"{self.path} has no COMPONENTS section")
        for number, text in self.sections["COMPONENTS"]:
            fields = text.split()
            if len(fields) < 3:
                raise LayoutError(f"{self.path}:{number}: cannot read the component '{text[:80]}'")
            where = PLACEMENT.search(text)
            if where is None:
                found.append(Component(fields[1], fields[2], None, None, None, None, text))
            else:
                found.append(Component(fields[1], fields[2], where.group(1), int(where.group(2)),
                                       int(where.group(3)), where.group(4), text))
        return found

    def placement_blockages(self):
        """Rectangles of every placement blockage, in DEF units."""
        rects = []
        for number, text in self.sections.get("BLOCKAGES", []):
            if not re.match(r"-\s*PLACEMENT\b", text):
                continue
            if "POLYGON" in text:
                raise LayoutError(f"{self.path}:{number}: a placement blockage is a polygon, which is not read")
            found = [tuple(int(value) for value in rect) for rect in RECT.findall(text)]
            if not found:
                raise LayoutError(f"{self.path}:{number}: cannot read the placement blockage '{text[:80]}'")
            rects += found
        return rects


def read_def(path, sections, complete=False):
    """The header and the statements of the named sections, up to the last of them or, if complete, to END DESIGN."""
    try:
        stream = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    layout = Layout(path)
    wanted = set(sections)
    current = None
    parts, start, blank = [], 0, True
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # HEADER
            if current is None:
                if words[0] in SECTIONS:
                    current = words[0]
                    if current in wanted:
                        layout.sections[current] = []
                        if len(words) > 1 and words[1].isdigit():
                            layout.counts[current] = int(words[1])
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    layout.die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    if len(words) < 10 or words[6] != "DO" or words[8] != "BY":
                        raise LayoutError(f"{path}:{number}: cannot read the row: {line.strip()}")
                    layout.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0,
                                        int(words[12]) if len(words) > 12 and words[10] == "STEP" else 0))
                elif words[:2] == ["END", "DESIGN"]:
                    layout.ended = True
                    break
                continue

            # SECTIONS
            if (words[0] == "END" and len(words) > 1 and words[1] == current) or (
                    current == "BEGINEXT" and words[0] == "ENDEXT"):
                if not blank:
                    raise LayoutError(f"{path}:{start}: the statement '{' '.join(parts).strip()[:80]}' has no semicolon")
                parts, blank = [], True
                if current in wanted:
                    wanted.discard(current)
                    if not wanted and not complete:
                        break
                current = None
                continue
            if current not in layout.sections:
                continue

            # Statements run from a dash to a semicolon over any number of
            # lines. Lines are joined with one space and keep their own
            # spacing, which the flat DEF copies.
            text = line.rstrip("\n")
            if blank:
                start = number
            if ";" not in text:
                parts.append(text)
                blank = False
                continue
            pieces = text.split(";")
            for piece in pieces[:-1]:
                statement = " ".join(parts + [piece]).strip()
                parts = []
                if not statement:
                    continue
                if not statement.startswith("-"):
                    raise LayoutError(f"{path}:{start}: cannot read the statement '{statement[:80]}'")
                layout.sections[current].append((start, statement))
                start = number
            parts = [pieces[-1]]
            blank = not pieces[-1].strip()

    if complete and not layout.ended:
        raise LayoutError(f"{path} ends before END DESIGN")
    if layout.units is None:
        raise LayoutError(f"{path} has no UNITS line")
    return layout
