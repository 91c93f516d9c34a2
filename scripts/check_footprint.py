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
    def __init__(self):
        self.lines = []
        self.compared = 0
        self.differing = 0
        self.unread = 0

    def line(self, text):
        self.lines.append(text)
        print(text)

    def group(self, name, summary, differences):
        self.compared += 1
        if differences:
            self.differing += 1
        self.line(f"{'fail' if differences else 'pass'} {name}: {summary}")
        for reference, grade in differences[:DIFFERENCES_SHOWN]:
            self.line(f"    reference {reference}")
            self.line(f"    grade     {grade}")
        if len(differences) > DIFFERENCES_SHOWN:
            self.line(f"    and {len(differences) - DIFFERENCES_SHOWN} more")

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


def compare_abstracts(report, reference, grade):
    statements = ("MACRO",) + MACRO_STATEMENTS
    differences = [(f"{statement} {reference['header'].get(statement, 'none')}",
                     f"{statement} {grade['header'].get(statement, 'none')}")
                   for statement in statements if reference["header"].get(statement) != grade["header"].get(statement)]
    absent = [statement for statement in statements if statement not in reference["header"]]
    report.group("abstract macro", f"{len(statements) - len(differences)} of {len(statements)} statements equal"
                 + (f" ({', '.join(absent)} absent in both)" if absent and not differences else ""), differences)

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


def main():
    parser = argparse.ArgumentParser(description="Compare a speed grade's die area, pins, macros and abstract "
                                     "with those of the reference grade.")
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", action="append", help="master of the macro components, repeated for several")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    macro_masters = set(arguments.macro or ["fakeram_256x64"])

    report = Report()
    report.line(f"reference {arguments.reference_def} {arguments.reference_lef}")
    report.line(f"grade     {arguments.layout_def} {arguments.lef}")
    parsed = {}
    for role, path in (("reference DEF", arguments.reference_def), ("grade DEF", arguments.layout_def),
                       ("reference LEF", arguments.reference_lef), ("grade LEF", arguments.lef)):
        try:
            parsed[role] = read_def(path, macro_masters) if role.endswith("DEF") else read_lef(path)
        except (OSError, UnicodeDecodeError) as error:
            report.unreadable(f"{role}: cannot read {path}: {error}")
        except ParseError as error:
            report.unreadable(f"{role}: {error}")

    if "reference DEF" in parsed and "grade DEF" in parsed:
        compare_layouts(report, parsed["reference DEF"], parsed["grade DEF"])
    if "reference LEF" in parsed and "grade LEF" in parsed:
        compare_abstracts(report, parsed["reference LEF"], parsed["grade LEF"])

    failed = report.unread or report.differing or report.compared != len(GROUPS)
    if failed:
        missing = [f"{count} {text}" for count, text in ((len(GROUPS) - report.compared, "not compared"),
                                                          (report.unread, "files not read")) if count]
        report.line(f"fail footprint: {report.differing} of {len(GROUPS)} item groups differ"
                    + "".join(f", {text}" for text in missing))
    else:
        report.line(f"pass footprint: {len(GROUPS)} of {len(GROUPS)} item groups equal")
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(report.lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
