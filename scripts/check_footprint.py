#!/usr/bin/env python3
import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

DIFFERENCES_SHOWN = 5
GROUPS = ("die area", "pins", "macros", "abstract macro", "abstract pins", "abstract obstructions")
DEF_SECTIONS = ("COMPONENTS", "PINS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION"}
MACRO_STATEMENTS = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY")
ORDER_GROUPS = ("pins", "supply pins", "pin edges", "pin order", "macros", "abstract macro", "abstract pins",
                "abstract supply pins", "abstract pin edges", "abstract pin order", "abstract obstruction layers")
ORDER_LISTS = ("die", "pin places", "macro places", "abstract die", "abstract pin places")
EDGES = ("west", "east", "north", "south")
SUPPLY_USES = {"POWER", "GROUND"}

# Each DEF orientation places a shape's offset (x, y) at (a x + b y, c x + d y)
# from the pin's point
PIN_ORIENTATIONS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
                    "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0)}


class ParseError(Exception):
    pass


# DEF STATEMENTS

def def_integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"{where}: '{token}' is not an integer")


def def_point(tokens, index, where):
    """Reads ( x y ) at index; returns it as text and the index after it."""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise ParseError(f"{where}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    x = def_integer(tokens[index + 1], where)
    y = def_integer(tokens[index + 2], where)
    return f"( {x} {y} )", index + 4


def def_placement(tokens, index, where):
    status = tokens[index]
    if status == "UNPLACED":
        return status, index + 1
    point, index = def_point(tokens, index + 1, where)
    if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
        raise ParseError(f"{where}: no orientation after {status} {point}")
    return f"{status} {point} {tokens[index]}", index + 1


def def_pin(tokens, where):
    """One statement of the PINS section, without its '- ' and ';'."""
    pin = {"name": tokens[0], "net": "", "special": "no", "direction": "", "use": ""}
    ports = []
    index = 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError(f"{where}: expected '+' and a keyword at '{' '.join(tokens[index:index + 3])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE") and index < len(tokens):
            pin[keyword.lower()] = tokens[index]
            index += 1
            continue
        if keyword == "SPECIAL":
            pin["special"] = "yes"
            continue
        if keyword == "PORT" or not ports:
            ports.append({"shapes": [], "placement": "none"})
            if keyword == "PORT":
                continue
        if keyword in ("LAYER", "POLYGON", "VIA") and index < len(tokens):
            words = [keyword, tokens[index]]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                words += tokens[index:index + 2]
                index += 2
            points = 0
            while index < len(tokens) and tokens[index] == "(":
                point, index = def_point(tokens, index, where)
                words.append(point)
                points += 1
            least, most = {"LAYER": (2, 2), "VIA": (1, 1), "POLYGON": (3, points)}[keyword]
            if not least <= points <= most:
                raise ParseError(f"{where}: {keyword} {words[1]} of pin {pin['name']} has {points} points")
            ports[-1]["shapes"].append(" ".join(words))
        elif keyword in PLACEMENTS:
            ports[-1]["placement"], index = def_placement(tokens, index - 1, where)
        else:
            raise ParseError(f"{where}: pin {pin['name']} has a keyword that this check does not read: {keyword}")
    for number, port in enumerate(ports, 1):
        prefix = f"port {number} " if len(ports) > 1 else ""
        pin[prefix + "shapes"] = tuple(sorted(port["shapes"]))
        pin[prefix + "placement"] = port["placement"]
    return pin


def def_component(tokens, where):
    """One macro statement of the COMPONENTS section, without its '- ' and ';'."""
    if len(tokens) < 2:
        raise ParseError(f"{where}: a component statement needs a name and a master")
    component = {"name": tokens[0], "master": tokens[1], "placement": None}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError(f"{where}: expected '+' and a keyword at '{' '.join(tokens[index:index + 3])}'")
        keyword = tokens[index + 1]
        if keyword in PLACEMENTS or keyword == "UNPLACED":
            component["placement"], index = def_placement(tokens, index + 1, where)
        elif keyword in COMPONENT_OPTIONS:
            index += 3
        else:
            raise ParseError(f"{where}: component {tokens[0]} has a keyword that this check does not read: {keyword}")
    if component["placement"] is None:
        raise ParseError(f"{where}: component {tokens[0]} has no placement")
    return component


# DEF FILE
# The file is read line by line and left as soon as the header, the
# components and the pins are in, so the nets are never read. Its tail is
# read first, so that a file cut short fails even though its end is skipped.

def def_header(layout, tokens, where):
    if tokens[0] == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5 or tokens[4] != ";":
            raise ParseError(f"{where}: cannot read the UNITS statement")
        layout["units"] = def_integer(tokens[3], where)
    else:
        if tokens[-1] != ";":
            raise ParseError(f"{where}: the DIEAREA statement goes on past its line")
        points = []
        index = 1
        while index < len(tokens) - 1:
            point, index = def_point(tokens, index, where)
            points.append(point)
        if len(points) < 2:
            raise ParseError(f"{where}: DIEAREA has {len(points)} points")
        layout["die"] = " ".join(points)


def read_def(path, macro_masters):
    with open(path, "rb") as binary:
        binary.seek(0, os.SEEK_END)
        binary.seek(max(0, binary.tell() - 4096))
        if binary.read().decode("ascii", "replace").split()[-2:] != ["END", "DESIGN"]:
            raise ParseError(f"{path}: does not end with END DESIGN")

    layout = {"units": None, "die": None, "pins": [], "macros": {}}
    declared = {}
    counted = {}
    section = None
    statement = None
    skipping = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            where = f"{path}:{number}"
            if section is None:
                if line.startswith(("UNITS ", "DIEAREA ")):
                    def_header(layout, line.split(), where)
                elif line.startswith(DEF_SECTIONS):
                    tokens = line.split()
                    if tokens[0] not in DEF_SECTIONS:
                        continue
                    if len(tokens) != 3 or tokens[2] != ";" or tokens[0] in declared:
                        raise ParseError(f"{where}: cannot read the {tokens[0]} section header")
                    section = tokens[0]
                    declared[section] = def_integer(tokens[1], where)
                    counted[section] = 0
                elif line.startswith("END DESIGN"):
                    break
                continue

            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("END "):
                if stripped.split() != ["END", section] or statement is not None or skipping:
                    raise ParseError(f"{where}: '{stripped}' inside a statement of the {section} section")
                section = None
                if len(declared) == len(DEF_SECTIONS) and layout["units"] and layout["die"]:
                    break
                continue

            if statement is None and not skipping:
                if not stripped.startswith("- "):
                    raise ParseError(f"{where}: cannot read '{stripped[:60]}' in the {section} section")
                counted[section] += 1
                if section == "COMPONENTS":
                    fields = stripped.split(None, 3)
                    if len(fields) < 3:
                        raise ParseError(f"{where}: cannot read component '{stripped[:60]}'")
                    if fields[2] not in macro_masters:
                        skipping = not stripped.endswith(";")
                        continue
                statement = []
                start = where
                stripped = stripped[2:]
            elif not stripped.startswith("+"):
                raise ParseError(f"{where}: cannot read '{stripped[:60]}' in the {section} section")
            elif skipping:
                skipping = not stripped.endswith(";")
                continue

            statement += stripped.split()
            if statement[-1] == ";":
                if section == "PINS":
                    layout["pins"].append(def_pin(statement[:-1], start))
                else:
                    component = def_component(statement[:-1], start)
                    if component["name"] in layout["macros"]:
                        raise ParseError(f"{start}: component {component['name']} appears twice")
                    layout["macros"][component["name"]] = component
                statement = None

    if section is not None:
        raise ParseError(f"{path}: the file ends inside the {section} section")
    for name in ("units", "die"):
        if layout[name] is None:
            raise ParseError(f"{path}: no {name.upper() if name == 'units' else 'DIEAREA'} statement")
    for name in DEF_SECTIONS:
        if name not in declared:
            raise ParseError(f"{path}: no {name} section")
        if counted[name] != declared[name]:
            raise ParseError(f"{path}: the {name} section declares {declared[name]} and holds {counted[name]}")
    if not layout["macros"]:
        raise ParseError(f"{path}: no component of master {', '.join(sorted(macro_masters))}")
    return layout


# LEF FILE

def lef_number(token, where):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise ParseError(f"{where}: '{token}' is not a number")
    return format(value.normalize(), "f") if value else "0"


class LefTokens:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as text:
            for number, line in enumerate(text, 1):
                for token in line.split("#", 1)[0].split():
                    self.tokens.append((token, number))
        self.index = 0

    def more(self):
        return self.index < len(self.tokens)

    def where(self):
        number = self.tokens[self.index][1] if self.more() else "end"
        return f"{self.path}:{number}"

    def peek(self):
        if not self.more():
            raise ParseError(f"{self.path}: the file ends inside a MACRO")
        return self.tokens[self.index][0]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        """The tokens up to the next ';', without it."""
        tokens = []
        while self.peek() != ";":
            tokens.append(self.next())
        self.index += 1
        return tokens

    def end(self, name=None):
        where = self.where()
        found = [self.next()] + ([self.next()] if name else [])
        if found != ["END"] + ([name] if name else []):
            raise ParseError(f"{where}: expected END{' ' + name if name else ''}, found {' '.join(found)}")


def lef_shapes(tokens):
    """LAYER, RECT and POLYGON statements up to the END of a PORT or OBS."""
    shapes = []
    layer = None
    while tokens.peek() != "END":
        where = tokens.where()
        statement = tokens.statement()
        if statement[:1] == ["LAYER"] and len(statement) >= 2:
            layer = " ".join(statement[1:])
            continue
        if statement[:1] not in (["RECT"], ["POLYGON"]) or layer is None:
            raise ParseError(f"{where}: cannot read '{' '.join(statement)}' here")
        words = statement[:1]
        values = statement[1:]
        if values[:1] == ["MASK"]:
            words += values[:2]
            values = values[2:]
        if (statement[0] == "RECT" and len(values) != 4) or (statement[0] == "POLYGON" and (len(values) < 6 or len(values) % 2)):
            raise ParseError(f"{where}: {statement[0]} has {len(values)} coordinates")
        words += [lef_number(value, where) for value in values]
        shapes.append(f"LAYER {layer} " + " ".join(words))
    tokens.end()
    return tuple(sorted(shapes))


def lef_pin(tokens, name):
    pin = {"name": name, "direction": "", "use": "", "shape": ""}
    ports = []
    while tokens.peek() != "END":
        where = tokens.where()
        if tokens.peek() == "PORT":
            tokens.next()
            ports.append(lef_shapes(tokens))
            continue
        statement = tokens.statement()
        if statement[:1] in (["DIRECTION"], ["USE"], ["SHAPE"]) and len(statement) >= 2:
            pin[statement[0].lower()] = " ".join(statement[1:])
        else:
            raise ParseError(f"{where}: pin {name} has a statement that this check does not read: {' '.join(statement)}")
    tokens.end(name)
    if not ports:
        raise ParseError(f"{tokens.where()}: pin {name} has no PORT")
    for number, shapes in enumerate(ports, 1):
        pin[f"port {number} shapes" if len(ports) > 1 else "shapes"] = shapes
    return pin


def lef_macro(tokens):
    name = tokens.next()
    macro = {"header": {"MACRO": name}, "pins": [], "obstructions": None}
    while tokens.peek() != "END":
        where = tokens.where()
        keyword = tokens.next()
        if keyword == "PIN":
            macro["pins"].append(lef_pin(tokens, tokens.next()))
        elif keyword == "OBS":
            if macro["obstructions"] is not None:
                raise ParseError(f"{where}: a second OBS section")
            macro["obstructions"] = lef_shapes(tokens)
        elif keyword in MACRO_STATEMENTS and keyword not in macro["header"]:
            values = tokens.statement()
            if keyword in ("ORIGIN", "SIZE", "FOREIGN"):
                values = [value if value in ("BY", name) or value[0] not in "-.0123456789" else lef_number(value, where)
                          for value in values]
            macro["header"][keyword] = " ".join(values)
        else:
            raise ParseError(f"{where}: cannot read '{keyword}' in MACRO {name}")
    tokens.end(name)
    for required in ("CLASS", "SIZE"):
        if required not in macro["header"]:
            raise ParseError(f"{tokens.path}: MACRO {name} has no {required}")
    if not macro["pins"]:
        raise ParseError(f"{tokens.path}: MACRO {name} has no PIN")
    if macro["obstructions"] is None:
        raise ParseError(f"{tokens.path}: MACRO {name} has no OBS section")
    return macro


def read_lef(path):
    tokens = LefTokens(path)
    macros = []
    while tokens.more():
        keyword = tokens.next()
        if keyword == "PROPERTYDEFINITIONS":
            while tokens.more() and tokens.tokens[tokens.index][0] != "PROPERTYDEFINITIONS":
                tokens.next()
            tokens.index += 1
        elif keyword == "MACRO":
            macros.append(lef_macro(tokens))
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} MACRO blocks, not one")
    return macros[0]


# COMPARISON

class Report:
    def __init__(self, side="grade"):
        self.side = side
        self.width = max(len("reference"), len(side))
        self.lines = []
        self.compared = 0
        self.differing = 0
        self.unread = 0
        self.listed = 0
        self.changed = 0

    def line(self, text):
        self.lines.append(text)
        print(text)

    def group(self, name, summary, differences):
        self.compared += 1
        if differences:
            self.differing += 1
        self.line(f"{'fail' if differences else 'pass'} {name}: {summary}")
        for reference, grade in differences[:DIFFERENCES_SHOWN]:
            self.line(f"    {'reference':<{self.width}} {reference}")
            self.line(f"    {self.side:<{self.width}} {grade}")
        if len(differences) > DIFFERENCES_SHOWN:
            self.line(f"    and {len(differences) - DIFFERENCES_SHOWN} more")

    def listing(self, name, changed, summary, details=()):
        self.listed += 1
        if changed:
            self.changed += 1
        self.line(f"{'changed' if changed else 'unchanged'} {name}: {summary}")
        for detail in details:
            self.line(f"    {detail}")

    def unreadable(self, text):
        self.unread += 1
        self.line(f"fail {text}")


def text_of(value):
    return "; ".join(value) if isinstance(value, tuple) else str(value)


def item_difference(label, ours, theirs):
    """Both sides of a differing item, named, with only the fields that differ."""
    if ours is None or theirs is None:
        fields = list(ours or theirs)
    else:
        fields = [key for key in dict.fromkeys(list(ours) + list(theirs)) if ours.get(key) != theirs.get(key)]
    fields = [key for key in fields if key != "name"]
    return tuple(f"{label}{side['name']}: " + ", ".join(f"{key} {text_of(side.get(key, 'none'))}" for key in fields)
                 if side else f"{label}none" for side in (ours, theirs))


def compare_in_order(report, name, reference, grade):
    total = max(len(reference), len(grade))
    differences = []
    for index in range(total):
        ours = reference[index] if index < len(reference) else None
        theirs = grade[index] if index < len(grade) else None
        if ours != theirs:
            differences.append(item_difference(f"pin {index + 1} ", ours, theirs))
    counts = f"{len(reference)} in the reference and {len(grade)} in the grade, " if len(reference) != len(grade) else ""
    report.group(name, f"{counts}{total - len(differences)} of {total} equal in order", differences)


def compare_layouts(report, reference, grade):
    differences = []
    for key, title in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if reference[key] != grade[key]:
            differences.append((f"{title} {reference[key]}", f"{title} {grade[key]}"))
    report.group("die area", f"{reference['die']} at {reference['units']} per micron, "
                 f"{'differs' if differences else 'equal'}", differences)

    compare_in_order(report, "pins", reference["pins"], grade["pins"])

    names = sorted(set(reference["macros"]) | set(grade["macros"]))
    differences = [item_difference("", reference["macros"].get(name), grade["macros"].get(name))
                   for name in names if reference["macros"].get(name) != grade["macros"].get(name)]
    masters = ", ".join(sorted({macro["master"] for macro in reference["macros"].values()}))
    report.group("macros", f"{len(names) - len(differences)} of {len(names)} {masters} equal", differences)


def compare_statements(report, reference, grade, statements):
    differences = [(f"{statement} {reference['header'].get(statement, 'none')}",
                     f"{statement} {grade['header'].get(statement, 'none')}")
                   for statement in statements if reference["header"].get(statement) != grade["header"].get(statement)]
    absent = [statement for statement in statements if statement not in reference["header"]]
    report.group("abstract macro", f"{len(statements) - len(differences)} of {len(statements)} statements equal"
                 + (f" ({', '.join(absent)} absent in both)" if absent and not differences else ""), differences)


def compare_abstracts(report, reference, grade):
    compare_statements(report, reference, grade, ("MACRO",) + MACRO_STATEMENTS)

    compare_in_order(report, "abstract pins", reference["pins"], grade["pins"])

    ours = list(reference["obstructions"])
    theirs = list(grade["obstructions"])
    missing = list(ours)
    extra = []
    for shape in theirs:
        if shape in missing:
            missing.remove(shape)
        else:
            extra.append(shape)
    differences = [(shape, "none") for shape in missing] + [("none", shape) for shape in extra]
    total = max(len(ours), len(theirs))
    layers = len({shape.split()[1] for shape in ours})
    report.group("abstract obstructions", f"{total - max(len(missing), len(extra))} of {total} shapes on "
                 f"{layers} layers equal", differences)


# ORDER COMPARISON
# A derivative with its own outline keeps the reference's pins, their edges,
# layers and order along each edge, its supply pins, macro masters and the
# layers that its abstract obstructs. Die size and places are listed only.

def microns(value):
    return format(value.normalize(), "f") if value else "0"


def signed(text):
    return text if text.startswith("-") else "+" + text


def area_text(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def box_of(points):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def def_values(text):
    """The numbers inside the ( x y ) points of a statement."""
    values = []
    inside = False
    for word in text.split():
        if word in ("(", ")"):
            inside = word == "("
        elif inside:
            values.append(int(word))
    return values


def rectangle(points, what):
    """A die given by two corners, or by four that make a rectangle."""
    box = box_of(points)
    corners = {(x, y) for x in box[0::2] for y in box[1::2]}
    if len(points) != 2 and set(points) != corners:
        raise ParseError(f"the {what} is not a rectangle, so its edges are not defined")
    return box


def unique(pins):
    seen = set()
    twice = sorted({pin["name"] for pin in pins if pin["name"] in seen or seen.add(pin["name"])})
    if twice:
        raise ParseError(f"pin {', '.join(twice)} appears twice")
    return pins


def def_pin_places(layout):
    """The die and every pin's layers and box, in microns."""
    scale = Decimal(layout["units"])
    values = def_values(layout["die"])
    die = tuple(Decimal(value) / scale for value in rectangle(list(zip(values[::2], values[1::2])), "DIEAREA"))
    pins = []
    for pin in layout["pins"]:
        layers = set()
        corners = []
        shapes = 0
        for key in [key for key in pin if key.endswith("shapes")]:
            placement = pin[key[:-len("shapes")] + "placement"].split()
            if placement[0] not in PLACEMENTS:
                raise ParseError(f"pin {pin['name']} is not placed")
            a, b, c, d = PIN_ORIENTATIONS[placement[-1]]
            x, y = def_values(" ".join(placement))
            for shape in pin[key]:
                words = shape.split()
                if words[0] == "VIA":
                    raise ParseError(f"pin {pin['name']} has a VIA shape, whose extent this check does not read")
                layers.add(words[1])
                offsets = def_values(shape)
                corners += [(x + a * dx + b * dy, y + c * dx + d * dy) for dx, dy in zip(offsets[::2], offsets[1::2])]
                shapes += 1
        if not corners:
            raise ParseError(f"pin {pin['name']} has no shape")
        pins.append({"name": pin["name"], "direction": pin["direction"], "use": pin["use"],
                     "layers": " ".join(sorted(layers)), "shapes": shapes,
                     "box": tuple(Decimal(value) / scale for value in box_of(corners))})
    return die, unique(pins)


def lef_pin_places(macro):
    """The macro's outline and every pin's layers and box, in microns."""
    if macro["header"].get("ORIGIN", "0 0") != "0 0":
        raise ParseError(f"ORIGIN {macro['header']['ORIGIN']} is not 0 0, and the pin edges are read from 0 0 only")
    size = macro["header"]["SIZE"].split()
    if len(size) != 3 or size[1] != "BY":
        raise ParseError(f"cannot read SIZE {macro['header']['SIZE']}")
    die = (Decimal(0), Decimal(0), Decimal(size[0]), Decimal(size[2]))
    pins = []
    for pin in macro["pins"]:
        layers = set()
        corners = []
        shapes = 0
        for key in [key for key in pin if key.endswith("shapes")]:
            for shape in pin[key]:
                words = shape.split()
                kind = next(index for index, word in enumerate(words) if word in ("RECT", "POLYGON"))
                values = words[kind + 1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                layers.add(words[1])
                values = [Decimal(value) for value in values]
                corners += list(zip(values[::2], values[1::2]))
                shapes += 1
        if not corners:
            raise ParseError(f"pin {pin['name']} has no shape")
        pins.append({"name": pin["name"], "direction": pin["direction"], "use": pin["use"],
                     "layers": " ".join(sorted(layers)), "shapes": shapes, "box": box_of(corners)})
    return die, unique(pins)


def pin_edge(box, die):
    touched = [edge for edge, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                          ("north", box[3] >= die[3]), ("south", box[1] <= die[1])) if touches]
    if len(touched) == 1:
        return touched[0]
    return " and ".join(touched) if touched else "no edge"


def along_edge(box, edge):
    """The pin's center along its edge, y on the west and east edges and x on the north and south."""
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2


def edge_sequences(pins, die):
    sequences = {edge: [] for edge in EDGES}
    for pin in pins:
        edge = pin_edge(pin["box"], die)
        if pin["use"] not in SUPPLY_USES and edge in sequences:
            sequences[edge].append((along_edge(pin["box"], edge), pin["name"]))
    return {edge: sorted(places) for edge, places in sequences.items()}


def shares_place(places, index):
    return places[index][0] == places[index - 1][0]


def shared_places(sequences):
    return sum(1 for places in sequences.values() for index in range(1, len(places)) if shares_place(places, index))


def list_die(report, name, reference, derivative):
    sizes = [(die[2] - die[0], die[3] - die[1]) for die in (reference, derivative)]
    areas = [width * height for width, height in sizes]
    texts = [f"{microns(width)} x {microns(height)} um ({area_text(area)} um2)"
             for (width, height), area in zip(sizes, areas)]
    change = areas[1] - areas[0]
    report.listing(name, reference != derivative,
                   f"{texts[0]} in the reference, {texts[1]} in the {report.side}, "
                   f"{signed(microns(sizes[1][0] - sizes[0][0]))} x {signed(microns(sizes[1][1] - sizes[0][1]))} um "
                   f"and {signed(area_text(change))} um2 ({change / areas[0] * 100:+.1f}%)")


def compare_pin_order(report, prefix, reference, derivative):
    (reference_die, reference_pins), (derivative_die, derivative_pins) = reference, derivative
    list_die(report, prefix + "die", reference_die, derivative_die)
    ours = {pin["name"]: pin for pin in reference_pins}
    theirs = {pin["name"]: pin for pin in derivative_pins}
    names = sorted(set(ours) | set(theirs))

    def fields(pin, keys):
        return {key: pin[key] for key in ("name",) + keys} if pin else None

    # Pin set
    differences = []
    for name in names:
        pair = [fields(table.get(name), ("direction", "use")) for table in (ours, theirs)]
        if pair[0] != pair[1]:
            differences.append(item_difference("pin ", *pair))
    report.group(prefix + "pins", f"{len(ours)} in the reference and {len(theirs)} in the {report.side}, "
                 f"{len(names) - len(differences)} with the same name, direction and use", differences)

    # Supply pins
    supplies = [name for name in names
                if any(table[name]["use"] in SUPPLY_USES for table in (ours, theirs) if name in table)]
    differences = []
    for name in supplies:
        pair = [fields(table.get(name), ("use", "layers")) for table in (ours, theirs)]
        if pair[0] != pair[1]:
            differences.append(item_difference("pin ", *pair))
    if not supplies:
        differences.append(("no supply pin", "no supply pin"))
    report.group(prefix + "supply pins", f"{len(supplies) - len(differences)} of {len(supplies)} present with the "
                 f"reference's use and layers ({', '.join(supplies) or 'none'})", differences)

    # Edges and layers
    signals = [name for name in names
               if name in ours and name in theirs and ours[name]["use"] not in SUPPLY_USES]
    edges = {name: (pin_edge(ours[name]["box"], reference_die), pin_edge(theirs[name]["box"], derivative_die))
             for name in signals}
    differences = []
    for name in signals:
        pair = [f"pin {name}: {edge}, {table[name]['layers']}" for edge, table in zip(edges[name], (ours, theirs))]
        if pair[0] != pair[1] or edges[name][0] not in EDGES:
            differences.append(tuple(pair))
    counts = ", ".join(f"{edge} {sum(1 for pair in edges.values() if pair[0] == edge)}" for edge in EDGES)
    report.group(prefix + "pin edges", f"{len(signals) - len(differences)} of {len(signals)} signal pins on the "
                 f"reference's edge and layers ({counts})", differences)

    # Order along each edge
    # Pins that share a place along an edge have no order between them, so a
    # place shared on one side and not on the other counts as a difference.
    sequences = [edge_sequences(pins, die) for pins, die in
                 ((reference_pins, reference_die), (derivative_pins, derivative_die))]
    differences = []
    unequal = set()
    for edge in EDGES:
        first, second = sequences[0][edge], sequences[1][edge]
        for index in range(max(len(first), len(second))):
            pair = [f"{edge} {index + 1}: " + (f"{places[index][1]} at {microns(places[index][0])}"
                                             if index < len(places) else "none") for places in (first, second)]
            if index >= len(first) or index >= len(second) or first[index][1] != second[index][1]:
                differences.append(tuple(pair))
                unequal.add(edge)
            elif index and shares_place(first, index) != shares_place(second, index):
                differences.append(tuple(text + (", the place of " if shares_place(places, index) else ", after ")
                                         + places[index - 1][1] for text, places in zip(pair, (first, second))))
                unequal.add(edge)
    shared = [shared_places(side) for side in sequences]
    counts = ", ".join(f"{edge} {len(sequences[0][edge])}" for edge in EDGES)
    report.group(prefix + "pin order", f"{len(EDGES) - len(unequal)} of {len(EDGES)} edges in the reference's order "
                 f"({counts})" + (f", {shared[0]} and {shared[1]} places shared by two pins" if any(shared) else ""),
                 differences)

    # Places
    moved = [name for name in signals if ours[name]["box"] != theirs[name]["box"]]
    details = []
    for edge in EDGES:
        texts = []
        for places in (sequences[0][edge], sequences[1][edge]):
            texts.append(f"{len(places)} from {microns(places[0][0])} to {microns(places[-1][0])} um"
                         if places else "none")
        details.append(f"{edge} ({'y' if edge in ('west', 'east') else 'x'}): {texts[0]} in the reference, "
                       f"{texts[1]} in the {report.side}")
    for name in supplies:
        counts = [str(table[name]["shapes"]) if name in table else "none" for table in (ours, theirs)]
        details.append(f"{name}: {counts[0]} shapes in the reference, {counts[1]} in the {report.side}")
    changed = moved or any(ours[name]["box"] != theirs[name]["box"] or ours[name]["shapes"] != theirs[name]["shapes"]
                           for name in supplies if name in ours and name in theirs)
    report.listing(prefix + "pin places", bool(changed), f"{len(moved)} of {len(signals)} signal pins moved", details)


def compare_layout_order(report, reference, derivative, banks_changed=False):
    compare_pin_order(report, "", reference["places"], derivative["places"])

    def fields(macro):
        if macro is None:
            return None
        placement = macro["placement"].split()
        return {"name": macro["name"], "master": macro["master"], "status": placement[0],
                "orientation": placement[-1] if len(placement) > 1 else "none"}

    names = sorted(set(reference["macros"]) | set(derivative["macros"]))
    masters = ", ".join(sorted({macro["master"] for macro in reference["macros"].values()}))

    # A derivative with other banks keeps the reference's bank names and
    # status; their masters and orientations are listed.
    if banks_changed:
        differences = []
        details = []
        for name in names:
            pair = [fields(layout["macros"].get(name)) for layout in (reference, derivative)]
            kept = [None if field is None else {"name": field["name"], "status": field["status"]} for field in pair]
            if kept[0] != kept[1]:
                differences.append(item_difference("", *kept))
            elif pair[0] != pair[1]:
                details.append(f"{name}: {pair[0]['master']} {pair[0]['orientation']} to "
                               f"{pair[1]['master']} {pair[1]['orientation']}")
        report.group("macros", f"{len(names) - len(differences)} of {len(names)} {masters} with the reference's "
                     "name and status", differences)
        report.listing("macro masters and orientations", bool(details),
                       f"{len(details)} of {len(names)} changed", details)
    else:
        differences = []
        for name in names:
            pair = [fields(layout["macros"].get(name)) for layout in (reference, derivative)]
            if pair[0] != pair[1]:
                differences.append(item_difference("", *pair))
        report.group("macros", f"{len(names) - len(differences)} of {len(names)} {masters} with the reference's "
                     "name, master, status and orientation", differences)

    details = []
    for name in [name for name in names if name in reference["macros"] and name in derivative["macros"]]:
        origins = []
        for layout in (reference, derivative):
            placement = layout["macros"][name]["placement"]
            scale = Decimal(layout["units"])
            origins.append("( " + " ".join(microns(Decimal(value) / scale) for value in def_values(placement)) + " )"
                           if placement != "UNPLACED" else "unplaced")
        if origins[0] != origins[1]:
            details.append(f"{name}: {origins[0]} to {origins[1]} um")
    report.listing("macro places", bool(details), f"{len(details)} of {len(names)} moved", details)


def compare_abstract_order(report, reference, derivative):
    compare_statements(report, reference, derivative,
                       ("MACRO",) + tuple(statement for statement in MACRO_STATEMENTS if statement != "SIZE"))
    compare_pin_order(report, "abstract ", reference["places"], derivative["places"])

    layers = [sorted({shape.split()[1] for shape in macro["obstructions"]}) for macro in (reference, derivative)]
    differences = ([(f"layer {layer}", "none") for layer in layers[0] if layer not in layers[1]]
                   + [("none", f"layer {layer}") for layer in layers[1] if layer not in layers[0]])
    common = [layer for layer in layers[0] if layer in layers[1]]
    report.group("abstract obstruction layers", f"{len(common)} of {len(set(layers[0]) | set(layers[1]))} layers "
                 f"obstructed in both ({' '.join(layers[0]) or 'none'})", differences)


def main():
    parser = argparse.ArgumentParser(description="Compare a speed grade's die area, pins, macros and abstract "
                                     "with those of the reference grade.")
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", action="append", help="master of the macro components, repeated for several")
    parser.add_argument("--compare", choices=("equal", "order"), default="equal",
                        help="equal: every item as in the reference (a speed grade); order: the same pins, edges, "
                        "layers, order along each edge, supply pins, macro masters and obstructed layers, with die "
                        "size and places listed (a derivative with its own outline)")
    parser.add_argument("--banks-changed", action="store_true",
                        help="with --compare order: the derivative's banks keep the reference's names and status, "
                        "and their masters and orientations are listed")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    macro_masters = set(arguments.macro or ["fakeram_256x64"])
    order = arguments.compare == "order"

    report = Report("derivative" if order else "grade")
    report.line(f"{'reference':<{report.width}} {arguments.reference_def} {arguments.reference_lef}")
    report.line(f"{report.side:<{report.width}} {arguments.layout_def} {arguments.lef}")
    parsed = {}
    for side, kind, path in (("reference", "DEF", arguments.reference_def), (report.side, "DEF", arguments.layout_def),
                             ("reference", "LEF", arguments.reference_lef), (report.side, "LEF", arguments.lef)):
        role = f"{side} {kind}"
        try:
            content = read_def(path, macro_masters) if kind == "DEF" else read_lef(path)
            if order:
                content["places"] = def_pin_places(content) if kind == "DEF" else lef_pin_places(content)
            parsed[kind, side == "reference"] = content
        except (OSError, UnicodeDecodeError) as error:
            report.unreadable(f"{role}: cannot read {path}: {error}")
        except ParseError as error:
            report.unreadable(f"{role}: {error}")

    if arguments.banks_changed and not order:
        parser.error("--banks-changed needs --compare order")
    layout_order = lambda report, reference, derivative: compare_layout_order(report, reference, derivative,
                                                                              arguments.banks_changed)
    comparisons = ((layout_order, compare_abstract_order) if order else (compare_layouts, compare_abstracts))
    for kind, compare in zip(("DEF", "LEF"), comparisons):
        if (kind, True) in parsed and (kind, False) in parsed:
            compare(report, parsed[kind, True], parsed[kind, False])

    groups = ORDER_GROUPS if order else GROUPS
    title = "footprint order" if order else "footprint"
    failed = report.unread or report.differing or report.compared != len(groups)
    lists = ORDER_LISTS + (("macro masters and orientations",) if arguments.banks_changed else ())
    failed = failed or (order and report.listed != len(lists))
    if failed:
        missing = [f"{count} {text}" for count, text in ((len(groups) - report.compared, "not compared"),
                                                          (report.unread, "files not read")) if count]
        report.line(f"fail {title}: {report.differing} of {len(groups)} {'required' if order else 'item'} groups differ"
                    + "".join(f", {text}" for text in missing))
    elif order:
        report.line(f"pass {title}: {len(groups)} of {len(groups)} required groups equal, "
                    f"{report.changed} of {len(lists)} listed groups changed")
    else:
        report.line(f"pass {title}: {len(groups)} of {len(groups)} item groups equal")
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(report.lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
