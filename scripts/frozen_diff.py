#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

MACRO_MASTERS = {"fakeram7_256x256", "fakeregfile_128x64"}
SUPPLY_NETS = ("VDD", "VSS")
EXAMPLES = 8

# Exit codes: 1 for a difference, 2 for a DEF that cannot be compared.
DIFFERENT = 1
CANNOT_CHECK = 2

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
PARSED_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
PLACEMENTS = {"FIXED", "COVER", "PLACED"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "UNPLACED", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
                     "PROPERTY"} | PLACEMENTS
PIN_IGNORED = {"NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
               "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}
NET_OPTIONS = {"VOLTAGE", "SOURCE", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT"}


class DefError(Exception):
    pass


# STATEMENTS
def def_statements(path):
    """Yields (section, line, tokens) for the top-level statements and those of the parsed sections."""
    section = None
    declared = 0
    counted = 0
    tokens = []
    start = 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is not None and section not in PARSED_SECTIONS:
                if "END" in line and line.split()[:2] == ["END", section]:
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                if section is None and words[1:] == ["DESIGN"]:
                    ended = True
                    break
                if section is None or words[1:] != [section]:
                    raise DefError(f"{path}:{number}: unexpected {line.strip()}")
                if counted != declared:
                    raise DefError(f"{path}: {section} declares {declared} statements, {counted} were read")
                section = None
                continue
            if section is None and not tokens:
                if words[0] in SECTIONS:
                    section = words[0]
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else -1
                    counted = 0 if declared >= 0 else -1
                    yield section, number, words
                    continue
                if words[0] not in STATEMENTS:
                    raise DefError(f"{path}:{number}: unknown statement {words[0]}")
            for word in words:
                if not tokens:
                    start = number
                if word.endswith(";") and word != ";":
                    tokens.append(word[:-1])
                    word = ";"
                tokens.append(word)
                if word == ";":
                    if section is not None and counted >= 0:
                        counted += 1
                    yield section, start, tokens
                    tokens = []
    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if tokens:
        raise DefError(f"{path}:{start}: unterminated statement")


def point(tokens, index, previous=None):
    """Reads ( x y [ext] ) at index, where * repeats the previous coordinate."""
    if tokens[index] != "(":
        raise ValueError("expected (")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ValueError("a point has two or three values")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ValueError("* without a previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), close + 1


def option_groups(tokens, start):
    """Splits '+ KEY args' groups from start up to the closing ';'."""
    if tokens[-1] != ";":
        raise ValueError("no closing ;")
    groups = []
    for token in tokens[start:-1]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise ValueError(f"unexpected {token}")
        else:
            groups[-1].append(token)
    if any(not group for group in groups):
        raise ValueError("empty + option")
    return groups


def placement(group):
    if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
        raise ValueError(f"cannot read {' '.join(group)}")
    return group[0], int(group[2]), int(group[3]), group[5]


# COMPONENTS
def read_component(tokens, keep):
    if len(tokens) < 4 or tokens[0] != "-":
        raise ValueError("a component starts with - NAME MASTER")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for group in option_groups(tokens, 3):
        if group[0] not in COMPONENT_OPTIONS:
            raise ValueError(f"unknown component option {group[0]}")
        if group[0] in PLACEMENTS:
            status, x, y, orient = placement(group)
    if master in MACRO_MASTERS or status in ("FIXED", "COVER") or name in keep:
        return name, (master, status, x, y, orient)
    return None


# PINS
def read_pin(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("a pin starts with - NAME")
    name = tokens[1]
    direction = use = None
    special = False
    ports = []
    shapes = []
    place = None
    for group in option_groups(tokens, 2):
        keyword = group[0]
        if keyword in PIN_IGNORED:
            continue
        if keyword == "SPECIAL":
            special = True
        elif keyword == "DIRECTION":
            direction = group[1]
        elif keyword == "USE":
            use = group[1]
        elif keyword == "PORT":
            if shapes or place:
                ports.append((tuple(sorted(shapes)), place))
            shapes, place = [], None
        elif keyword in ("LAYER", "POLYGON"):
            layer, rest = group[1], group[2:]
            rule = ()
            if rest[:1] == ["MASK"]:
                rule, rest = ("MASK", rest[1]), rest[2:]
            if rest[:1] in (["SPACING"], ["DESIGNRULEWIDTH"]):
                rule, rest = rule + tuple(rest[:2]), rest[2:]
            points = []
            index = 0
            while index < len(rest):
                corner, index = point(rest, index)
                points.append(corner[:2])
            if keyword == "LAYER" and len(points) != 2:
                raise ValueError("a pin rectangle has two corners")
            if keyword == "LAYER":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            shapes.append((keyword, layer, rule, tuple(points)))
        elif keyword == "VIA":
            rest = group[2:]
            rule = ()
            if rest[:1] == ["MASK"]:
                rule, rest = ("MASK", rest[1]), rest[2:]
            corner, _ = point(rest, 0)
            shapes.append(("VIA", group[1], rule, (corner[:2],)))
        elif keyword in PLACEMENTS:
            place = placement(group)
        else:
            raise ValueError(f"unknown pin option {keyword}")
    if shapes or place:
        ports.append((tuple(sorted(shapes)), place))
    return name, (direction, use, special, tuple(sorted(ports, key=repr)))


# SPECIAL NETS
def read_wiring(tokens, index, vias, shapes):
    """Reads one + ROUTED/FIXED/COVER/SHIELD wiring with its NEW parts; returns the next index."""
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = style = None
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            else:
                style = tokens[index + 2]
            index += 3
        previous = None
        mask = None
        drawn = False
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                current, index = point(tokens, index, previous)
                if previous is not None:
                    ends = tuple(sorted([previous, current], key=lambda p: (p[0], p[1], p[2] or 0)))
                    shapes[layer][("wire", layer, width, shape, style, mask, ends)] += 1
                    drawn = True
                previous, mask = current, None
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            else:
                if previous is None:
                    raise ValueError(f"via {token} before any point")
                index += 1
                orient = None
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                array = ()
                if tokens[index] == "DO":
                    array = tuple(tokens[index + 1:index + 8])
                    if array[1] != "BY" or array[3] != "STEP":
                        raise ValueError("cannot read a via array")
                    index += 8
                key = ("via", token, vias.get(token, ()), orient, array, mask, previous[:2])
                shapes["via " + token][key] += 1
                drawn, mask = True, None
        if not drawn and previous is not None:
            shapes[layer][("wire", layer, width, shape, style, None, (previous, previous))] += 1
        if tokens[index] != "NEW":
            return index
        index += 1


def read_special_net(tokens, vias):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("a special net starts with - NAME")
    name = tokens[1]
    shapes = ShapeSet()
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            index = read_wiring(tokens, index, vias, shapes)
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[index]
            index += 1
            mask = None
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
                index += 3
            points = []
            while tokens[index] == "(":
                corner, index = point(tokens, index)
                points.append(corner[:2])
            if keyword == "RECT":
                if len(points) != 2:
                    raise ValueError("a rectangle has two corners")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            shapes[layer][(keyword.lower(), layer, mask, tuple(points))] += 1
        elif keyword == "VIA":
            via = tokens[index]
            index += 1
            mask = orient = None
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
                index += 3
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while tokens[index] == "(":
                corner, index = point(tokens, index)
                shapes["via " + via][("via", via, vias.get(via, ()), orient, (), mask, corner[:2])] += 1
        elif keyword in NET_OPTIONS:
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise ValueError(f"unknown special net option {keyword}")
    return name, shapes


class ShapeSet(dict):
    """Shapes of a supply net, counted per layer (or per via name)."""

    def __missing__(self, layer):
        self[layer] = Counter()
        return self[layer]


# WHOLE DEF
def read_def(path, keep=frozenset()):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "vias": {}, "supply": {},
              "sections": set()}
    readers = {
        "COMPONENTS": lambda tokens: read_component(tokens, keep),
        "PINS": read_pin,
        "VIAS": lambda tokens: (tokens[1], tuple(tokens[2:-1])),
        "SPECIALNETS": lambda tokens: read_special_net(tokens, design["vias"]),
    }
    targets = {"COMPONENTS": "components", "PINS": "pins", "VIAS": "vias", "SPECIALNETS": "supply"}
    for section, line, tokens in def_statements(path):
        if section is not None and tokens[0] == section:
            design["sections"].add(section)
            continue
        if section is None:
            if tokens[0] == "UNITS":
                design["units"] = tuple(tokens[1:-1])
            elif tokens[0] == "DIEAREA":
                design["die"] = tuple(tokens[1:-1])
            continue
        try:
            entry = readers[section](tokens)
        except (ValueError, IndexError) as error:
            raise DefError(f"{path}:{line}: cannot read the {section} statement that starts here ({error}): "
                           f"{' '.join(tokens[:12])} ...")
        if entry is None:
            continue
        name, value = entry
        if section == "SPECIALNETS" and name not in SUPPLY_NETS:
            continue
        if name in design[targets[section]]:
            raise DefError(f"{path}:{line}: {name} appears twice in {section}")
        design[targets[section]][name] = value
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section not in design["sections"]:
            raise DefError(f"{path}: no {section} section")
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA statement")
    for net in SUPPLY_NETS:
        if net not in design["supply"]:
            raise DefError(f"{path}: no {net} in SPECIALNETS")
    return design


# COMPARISON
def compare_named(label, frozen, eco, moved_fields):
    """Counts same, moved (only the fields in moved_fields differ), changed, missing and added entries."""
    counts = Counter()
    examples = []
    for name in sorted(set(frozen) | set(eco)):
        before, after = frozen.get(name), eco.get(name)
        if after is None:
            kind = "missing"
        elif before is None:
            kind = "added"
        elif before == after:
            kind = "same"
        elif all(before[i] == after[i] for i in range(len(before)) if i not in moved_fields):
            kind = "moved"
        else:
            kind = "changed"
        counts[kind] += 1
        if kind != "same" and len(examples) < EXAMPLES:
            examples.append(f"  {kind} {name}: {describe(before)} -> {describe(after)}")
    kinds = ("same", "moved", "changed", "missing", "added")
    print(f"{label}: " + ", ".join(f"{counts[kind]} {kind}" for kind in kinds))
    for line in examples:
        print(line)
    return sum(counts.values()) - counts["same"]


def describe(value):
    if value is None:
        return "none"
    words = []

    def flatten(part):
        if isinstance(part, (tuple, list)):
            for item in part:
                flatten(item)
        elif part is not None and part is not False:
            words.append("SPECIAL" if part is True else str(part))

    flatten(value)
    text = " ".join(words)
    return text if len(text) < 160 else text[:157] + "..."


def compare_supply(frozen, eco):
    counts = Counter()
    details = []
    for net in SUPPLY_NETS:
        for layer in sorted(set(frozen[net]) | set(eco[net])):
            before, after = frozen[net][layer], eco[net][layer]
            missing, added = before - after, after - before
            counts["same"] += sum((before & after).values())
            counts["missing"] += sum(missing.values())
            counts["added"] += sum(added.values())
            if missing or added:
                details.append(f"  {net} {layer}: {sum(missing.values())} missing, {sum(added.values())} added")
                for shape in list(missing)[:EXAMPLES // 2]:
                    details.append(f"    missing {describe(shape)}")
                for shape in list(added)[:EXAMPLES // 2]:
                    details.append(f"    added   {describe(shape)}")
    layers = sorted({layer for net in SUPPLY_NETS for layer in frozen[net] if not layer.startswith("via ")})
    print(f"supply shapes: {counts['same']} same, {counts['missing']} missing, {counts['added']} added "
          f"({' '.join(SUPPLY_NETS)} on {' '.join(layers)})")
    for line in details:
        print(line)
    return counts["missing"] + counts["added"]


# SPARES
def read_spare_list(path):
    """name master x y orient status, in um, one a line"""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # a spare in use carries the function that it serves after its six fields
            if len(words) < 6 or (len(words) > 6 and words[6] != "serves"):
                raise DefError(f"{path}:{number}: a spare line has six fields")
            spares[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    if not spares:
        raise DefError(f"{path}: no spare listed")
    return spares


# The list gives the database's orientation names, the DEF its own.
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS",
               "MXR90": "FE"}


def compare_spares(spares, components, units):
    """Each listed spare is a fixed component with the listed master, place and orientation."""
    faults = []
    for name, (master, x, y, orient) in sorted(spares.items()):
        if orient not in DEF_ORIENTS:
            raise DefError(f"spare {name}: unknown orientation {orient}")
        listed = (master, "FIXED", int(round(x * units)), int(round(y * units)), DEF_ORIENTS[orient])
        placed = components.get(name)
        if placed != listed:
            faults.append(f"  {name}: list {describe(listed)}, layout {describe(placed)}")
    print(f"spares: {len(spares) - len(faults)} as listed, {len(faults)} not")
    for line in faults[:EXAMPLES]:
        print(line)
    return len(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="signed-off DEF")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--spares", help="spare list of the second DEF: its cells are compared with the list, "
                        "not with the first DEF")
    arguments = parser.parse_args()

    try:
        frozen = read_def(arguments.frozen)
        macros = [name for name, value in frozen["components"].items() if value[0] in MACRO_MASTERS]
        if not macros:
            raise DefError(f"{arguments.frozen}: no macro of {' '.join(sorted(MACRO_MASTERS))}")
        eco = read_def(arguments.eco, keep=frozenset(frozen["components"]))
        spares = read_spare_list(arguments.spares) if arguments.spares else {}
    except DefError as error:
        print(f"FAIL {error}")
        return CANNOT_CHECK
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL cannot read: {error}")
        return CANNOT_CHECK

    differences = 0
    same_die = frozen["die"] == eco["die"] and frozen["units"] == eco["units"]
    print(f"die: {'same' if same_die else 'different'}, "
          f"{' '.join(frozen['die'])} in {frozen['units'][-1]} units a micron")
    if not same_die:
        print(f"  after the ECO: {' '.join(eco['die'])} in {eco['units'][-1]} units a micron")
        differences += 1

    def is_macro(components, name):
        return name in components and components[name][0] in MACRO_MASTERS

    for label, wanted in (("macros", True), ("fixed cells", False)):
        selection = [{name: value for name, value in design["components"].items()
                      if (is_macro(frozen["components"], name) or is_macro(eco["components"], name)) == wanted
                      and name not in spares}
                     for design in (frozen, eco)]
        differences += compare_named(label + (" other than the spares" if spares and not wanted else ""),
                                     selection[0], selection[1], moved_fields={2, 3, 4})
    if spares:
        try:
            differences += compare_spares(spares, eco["components"], int(eco["units"][-1]))
        except DefError as error:
            print(f"FAIL {error}")
            return CANNOT_CHECK
    differences += compare_named("pins", frozen["pins"], eco["pins"], moved_fields={3})
    differences += compare_supply(frozen["supply"], eco["supply"])

    if differences:
        print(f"FAIL {differences} differences between {arguments.frozen} and {arguments.eco}")
        return DIFFERENT
    print(f"nothing fixed moved between {arguments.frozen} and {arguments.eco}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
