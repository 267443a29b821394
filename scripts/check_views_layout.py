#!/usr/bin/env python3
# Abstract and layout view check

import argparse
import fnmatch
import os
import re
import sys
from fractions import Fraction

import klayout.db as db

# Signal and supply layers, from the integration notes, Pins and Supplies
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4")
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHIP_LAYER = "TopMetal2"

EDGES = ("north", "south", "east", "west")
REPORT_LIMIT = 20


def say(text):
    print(f"check_views_layout: {text}", flush=True)


class Faults:
    def __init__(self):
        self.count = 0
        self.shown = {}

    def add(self, kind, text):
        self.count += 1
        shown = self.shown.get(kind, 0)
        self.shown[kind] = shown + 1
        if shown < REPORT_LIMIT:
            say(f"FAIL, {text}")
        elif shown == REPORT_LIMIT:
            say(f"FAIL, further {kind} faults are not listed")


class Unreadable(Exception):
    pass


def um(value):
    return f"{float(value):.3f}".rstrip("0").rstrip(".")


def read_text(path, what):
    if not os.path.isfile(path):
        raise Unreadable(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


# RTL ports

def rtl_ports(path, top):
    """Each port bit of the top module with its direction, and the range of every bus."""
    text = read_text(path, "RTL")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not match:
        raise Unreadable(f"no module {top} in {path}")

    def group(start):
        depth = 0
        for index in range(start, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return index
        raise Unreadable(f"the header of {top} in {path} is not closed")

    # skip the parameter list, then take the port list
    position = match.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = group(position + parameters.end() - 1) + 1
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise Unreadable(f"{top} in {path} has no port list")
    start = position + opening.end() - 1
    body = text[start + 1:group(start)]

    bits = {}
    buses = {}
    declaration = re.compile(r"(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")
    for entry in body.split(","):
        entry = " ".join(entry.split())
        found = declaration.fullmatch(entry)
        if not found:
            raise Unreadable(f"the port declaration '{entry}' of {top} in {path} is not understood")
        direction, high, low, name = found.groups()
        if high is None:
            bits[name] = direction.upper()
            continue
        high, low = int(high), int(low)
        buses[name] = (high, low)
        for bit in range(min(high, low), max(high, low) + 1):
            bits[f"{name}[{bit}]"] = direction.upper()
    if not bits:
        raise Unreadable(f"{top} in {path} has no ports")
    return bits, buses


# pin edges from the integration notes

def section_lines(text, title, path):
    """Lines of the reStructuredText section with this title."""
    lines = text.splitlines()
    underline = re.compile(r"^([=\-~^\"'`#*+])\1+$")

    def is_title(index):
        return (index + 1 < len(lines) and lines[index].strip() and underline.match(lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index].rstrip()))

    starts = [index for index in range(len(lines)) if is_title(index) and lines[index].strip() == title]
    if len(starts) != 1:
        raise Unreadable(f"{path} has {len(starts)} sections titled '{title}'")
    begin = starts[0] + 2
    end = next((index for index in range(begin, len(lines)) if is_title(index)), len(lines))
    return lines[begin:end]


def list_table(lines, path, title):
    """Header and rows of the one list table in a section."""
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if len(starts) != 1:
        raise Unreadable(f"section '{title}' of {path} has {len(starts)} list tables")
    header_rows = 0
    rows = []
    cell_indent = None
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            continue
        if not line[0].isspace():
            break
        stripped = line.strip()
        option = re.fullmatch(r":([\w-]+):\s*(.*)", stripped)
        if option and not rows:
            if option.group(1) == "header-rows":
                header_rows = int(option.group(2))
            continue
        row = re.fullmatch(r"(\s*)\* - (.*)", line)
        cell = re.fullmatch(r"(\s*)- (.*)", line)
        if row:
            rows.append([row.group(2).strip()])
            cell_indent = len(row.group(1)) + 2
        elif cell and rows and len(cell.group(1)) == cell_indent:
            rows[-1].append(cell.group(2).strip())
        elif rows and len(line) - len(line.lstrip()) > cell_indent:
            rows[-1][-1] += " " + stripped
        else:
            raise Unreadable(f"line '{stripped}' of the table in section '{title}' of {path} is not understood")
    if header_rows != 1 or len(rows) < 2:
        raise Unreadable(f"the table in section '{title}' of {path} needs one header row and at least one row")
    return rows[0], rows[1:]


def pin_groups(path):
    """(edge, name pattern, bus range) for every name that the Pins table of the notes lists."""
    title = "Pins"
    header, rows = list_table(section_lines(read_text(path, "integration notes"), title, path), path, title)
    columns = [cell.lower() for cell in header]
    if "edge" not in columns or "pins" not in columns:
        raise Unreadable(f"the table in section '{title}' of {path} has no 'edge' and 'pins' columns")
    edge_column, pins_column = columns.index("edge"), columns.index("pins")

    groups = []
    for row in rows:
        if len(row) != len(header):
            raise Unreadable(f"row '{row[0]}' of the table in section '{title}' of {path} has {len(row)} cells")
        edge = re.match(r"[a-z]+", row[edge_column].lower())
        if not edge or edge.group(0) not in EDGES:
            raise Unreadable(f"cannot read the edge '{row[edge_column]}' in section '{title}' of {path}")
        for item in row[pins_column].split(","):
            name = re.fullmatch(r"``([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?``|``([A-Za-z_]\w*\*)``", item.strip())
            if not name:
                raise Unreadable(f"cannot read the pin '{item.strip()}' in section '{title}' of {path}")
            if name.group(4):
                groups.append((edge.group(0), name.group(4), None))
            elif name.group(2) is not None:
                groups.append((edge.group(0), name.group(1), (int(name.group(2)), int(name.group(3)))))
            else:
                groups.append((edge.group(0), name.group(1), None))
    return groups


def expected_edges(groups, bits, buses, faults):
    """The edge of each RTL port bit, from the groups of the notes."""
    ports = sorted({bit.split("[")[0] for bit in bits})
    edge_of_port = {}
    for edge, pattern, bus in groups:
        matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
        if not matched:
            faults.add("notes", f"the integration notes place {pattern} on the {edge} edge, but the RTL has no such port")
        if bus is not None and matched and buses.get(pattern) != bus:
            given = buses.get(pattern)
            faults.add("notes", f"the integration notes give {pattern}[{bus[0]}:{bus[1]}], the RTL "
                                f"{f'{pattern}[{given[0]}:{given[1]}]' if given else 'a single bit'}")
        for port in matched:
            edge_of_port.setdefault(port, set()).add(edge)
    for port in ports:
        edges = edge_of_port.get(port, set())
        if len(edges) != 1:
            faults.add("notes", f"port {port} has {'no edge' if not edges else 'the edges ' + ', '.join(sorted(edges))}"
                                f" in the integration notes")
    return {bit: next(iter(edge_of_port[bit.split("[")[0]])) for bit in bits
            if len(edge_of_port.get(bit.split("[")[0], ())) == 1}


# die and core

def def_outline(path):
    """Die and the extent of the rows of a DEF, in um, from its header."""
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF at {path}")
    units = None
    die = None
    rows = []
    row_pattern = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "TRACKS", "GCELLGRID", "VIAS", "PINS", "NETS", "END"):
                break
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Unreadable(f"the die of {path} is not a rectangle of two points")
                die = [Fraction(int(value)) for point in points for value in point]
            elif words[0] == "ROW":
                row = row_pattern.match(line.strip())
                if not row:
                    raise Unreadable(f"the row '{line.strip()}' of {path} is not understood")
                rows.append([int(value) for value in row.groups()])
    if units is None or die is None or not rows:
        raise Unreadable(f"{path} gives no units, die or rows ahead of its other sections")
    die = [value / units for value in die]

    # rows abut, so the row pitch is the site height
    heights = sorted({y for _, y, _, _, _, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
    if pitch is None:
        raise Unreadable(f"{path} has a single row height, so the row pitch is unknown")
    left = min(x for x, _, _, _, _, _ in rows)
    right = max(x + count * step for x, _, count, _, step, _ in rows)
    core = [Fraction(left, units), Fraction(heights[0], units), Fraction(right, units),
            Fraction(heights[-1] + pitch, units)]
    return die, core


def specification_core(path):
    """Core width and height that the Floorplan section of the specification gives."""
    title = "Floorplan"
    text = " ".join(section_lines(read_text(path, "specification"), title, path))
    sizes = re.findall(r"\b(\d[\d,]*) x (\d[\d,]*) um\b", text)
    if len(sizes) != 1:
        raise Unreadable(f"section '{title}' of {path} gives {len(sizes)} sizes in um, not one core size")
    return [int(value.replace(",", "")) for value in sizes[0]]


# LEF

def lef_tokens(path):
    text = read_text(path, "LEF")
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens.extend((word, number) for word in line.split())
    return tokens


def read_lef(path):
    """Units, macros and their pins and obstructions, coordinates in um."""
    tokens = lef_tokens(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word, _ = take()
            if word == ";":
                return words
            words.append(word)

    def unexpected(word, line, where):
        raise Unreadable(f"{path} line {line}: '{word}' is not understood in {where}")

    def coordinate(word, line):
        try:
            return Fraction(word)
        except ValueError:
            raise Unreadable(f"{path} line {line}: '{word}' is no number")

    def geometry(where):
        shapes = []
        layer = None
        while True:
            word, line = take()
            if word == "END":
                return shapes
            if word == "LAYER":
                layer = statement()[0]
            elif word in ("RECT", "POLYGON"):
                words = statement()
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) < 4 or len(words) % 2:
                    unexpected(word, line, where)
                values = [coordinate(value, line) for value in words]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), line))
            elif word in ("CLASS", "WIDTH"):
                statement()
            else:
                unexpected(word, line, where)

    units = None
    macros = {}
    while position < len(tokens):
        word, line = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word == "UNITS":
            while True:
                word, line = take()
                if word == "END":
                    take()
                    break
                words = statement()
                if word == "DATABASE" and words[:1] == ["MICRONS"]:
                    units = int(words[1])
        elif word == "END" and position < len(tokens) and tokens[position][0] == "LIBRARY":
            take()
        elif word == "MACRO":
            name, _ = take()
            macro = {"pins": {}, "obstructions": [], "size": None, "class": None, "origin": None}
            macros[name] = macro
            while True:
                word, line = take()
                if word == "END":
                    take()
                    break
                if word == "SIZE":
                    words = statement()
                    if len(words) != 3 or words[1] != "BY":
                        unexpected("SIZE", line, f"macro {name}")
                    macro["size"] = (coordinate(words[0], line), coordinate(words[2], line))
                elif word == "CLASS":
                    macro["class"] = " ".join(statement())
                elif word == "ORIGIN":
                    macro["origin"] = tuple(coordinate(value, line) for value in statement())
                elif word in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                    statement()
                elif word == "OBS":
                    macro["obstructions"].extend(geometry(f"the obstructions of {name}"))
                elif word == "PIN":
                    pin_name, _ = take()
                    pin = {"direction": None, "use": None, "shapes": [], "line": line}
                    if pin_name in macro["pins"]:
                        raise Unreadable(f"{path} line {line}: pin {pin_name} is given twice")
                    macro["pins"][pin_name] = pin
                    while True:
                        word, line = take()
                        if word == "END":
                            take()
                            break
                        if word == "PORT":
                            pin["shapes"].extend(geometry(f"pin {pin_name}"))
                        elif word == "DIRECTION":
                            pin["direction"] = statement()[0]
                        elif word == "USE":
                            pin["use"] = statement()[0]
                        elif word.startswith("ANTENNA") or word in ("SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE",
                                                                    "NETEXPR", "SUPPLYSENSITIVITY",
                                                                    "GROUNDSENSITIVITY"):
                            statement()
                        else:
                            unexpected(word, line, f"pin {pin_name}")
                else:
                    unexpected(word, line, f"macro {name}")
        else:
            unexpected(word, line, "the library")
    if units is None:
        raise Unreadable(f"{path} gives no DATABASE MICRONS")
    return units, macros


def pin_edges(shapes, width, height):
    edges = set()
    for _, (left, bottom, right, top), _ in shapes:
        if left == 0:
            edges.add("west")
        if right == width:
            edges.add("east")
        if bottom == 0:
            edges.add("south")
        if top == height:
            edges.add("north")
    return edges


# layer map

def text_layers(path):
    """GDS layer and datatype of the pin labels of each metal, from the kit's layer map."""
    labels = {}
    for line in read_text(path, "layer map").splitlines():
        fields = line.split()
        if len(fields) < 4 or line.lstrip().startswith("#") or fields[0] != "NAME":
            continue
        metal, _, purpose = fields[1].partition("/")
        if purpose == "PIN":
            labels[metal] = (int(fields[2]), int(fields[3]))
    if not labels:
        raise Unreadable(f"{path} gives no pin label layers")
    return labels


def main():
    parser = argparse.ArgumentParser(description="hold the abstract and the GDS to the die, the RTL ports and the "
                                                 "pin edges of the integration notes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the frozen die")
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--notes", required=True, help="integration notes")
    parser.add_argument("--specification", required=True)
    parser.add_argument("--layer-map", required=True)
    arguments = parser.parse_args()
    faults = Faults()

    try:
        # ports, pin edges, die and core
        bits, buses = rtl_ports(arguments.rtl, arguments.top)
        say(f"RTL {arguments.rtl}: {len({bit.split('[')[0] for bit in bits})} ports of {arguments.top}, "
            f"{len(bits)} bits")
        groups = pin_groups(arguments.notes)
        say(f"integration notes {arguments.notes}, Pins: " +
            ", ".join(f"{edge} {sum(1 for group in groups if group[0] == edge)} names" for edge in EDGES))
        edge_of = expected_edges(groups, bits, buses, faults)
        die, core = def_outline(arguments.def_file)
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        say(f"DEF {arguments.def_file}: die {um(die_width)} x {um(die_height)} um, "
            f"rows over {um(core[2] - core[0])} x {um(core[3] - core[1])} um")
        frozen = specification_core(arguments.specification)
        say(f"specification {arguments.specification}, Floorplan: core {frozen[0]} x {frozen[1]} um")
        layer_of_label = text_layers(arguments.layer_map)

        # the die is frozen with the core, which the specification gives to the um
        if die[0] != 0 or die[1] != 0:
            faults.add("die", f"the die of {arguments.def_file} starts at ({um(die[0])}, {um(die[1])}), not at the "
                              f"origin of the abstract")
        for measured, given, axis in ((core[2] - core[0], frozen[0], "width"), (core[3] - core[1], frozen[1], "height")):
            if abs(measured - given) >= 1:
                faults.add("die", f"core {axis} {um(measured)} um of {arguments.def_file} differs from the "
                                  f"specification's {given} um")

        # the abstract
        _, macros = read_lef(arguments.lef)
        if list(macros) != [arguments.top]:
            raise Unreadable(f"{arguments.lef} holds the macros {', '.join(macros) or 'none'}, not {arguments.top} "
                             f"alone")
        macro = macros[arguments.top]
        pins = macro["pins"]
        say(f"LEF {arguments.lef}: macro {arguments.top}, class {macro['class']}, size "
            f"{' x '.join(um(value) for value in macro['size'] or ())} um, {len(pins)} pins, "
            f"{len(macro['obstructions'])} obstruction shapes")
    except Unreadable as error:
        say(f"FAIL, {error}")
        say("FAIL, the check could not run")
        return 1

    # outline
    if macro["size"] is None:
        faults.add("size", "the LEF gives no size")
    elif macro["size"] != (die_width, die_height):
        faults.add("size", f"LEF size {um(macro['size'][0])} x {um(macro['size'][1])} um differs from the die "
                           f"{um(die_width)} x {um(die_height)} um of {arguments.def_file}")
    if macro["class"] != "BLOCK":
        faults.add("size", f"the LEF macro has class {macro['class']}, not BLOCK")
    if macro["origin"] not in (None, (0, 0)):
        faults.add("size", f"the LEF origin is ({', '.join(um(value) for value in macro['origin'])}), not (0, 0)")
    width, height = macro["size"] or (die_width, die_height)

    # pins against the RTL and the supplies
    for bit, direction in bits.items():
        if bit not in pins:
            faults.add("missing", f"pin {bit} of the RTL is missing from the LEF")
        elif pins[bit]["direction"] != direction:
            faults.add("direction", f"pin {bit} is {pins[bit]['direction']} in the LEF and {direction} in the RTL")
        elif pins[bit]["use"] not in (None, "SIGNAL", "CLOCK"):
            faults.add("direction", f"signal pin {bit} has USE {pins[bit]['use']}")
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            faults.add("missing", f"supply pin {supply} is missing from the LEF")
        elif pins[supply]["use"] != use or pins[supply]["direction"] != "INOUT":
            faults.add("direction", f"supply pin {supply} has USE {pins[supply]['use']} and DIRECTION "
                                    f"{pins[supply]['direction']}, not {use} and INOUT")
    for name, pin in pins.items():
        if name not in bits and name not in SUPPLIES:
            faults.add("extra", f"LEF pin {name} is no port of the RTL and no supply")

    # layers, edges and the outline
    per_edge = {edge: 0 for edge in EDGES}
    for name, pin in pins.items():
        if not pin["shapes"]:
            faults.add("layer", f"pin {name} has no shape")
            continue
        layers = sorted({layer for layer, _, _ in pin["shapes"]})
        if name in SUPPLIES:
            for layer in layers:
                if layer != SUPPLY_LAYER:
                    faults.add("layer", f"supply pin {name} has a shape on {layer}, not on {SUPPLY_LAYER}")
            continue
        for layer in layers:
            if layer not in SIGNAL_LAYERS:
                faults.add("layer", f"signal pin {name} has a shape on {layer}, outside "
                                    f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        edges = pin_edges(pin["shapes"], width, height)
        if len(edges) != 1:
            faults.add("edge", f"pin {name} touches {'no edge' if not edges else 'the edges ' + ', '.join(sorted(edges))}"
                               f" of the outline")
        elif name in edge_of and edge_of[name] not in edges:
            faults.add("edge", f"pin {name} lies on the {next(iter(edges))} edge, the integration notes give "
                               f"{edge_of[name]}")
        else:
            per_edge[next(iter(edges))] += 1
    say("signal pins per edge: " + ", ".join(f"{edge} {count}" for edge, count in per_edge.items()))

    shapes = [(f"pin {name}", shape) for name, pin in pins.items() for shape in pin["shapes"]]
    shapes += [("the obstructions", shape) for shape in macro["obstructions"]]
    for owner, (layer, (left, bottom, right, top), line) in shapes:
        if layer == CHIP_LAYER:
            faults.add("topmetal2", f"the LEF has a shape on {CHIP_LAYER} in {owner} (line {line})")
        if left < 0 or bottom < 0 or right > width or top > height:
            faults.add("outline", f"a shape of {owner} on {layer} (line {line}) leaves the outline")
    say(f"LEF shapes: {len(shapes)}, on {', '.join(sorted({shape[1][0] for shape in shapes}))}")

    # the GDS top cell and its labels
    if not os.path.isfile(arguments.gds):
        faults.add("gds", f"no GDS at {arguments.gds}")
        return verdict(faults, pins)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        faults.add("gds", f"{arguments.gds} was not read: {error}")
        return verdict(faults, pins)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        faults.add("gds", f"{arguments.gds} has the top cells {', '.join(tops) or 'none'}, not {arguments.top} alone")
        return verdict(faults, pins)
    top_cell = layout.cell(arguments.top)
    dbu = Fraction(str(layout.dbu))
    extent = top_cell.bbox()
    say(f"GDS {arguments.gds}: top cell {arguments.top}, dbu {layout.dbu} um, extent "
        f"({um(extent.left * dbu)}, {um(extent.bottom * dbu)}) to ({um(extent.right * dbu)}, {um(extent.top * dbu)}) um")
    if extent.left * dbu < 0 or extent.bottom * dbu < 0 or extent.right * dbu > width or extent.top * dbu > height:
        faults.add("outline", f"the GDS top cell reaches ({um(extent.left * dbu)}, {um(extent.bottom * dbu)}) to "
                              f"({um(extent.right * dbu)}, {um(extent.top * dbu)}) um, outside the LEF outline")

    metal_of_label = {layer: metal for metal, layer in layer_of_label.items()}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top_cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            place = (text.x * dbu, text.y * dbu)
            metal = metal_of_label.get((info.layer, info.datatype))
            if metal is None:
                faults.add("label", f"GDS label {text.string} on {info.layer}/{info.datatype} is on no pin label layer")
                continue
            labels.append((text.string, metal, place))
    say(f"GDS pin labels in the top cell: {len(labels)}, on "
        f"{', '.join(sorted({metal for _, metal, _ in labels})) or 'no layer'}")

    def inside(place, box):
        return box[0] <= place[0] <= box[2] and box[1] <= place[1] <= box[3]

    labelled = set()
    for name, metal, place in labels:
        if name not in pins:
            faults.add("label", f"GDS label {name} on {metal} names no LEF pin")
            continue
        boxes = [box for layer, box, _ in pins[name]["shapes"] if layer == metal]
        if not boxes:
            faults.add("label", f"GDS label {name} is on {metal}, its LEF pin on "
                                f"{', '.join(sorted({layer for layer, _, _ in pins[name]['shapes']}))}")
        elif not any(inside(place, box) for box in boxes):
            faults.add("label", f"GDS label {name} at ({um(place[0])}, {um(place[1])}) lies outside its LEF pin on "
                                f"{metal}")
        else:
            labelled.add((name, metal))
    for name, pin in pins.items():
        for layer in sorted({layer for layer, _, _ in pin["shapes"]}):
            if layer not in layer_of_label:
                faults.add("label", f"the layer map has no pin label layer for {layer} of LEF pin {name}")
            elif (name, layer) not in labelled:
                faults.add("label", f"LEF pin {name} has no label on {layer} in the GDS top cell")

    return verdict(faults, pins)


def verdict(faults, pins):
    if faults.count:
        say(f"FAIL, {faults.count} fault{'s' if faults.count > 1 else ''}")
        return 1
    say(f"PASS, {len(pins)} pins agree with the RTL, the die, the integration notes and the GDS labels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
