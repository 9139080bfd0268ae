"""LEF and DEF readers for the layout checks in this folder."""

import gzip
import re

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
INTEGER = re.compile(r"-?\d+$")

# Reserved tracks (flow/make_tracks.tcl): every third M7 track, x = 0.016 +
# 0.192 k um from the die's west edge, for the DRAM read-data buses.
M7_LAYER = "M7"
M7_FIRST_UM = 0.016
M7_STEP_UM = 0.192


class LayoutError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None


# LEF
def lef_lines(path):
    """Lines of a LEF file as word lists, with comments, quoted property
    strings (LEF58 properties hold words such as SPACING and END) and mask
    numbers taken out."""
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"\bMASK\s+\d+", " ", text)
    for raw in text.splitlines():
        words = raw.split("#", 1)[0].split()
        if words:
            yield words


def read_lef(paths, library=None):
    """Layers, vias and macros of LEF files, in microns."""
    library = library or {"layers": {}, "vias": {}, "macros": {}, "sites": {}}
    for path in paths:
        block = None
        name = None
        pin = None
        layer = None
        table = False
        for words in lef_lines(path):
            key = words[0]
            if block is None:
                if key in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE", "PROPERTYDEFINITIONS",
                           "NONDEFAULTRULE", "SPACING", "UNITS"):
                    block = key
                    name = words[1] if len(words) > 1 else key
                    if key == "LAYER":
                        library["layers"][name] = {"type": None, "width": None, "spacing": [],
                                                   "pitch": None}
                    elif key == "VIA":
                        library["vias"][name] = []
                    elif key == "MACRO":
                        library["macros"][name] = {"class": None, "size": None, "pins": {}}
                    elif key == "SITE":
                        library["sites"][name] = None
                    pin = None
                    layer = None
                    table = False
                continue
            if key == "END" and (len(words) == 1 and block in ("SPACING", "UNITS")
                                 or words[1:2] == [name]):
                if block == "MACRO" and library["macros"][name]["size"] is None:
                    raise LayoutError(f"{path}: macro {name} has no SIZE")
                block = None
                continue
            if block == "LAYER":
                # Tables (SPACINGTABLE and the like) run over several lines
                # up to their ';' and are not read.
                entry = library["layers"][name]
                if table or words[-1] != ";":
                    table = words[-1] != ";"
                    continue
                if key == "TYPE":
                    entry["type"] = words[1]
                elif key == "WIDTH":
                    entry["width"] = float(words[1])
                elif key == "PITCH":
                    entry["pitch"] = float(words[1])
                elif key == "SPACING" and len(words) > 1 and NUMBER.match(words[1]):
                    entry["spacing"].append(float(words[1]))
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    numbers = [float(w) for w in words[1:] if NUMBER.match(w)]
                    library["vias"][name].append((layer, *numbers[:4]))
                elif key in ("VIARULE", "POLYGON"):
                    raise LayoutError(f"{path}: via {name} uses {key}, which is not read")
            elif block == "SITE" and key == "SIZE":
                library["sites"][name] = (float(words[1]), float(words[3]))
            elif block == "MACRO":
                macro = library["macros"][name]
                if key == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif key == "END" and pin is not None and words[1:2] == [pin]:
                    pin = None
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    numbers = [float(w) for w in words[1:] if NUMBER.match(w)]
                    macro["pins"][pin].append((layer, *numbers[:4]))
        if block is not None:
            raise LayoutError(f"{path}: {block} {name} is not closed")
    return library


# DEF
def def_statements(path, wanted=None, seen=None):
    """Yields (section, words) for every statement of a DEF file, one at a
    time, so a routed DEF of several hundred MB is never held whole. Header
    statements come with section None. With wanted given, statements of other
    sections are skipped without being split. The names of the sections met
    go into seen."""
    section = None
    words = []
    seen = set() if seen is None else seen
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if section is not None and wanted is not None and section not in wanted:
                if line.startswith("END ") and line.split()[1:2] == [section]:
                    section = None
                continue
            parts = line.split()
            if not parts or parts[0].startswith("#"):
                continue
            if not words and parts[0] == "END":
                if section is not None and parts[1:2] == [section]:
                    section = None
                    continue
                if section is None and parts[1:2] == ["DESIGN"]:
                    seen.add("END DESIGN")
                    continue
                raise LayoutError(f"{path}:{number}: unexpected '{line.strip()}'")
            if section is None and not words and parts[0] in DEF_SECTIONS:
                section = parts[0]
                seen.add(section)
                continue
            words.extend(parts)
            if words[-1] == ";":
                yield section, words
                words = []
    if words or section is not None:
        raise LayoutError(f"{path}: ends inside {section or 'a statement'}")
    if "END DESIGN" not in seen:
        raise LayoutError(f"{path}: no END DESIGN, the file is cut short")


def unescape(name):
    return name.replace("\\", "")


def read_components(path, wanted=("COMPONENTS",)):
    """Header, components and placement blockages of a DEF."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "blockages": [],
              "sections": set()}
    for section, words in def_statements(path, set(wanted), design["sections"]):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if INTEGER.match(w)]
                if len(numbers) != 4:
                    raise LayoutError(f"{path}: DIEAREA is not a rectangle")
                design["die"] = tuple(numbers)
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "orient": words[5], "count": (int(words[7]), int(words[9])),
                                       "step": (int(words[11]), int(words[12]))})
        elif section == "COMPONENTS":
            design["components"][unescape(words[1])] = parse_component(words, path)
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                numbers = [int(w) for w in words if INTEGER.match(w)]
                if "RECT" not in words or len(numbers) < 4:
                    raise LayoutError(f"{path}: placement blockage without a rectangle")
                design["blockages"].append(tuple(numbers[-4:]))
    for key in ("units", "die"):
        if design[key] is None:
            raise LayoutError(f"{path}: no {key.upper() if key == 'units' else 'DIEAREA'}")
    missing = set(wanted) - design["sections"]
    if missing:
        raise LayoutError(f"{path}: no {', '.join(sorted(missing))} section")
    return design


def parse_component(words, path):
    component = {"master": words[2], "status": None, "location": None, "orient": None,
                 "halo": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            component["status"] = word
            component["location"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
            index += 6
            continue
        if word == "UNPLACED":
            component["status"] = word
        elif word == "HALO":
            offset = 2 if words[index + 1] == "SOFT" else 1
            component["halo"] = tuple(int(w) for w in words[index + offset:index + offset + 4])
        index += 1
    if component["status"] is None:
        raise LayoutError(f"{path}: component {words[1]} has no placement status")
    return component


def placed_box(component, macro, units):
    """Outline of a placed instance in DEF units."""
    width = round(macro["size"][0] * units)
    height = round(macro["size"][1] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def transform(rect, orient, width, height):
    """A rectangle of a macro's own frame, in the frame of its placed
    outline; width and height are the unrotated size."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    mapping = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (height - y, width - x),
        "FE": lambda x, y: (y, x),
    }
    if orient not in mapping:
        raise LayoutError(f"unknown orientation {orient}")
    points = [mapping[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def placed_supply_pins(library, design, master):
    """The one instance of a macro master, its placed outline and the die
    coordinates (um) of its supply pin shapes:
    (name, outline, {pin: (use, [(layer, x0, y0, x1, y1)])})."""
    found = [(name, c) for name, c in design["components"].items() if c["master"] == master]
    if len(found) != 1:
        raise LayoutError(f"{len(found)} instances of {master} in the DEF, not one")
    name, component = found[0]
    macro = library["macros"].get(master)
    if macro is None:
        raise LayoutError(f"no LEF for {master}")
    if component["location"] is None:
        raise LayoutError(f"{name} is not placed")
    units = design["units"]
    width, height = macro["size"]
    x, y = (value / units for value in component["location"])
    box = transform((0.0, 0.0, width, height), component["orient"], width, height)
    outline = (x + box[0], y + box[1], x + box[2], y + box[3])
    pins = {}
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = macro["pins"].get(pin)
        if not shapes:
            raise LayoutError(f"the {master} LEF has no {pin} shapes")
        placed = []
        for layer, *rect in shapes:
            x0, y0, x1, y1 = transform(rect, component["orient"], width, height)
            placed.append((layer, x + x0, y + y0, x + x1, y + y1))
        pins[pin] = (use, placed)
    return name, outline, pins


def terminal_node(shapes):
    """Where the power grid solver puts an instance terminal's own node: the
    mean of its pin shapes' centres (um). The solver draws the instance's
    current there and ties the node to every shape near its centre."""
    x = sum(shape[1] + shape[3] for shape in shapes) / (2 * len(shapes))
    y = sum(shape[2] + shape[4] for shape in shapes) / (2 * len(shapes))
    return x, y


def union_area(rects):
    """Area covered by a set of rectangles, overlaps counted once."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


# Verdict
def run_check(name, judge):
    """Runs judge(), which prints its figures and returns True on a pass.
    The last line is NAME: PASS or NAME: FAIL; the exit code is 0 on a pass,
    1 on a failed bar and 2 on input that cannot be read."""
    try:
        passed = judge()
    except Exception as error:
        detail = str(error) if isinstance(error, LayoutError) else f"{type(error).__name__}: {error}"
        print(f"{name}: cannot judge the input: {detail}")
        print(f"{name}: FAIL")
        return 2
    print(f"{name}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def std_cell_flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None
