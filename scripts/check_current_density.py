#!/usr/bin/env python3
# Supply grid current density

import argparse
import csv
import math
import os
import re
import sys
import time
from collections import defaultdict

BIN = 10000
TOLERANCE = 1.0
EXAMPLES = 10
COLUMNS = ("node0 layer", "node0 x", "node0 y", "node1 layer", "node1 x", "node1 y", "current")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


def say(text):
    print(f"check_current_density: {text}", flush=True)


def tokens_of(text):
    return re.findall(r"[()]|[^\s()]+", text)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is no number") from None


def require(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")


def lef_statements(path):
    """Statements of a LEF file without comments, each with its line number."""
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield line_number, line


# tech LEF: layer order, types, limits and fixed vias
def read_tech(path):
    require(path, "technology LEF")
    order, types, limits, vias = [], {}, {}, {}
    block = layer = via = via_layer = None
    for line_number, line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        where = f"{path} line {line_number}"
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block = layer = words[1]
                order.append(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                block = words[1]
                via = vias[block] = defaultdict(list)
            continue
        if words[0] == "END" and words[1:2] == [block]:
            block = layer = via = via_layer = None
        elif layer is not None and words[0] == "TYPE":
            types[layer] = words[1]
        elif layer is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if len(words) != 4 or words[3] != ";":
                raise CheckError(f"{where}: the {layer} limit cannot be parsed: {line}")
            limits[layer] = number(words[2], where)
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT" and via_layer is not None:
            via[via_layer].append([number(word, where) for word in words[1:5]])
    if not order:
        raise CheckError(f"{path} holds no layer")
    return order, types, limits, vias


# cell and macro LEFs: size, origin and pin rectangles of each master
def read_macros(paths):
    macros = {}
    for path in paths:
        require(path, "cell or macro LEF")
        macro = name = pin = layer = None
        in_port = False
        for line_number, line in lef_statements(path):
            words = line.replace(";", " ; ").split()
            where = f"{path} line {line_number}"
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = macros[name] = {"name": name, "size": None, "origin": (0.0, 0.0),
                                            "pins": defaultdict(list), "kind": "cell pin"}
                continue
            if pin is None:
                if words[0] == "END" and words[1:2] == [name]:
                    if macro["size"] is None:
                        raise CheckError(f"{where}: macro {name} has no SIZE")
                    macro = None
                elif words[0] == "SIZE":
                    macro["size"] = (number(words[1], where), number(words[3], where))
                elif words[0] == "CLASS":
                    macro["kind"] = "macro pin" if words[1] == "BLOCK" else "cell pin"
                elif words[0] == "ORIGIN":
                    macro["origin"] = (number(words[1], where), number(words[2], where))
                elif words[0] == "PIN":
                    pin = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "PORT":
                in_port = True
            elif words == ["END"]:
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                macro["pins"][pin].append((layer, [number(word, where) for word in words[1:5]]))
            elif in_port and words[0] in ("POLYGON", "VIA"):
                raise CheckError(f"{where}: {words[0]} in pin {pin} of {name} is not read")
    return macros


def place_point(x, y, orient, width, height):
    """A point of a master placed with its lower left corner at the origin."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def turn_point(x, y, orient):
    """A point turned about the origin, as DEF turns pin and via shapes."""
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orient]


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def moved(box, orient, x, y):
    corners = box_of([turn_point(box[0], box[1], orient), turn_point(box[2], box[3], orient)])
    return (corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y)


def overlap(box, other):
    return (box[0] - TOLERANCE <= other[2] and other[0] <= box[2] + TOLERANCE and
            box[1] - TOLERANCE <= other[3] and other[1] <= box[3] + TOLERANCE)


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def read_points(tokens, index, count, where):
    """The next count points from index on, and the index after them."""
    points = []
    while len(points) < count:
        start = tokens.index("(", index)
        end = tokens.index(")", start)
        if end - start < 3:
            raise CheckError(f"{where}: a point cannot be parsed")
        points.append((number(tokens[start + 1], where), number(tokens[start + 2], where)))
        index = end + 1
    return points, index


class Grid:
    """Supply shapes and vias of the layout, binned for look-up."""

    def __init__(self):
        self.scale = None
        self.shapes = defaultdict(list)
        self.bins = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(list)
        self.via_bins = defaultdict(lambda: defaultdict(list))
        self.counts = defaultdict(int)
        self.joined = {}
        self.components = []
        self.component_bins = defaultdict(list)
        self.pin_cache = {}

    def add_component(self, name, macro, x, y, orient):
        width, height = (value * self.scale for value in macro["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        index = len(self.components)
        self.components.append((name, macro, x, y, orient, (x, y, x + width, y + height)))
        for column in range(int(x // BIN), int((x + width) // BIN) + 1):
            for row in range(int(y // BIN), int((y + height) // BIN) + 1):
                self.component_bins[(column, row)].append(index)

    def pin_shapes(self, index, net):
        """The supply pin rectangles of a placed cell or macro that the net joins, by layer."""
        key = (index, net)
        if key not in self.pin_cache:
            name, macro, x, y, orient, _ = self.components[index]
            width, height = macro["size"]
            origin_x, origin_y = macro["origin"]
            joined = self.joined.get(net, ())
            shapes = defaultdict(list)
            for pin, rects in macro["pins"].items():
                if ("*", pin) not in joined and (name, pin) not in joined:
                    continue
                for layer, box in rects:
                    corners = [place_point(a + origin_x, b + origin_y, orient, width, height)
                               for a, b in ((box[0], box[1]), (box[2], box[3]))]
                    low_x, low_y, high_x, high_y = (value * self.scale for value in box_of(corners))
                    placed = (low_x + x, low_y + y, high_x + x, high_y + y)
                    shapes[layer].append((placed, macro["kind"], f"{name} ({macro['name']})"))
            self.pin_cache[key] = shapes
        return self.pin_cache[key]

    def shapes_near(self, net, layer, x0, y0, x1, y1, cells):
        """Special wiring, pins and vias of the net on the layer around a segment, or else the pins of cells and
        macros there."""
        key = (net, layer)
        columns = range(int(min(x0, x1) // BIN), int(max(x0, x1) // BIN) + 1)
        rows = range(int(min(y0, y1) // BIN), int(max(y0, y1) // BIN) + 1)
        reach = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if not cells:
            shapes = self.shapes.get(key, [])
            bins = self.bins.get(key, {})
            indices = {index for column in columns for row in rows for index in bins.get((column, row), ())}
            return [shapes[index] for index in indices]
        indices = {index for column in columns for row in rows for index in self.component_bins.get((column, row), ())}
        found = []
        for index in indices:
            box = self.components[index][5]
            if overlap(box, reach):
                found.extend(self.pin_shapes(index, net).get(layer, ()))
        return found

    def add_shape(self, net, layer, box, kind):
        key = (net, layer)
        index = len(self.shapes[key])
        self.shapes[key].append((box, kind, ""))
        bins = self.bins[key]
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                bins[(column, row)].append(index)
        self.counts[(net, kind)] += 1

    def add_via(self, net, definition, x, y, orient):
        bottom_layer, cut, top_layer = definition["layers"]
        key = (net, bottom_layer, top_layer)
        via = {"x": x, "y": y, "bottom": moved(definition["bottom"], orient, x, y),
               "top": moved(definition["top"], orient, x, y), "cuts": definition["cuts"], "cut": cut, "segments": 0}
        self.via_bins[key][(int(x // BIN), int(y // BIN))].append(len(self.vias[key]))
        self.vias[key].append(via)
        self.add_shape(net, bottom_layer, via["bottom"], "via pad")
        self.add_shape(net, top_layer, via["top"], "via pad")
        self.counts[(net, "via array")] += 1


# vias: metal pads and cut count
def def_via(tokens, tech, where):
    order, types = tech[0], tech[1]
    options = {}
    rects = defaultdict(list)
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{where}: unexpected '{tokens[index]}' in via {tokens[1]}")
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            corners, index = read_points(tokens, index + 3, 2, where)
            rects[layer].append(box_of(corners))
            continue
        if key == "POLYGON" or key == "PATTERN":
            raise CheckError(f"{where}: via {tokens[1]} has a {key.lower()}, which is not read")
        index += 2
        arguments = []
        while index < len(tokens) and tokens[index] != "+":
            arguments.append(tokens[index])
            index += 1
        options[key] = arguments
    if "VIARULE" not in options:
        return via_from_rects(tokens[1], rects, types, order, where)
    bottom, cut, top = options["LAYERS"]
    cut_width, cut_height = (number(value, where) for value in options["CUTSIZE"])
    space_x, space_y = (number(value, where) for value in options["CUTSPACING"])
    enclosure = [number(value, where) for value in options["ENCLOSURE"]]
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (number(value, where) for value in options.get("ORIGIN", ["0", "0"]))
    offset = [number(value, where) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2
    pads = []
    for side in (0, 2):
        centre_x, centre_y = origin_x + offset[side], origin_y + offset[side + 1]
        grow_x, grow_y = half_width + enclosure[side], half_height + enclosure[side + 1]
        pads.append((centre_x - grow_x, centre_y - grow_y, centre_x + grow_x, centre_y + grow_y))
    return {"layers": (bottom, cut, top), "cuts": rows * columns, "bottom": pads[0], "top": pads[1]}


def via_from_rects(name, rects, types, order, where):
    cuts = [layer for layer in rects if types.get(layer) == "CUT"]
    metals = sorted((layer for layer in rects if types.get(layer) == "ROUTING"), key=order.index)
    if len(cuts) != 1 or len(metals) != 2:
        raise CheckError(f"{where}: via {name} has no cut layer between two metals")
    pads = [box_of([corner for box in rects[layer] for corner in (box[:2], box[2:])]) for layer in metals]
    return {"layers": (metals[0], cuts[0], metals[1]), "cuts": len(rects[cuts[0]]), "bottom": pads[0], "top": pads[1]}


def def_statements(path, wanted):
    """UNITS and the statements of the wanted DEF sections, each with its first line number."""
    section = None
    statement, start = [], 0
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", line, line_number
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if not statement:
                start = line_number
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement), start
                statement = []


# layout: special wiring, vias, supply pins and macro pins of the nets
def read_def(path, nets, tech, macros):
    require(path, "DEF")
    grid = Grid()
    via_definitions = {}
    for section, text, line_number in def_statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
        where = f"{path} line {line_number}"
        if section == "UNITS":
            grid.scale = number(text.split()[3], where)
            continue
        if grid.scale is None:
            raise CheckError(f"{where}: {section} comes before UNITS")
        if section == "COMPONENTS":
            words = text.split(None, 3)
            if len(words) > 2 and words[2] in macros:
                tokens = tokens_of(text)
                status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
                if status is not None:
                    [(x, y)], after = read_points(tokens, status, 1, where)
                    grid.add_component(words[1], macros[words[2]], x, y, tokens[after])
            continue
        tokens = tokens_of(text)
        if tokens[0] != "-":
            raise CheckError(f"{where}: a {section} statement cannot be parsed")
        if section == "VIAS":
            via_definitions[tokens[1]] = def_via(tokens[:-1], tech, where)
        elif section == "PINS":
            read_pin(tokens, nets, grid, where)
        elif tokens[1] in nets:
            read_special_net(tokens, grid, via_definitions, tech, where)
    if grid.scale is None:
        raise CheckError(f"{path} has no UNITS line")
    for net in nets:
        if net not in grid.joined or not any(key[0] == net for key in grid.shapes):
            raise CheckError(f"{path} has no supply shape of net {net}")
    return grid


def read_pin(tokens, nets, grid, where):
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
    if net not in nets:
        return
    ports = [{"boxes": [], "place": None}]
    for index, token in enumerate(tokens[:-1]):
        if token != "+":
            continue
        key = tokens[index + 1]
        if key == "PORT":
            ports.append({"boxes": [], "place": None})
        elif key == "LAYER":
            corners, _ = read_points(tokens, index + 3, 2, where)
            ports[-1]["boxes"].append((tokens[index + 2], box_of(corners)))
        elif key == "POLYGON":
            raise CheckError(f"{where}: a polygon in pin {tokens[1]} is not read")
        elif key in ("PLACED", "FIXED", "COVER"):
            [(x, y)], after = read_points(tokens, index + 2, 1, where)
            ports[-1]["place"] = (x, y, tokens[after])
    for port in ports:
        if port["boxes"] and port["place"] is None:
            raise CheckError(f"{where}: pin {tokens[1]} has a port that is not placed")
        for layer, box in port["boxes"]:
            x, y, orient = port["place"]
            grid.add_shape(net, layer, moved(box, orient, x, y), "pin")


def read_special_net(tokens, grid, via_definitions, tech, where):
    net = tokens[1]
    index = 2
    joined = grid.joined.setdefault(net, set())
    while tokens[index] == "(":
        joined.add((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index) + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise CheckError(f"{where}: unexpected '{tokens[index]}' in net {net}")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index = read_paths(tokens, index + (key == "SHIELD"), net, grid, via_definitions, tech, where)
        elif key == "RECT":
            layer = tokens[index]
            corners, index = read_points(tokens, index + 1, 2, where)
            grid.add_shape(net, layer, box_of(corners), "rect")
        elif key in ("POLYGON", "VIA"):
            raise CheckError(f"{where}: {key} wiring in net {net} is not read")
        else:
            while tokens[index] not in ("+", ";"):
                index += 1


def read_paths(tokens, index, net, grid, via_definitions, tech, where):
    order, types, _, lef_vias = tech
    while True:
        layer, width = tokens[index], number(tokens[index + 1], where)
        index += 2
        kind = "wire"
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                kind = tokens[index + 2].lower()
            index += 3
        previous = None
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if previous is None and "*" in values[:2]:
                    raise CheckError(f"{where}: a path in net {net} starts with '*'")
                x = previous[0] if values[0] == "*" else number(values[0], where)
                y = previous[1] if values[1] == "*" else number(values[1], where)
                point = (x, y, number(values[2], where) if len(values) > 2 else 0.0)
                if previous is not None and point[:2] != previous[:2]:
                    add_wire(grid, net, layer, width, previous, point, kind, where)
                previous = point
                index = end + 1
            elif token == "MASK":
                index += 2
            elif token == "DO":
                raise CheckError(f"{where}: a via array (DO) in net {net} is not read")
            else:
                if token not in via_definitions and token in lef_vias:
                    rects = {name: [[value * grid.scale for value in box] for box in boxes]
                             for name, boxes in lef_vias[token].items()}
                    via_definitions[token] = via_from_rects(token, rects, types, order, where)
                if token not in via_definitions or previous is None:
                    raise CheckError(f"{where}: via '{token}' in net {net} has no definition or no place")
                index += 1
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                grid.add_via(net, via_definitions[token], previous[0], previous[1], orient)
        if tokens[index] != "NEW":
            return index
        index += 1


def add_wire(grid, net, layer, width, start, end, kind, where):
    half = width / 2
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        box = (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    elif start[1] == end[1]:
        low, high = sorted((start, end), key=lambda point: point[0])
        box = (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    else:
        raise CheckError(f"{where}: a diagonal wire in net {net} is not read")
    grid.add_shape(net, layer, box, kind)


# segments of the IR run
def read_currents(path, net, layers):
    require(path, f"current file of {net}")
    segments = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        names = [re.sub(r"\s+location$|\s*\(.*\)$", "", name.strip().lower()) for name in header]
        missing = [column for column in COLUMNS if column not in names]
        if missing:
            raise CheckError(f"{path} lacks the column {', '.join(missing)}")
        columns = [names.index(column) for column in COLUMNS]
        for line_number, row in enumerate(reader, 2):
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields for {len(header)} columns")
                layer0, x0, y0, layer1, x1, y1, current = (row[column].strip() for column in columns)
                for layer in (layer0, layer1):
                    if layer not in layers:
                        raise ValueError(f"unknown layer '{layer}'")
                values = [float(value) for value in (x0, y0, x1, y1, current)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("a value is not finite")
            except ValueError as error:
                raise CheckError(f"{path} line {line_number} cannot be parsed ({error}): {','.join(row)}") from None
            segments.append((layer0, values[0], values[1], layer1, values[2], values[3], abs(values[4])))
    if not segments:
        raise CheckError(f"{path} holds no segment")
    return segments


def span(box, x0, y0, x1, y1):
    """The part of a segment inside a box, as a range of its length from 0 to 1."""
    low, high = 0.0, 1.0
    for step, room in ((x0 - x1, x0 - box[0] + TOLERANCE), (x1 - x0, box[2] + TOLERANCE - x0),
                       (y0 - y1, y0 - box[1] + TOLERANCE), (y1 - y0, box[3] + TOLERANCE - y0)):
        if step == 0:
            if room < 0:
                return None
        elif step < 0:
            low = max(low, room / step)
        else:
            high = min(high, room / step)
    return (low, high) if low <= high else None


def match_wire(grid, net, layer, x0, y0, x1, y1):
    """Width of the supply metal along a segment, as the narrowest of the widest shapes over each part of it,
    and the kind and owner of that shape. Shapes of the special wiring come first, and the pins of cells and
    macros only where those leave part of the segment bare.

    A shape's width is its narrow side, whichever way the segment runs. The IR run also draws segments across
    a rail or from a rail into a cell's pin, for which the long side would give a width of millimetres."""
    pieces = []
    for cells in (False, True):
        for box, kind, owner in grid.shapes_near(net, layer, x0, y0, x1, y1, cells):
            part = span(box, x0, y0, x1, y1)
            if part is not None:
                pieces.append((part, min(box[2] - box[0], box[3] - box[1]), kind, owner))
        cuts = sorted({0.0, 1.0} | {end for piece in pieces for end in piece[0] if 0.0 < end < 1.0})
        best = None
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            cover = [(width, kind != "via pad", kind, owner) for part, width, kind, owner in pieces
                     if part[0] <= middle <= part[1]]
            if not cover:
                best = None
                break
            widest = max(cover)
            if best is None or widest[0] < best[0]:
                best = widest
        if best is not None:
            return best[0], best[2], best[3]
    return None


def on_shape(grid, net, layer, x, y):
    return any(inside(shape[0], x, y)
               for cells in (False, True) for shape in grid.shapes_near(net, layer, x, y, x, y, cells))


def match_via(grid, net, lower, x0, y0, upper, x1, y1):
    """The via array nearest to a segment between two layers, and its distance, where both ends lie on supply
    metal. The IR run joins a via to the nearest node of each layer, which can lie a few um off its pads."""
    key = (net, lower, upper)
    if key not in grid.vias or not (on_shape(grid, net, lower, x0, y0) and on_shape(grid, net, upper, x1, y1)):
        return None
    vias = grid.vias[key]
    best = None
    column, row = int((x0 + x1) / 2 // BIN), int((y0 + y1) / 2 // BIN)
    for step_x in (-1, 0, 1):
        for step_y in (-1, 0, 1):
            for index in grid.via_bins[key].get((column + step_x, row + step_y), ()):
                via = vias[index]
                distance = distance_to_segment(via["x"], via["y"], x0, y0, x1, y1)
                if distance <= BIN and (best is None or distance < best[0]):
                    best = (distance, via)
    return best and (best[1], best[0])


def distance_to_segment(x, y, x0, y0, x1, y1):
    length = (x1 - x0) ** 2 + (y1 - y0) ** 2
    share = 0.0 if length == 0 else min(1.0, max(0.0, ((x - x0) * (x1 - x0) + (y - y0) * (y1 - y0)) / length))
    return math.hypot(x - x0 - share * (x1 - x0), y - y0 - share * (y1 - y0))


def cut_layers(order, types):
    """The cut layer above each routing layer."""
    above = {}
    routing = None
    for layer in order:
        if types.get(layer) == "ROUTING":
            routing = layer
        elif types.get(layer) == "CUT" and routing is not None and routing not in above:
            above[routing] = layer
    return above


def judge(segments, grid, tech):
    """Segments read and matched and the worst ratio, per layer and per kind of shape on each metal, the segments on
    no shape or over the limit, and the distances of vias that were matched off their pads."""
    order, types, limits, _ = tech
    above = cut_layers(order, types)
    table, kinds, unmatched, over, stray = {}, {}, [], [], []
    for net, rows in segments.items():
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, current = row
            ends = [value * grid.scale for value in (x0, y0, x1, y1)]
            if layer0 == layer1:
                layer = layer0
                found = match_wire(grid, net, layer, *ends)
                where = ((x0 + x1) / 2, (y0 + y1) / 2)
            else:
                if order.index(layer0) > order.index(layer1):
                    layer0, layer1, ends = layer1, layer0, ends[2:] + ends[:2]
                layer = above.get(layer0, f"{layer0}-{layer1}")
                found = match_via(grid, net, layer0, ends[0], ends[1], layer1, ends[2], ends[3])
                if found:
                    via, distance = found
                    via["segments"] += 1
                    where = (via["x"] / grid.scale, via["y"] / grid.scale)
                    off_pads = not (inside(via["bottom"], ends[0], ends[1]) or inside(via["top"], ends[2], ends[3]))
                    if off_pads:
                        stray.append(distance / grid.scale)
                    found = (via["cuts"] * grid.scale, "via array", "")
            entry = table.setdefault(layer, {"segments": 0, "matched": 0, "worst": None})
            entry["segments"] += 1
            if not found:
                unmatched.append((net, row))
                continue
            entry["matched"] += 1
            if layer not in limits:
                raise CheckError(f"layer {layer} has no limit")
            size, kind, owner = found[0] / grid.scale, found[1], found[2]
            density = current * 1000 / size
            ratio = density / limits[layer]
            worst = (ratio, density, current, size, kind, net, where, owner)
            if entry["worst"] is None or ratio > entry["worst"][0]:
                entry["worst"] = worst
            if types.get(layer) != "CUT":
                by_kind = kinds.setdefault((layer, kind), {"segments": 0, "matched": 0, "worst": None})
                by_kind["segments"] += 1
                by_kind["matched"] += 1
                if by_kind["worst"] is None or ratio > by_kind["worst"][0]:
                    by_kind["worst"] = worst
            if ratio > 1:
                over.append((ratio, layer, net, where))
    return table, kinds, unmatched, over, stray


def report(table, tech, title):
    _, types, limits, _ = tech
    names = {key: key if isinstance(key, str) else " ".join(key) for key in table}
    size = max(len(title), *(len(name) for name in names.values()))
    lines = [f"{title:<{size}} {'limit':>10} {'segments':>9} {'matched':>9} {'worst ratio':>11} {'density':>10} "
             f"{'current A':>10} {'width/cuts':>10}  where"]
    for key in sorted(table, key=lambda key: (names[key].split()[0] not in limits, names[key])):
        entry = table[key]
        layer = names[key].split()[0]
        cut = types.get(layer) == "CUT"
        limit = f"{limits[layer]:g} {'mA/cut' if cut else 'mA/um'}" if layer in limits else "none"
        text = f"{names[key]:<{size}} {limit:>10} {entry['segments']:>9} {entry['matched']:>9}"
        if entry["worst"] is None:
            lines.append(f"{text} {'-':>11}")
            continue
        ratio, density, current, width, kind, net, where, owner = entry["worst"]
        width_text = f"{width:.0f}" if cut else f"{width:.3f}"
        lines.append(f"{text} {ratio:>11.3e} {density:>10.3e} {current:>10.3e} {width_text:>10}  "
                     f"{net} {kind} at ({where[0]:.3f}, {where[1]:.3f}){' of ' + owner if owner else ''}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="supply current density against the LEF's DC average limits")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", default=[], help="standard cell or macro LEF")
    parser.add_argument("--current", action="append", required=True, metavar="NET=CSV")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    lines = []

    try:
        currents = dict(item.partition("=")[::2] for item in arguments.current)
        if not all(currents) or not all(currents.values()):
            raise CheckError("--current takes NET=FILE")

        require(arguments.def_path, "DEF")
        for net, path in currents.items():
            require(path, f"current file of {net}")

        # limits and masters
        tech = read_tech(arguments.lef)
        order, types, limits, _ = tech
        listed = ", ".join(f"{layer} {limits[layer]:g}" for layer in order if layer in limits)
        say(f"read {arguments.lef}: average DC limits {listed} (mA per um of width, mA per cut)")
        macros = read_macros(arguments.cell_lef)
        say(f"read {len(macros)} masters from {len(arguments.cell_lef)} LEF files")

        # segments
        segments = {}
        for net, path in currents.items():
            segments[net] = read_currents(path, net, set(types))
            say(f"read {len(segments[net])} segments of {net} from {path}")

        # limits of every layer that the segments use
        above = cut_layers(order, types)
        used = set()
        for rows in segments.values():
            for layer0, _, _, layer1, _, _, _ in rows:
                lower = min(layer0, layer1, key=order.index)
                used.add(layer0 if layer0 == layer1 else above.get(lower, lower))
        unlimited = sorted(used - set(limits), key=order.index)
        if unlimited:
            raise CheckError(f"layers without DCCURRENTDENSITY AVERAGE in {arguments.lef}: {', '.join(unlimited)}")

        # supply shapes
        grid = read_def(arguments.def_path, set(currents), tech, macros)
        for net in currents:
            counted = sorted((kind, count) for (shape_net, kind), count in grid.counts.items() if shape_net == net)
            say(f"read {arguments.def_path}: {net} has " + ", ".join(f"{count} {kind}" for kind, count in counted))
        say(f"read {len(grid.components)} placed cells and macros")
        say(f"layout read after {time.time() - started:.1f} s")

        # density of each segment
        table, kinds, unmatched, over, stray = judge(segments, grid, tech)
        if stray:
            say(f"{len(stray)} via segments end off the pads of their array, at most {max(stray):.3f} um from it")
        lines = report(table, tech, "layer")
        lines += [""] + report(kinds, tech, "metal and shape")
        for line in lines:
            print(line, flush=True)
        sources = ", ".join(f"{net} from {path}" for net, path in currents.items())
        lines[:0] = [f"Current density of {arguments.def_path}, {sources}", ""]

        # verdict
        for net, (layer0, x0, y0, layer1, x1, y1, current) in unmatched[:EXAMPLES]:
            say(f"  on no shape: {net} {layer0} ({x0:.4f}, {y0:.4f}) to {layer1} ({x1:.4f}, {y1:.4f}), {current:.3e} A")
        if unmatched:
            failures.append(f"segments on no supply shape: {len(unmatched)}")
        for ratio, layer, net, where in sorted(over, reverse=True)[:EXAMPLES]:
            say(f"  over the limit: {layer} of {net} at ({where[0]:.3f}, {where[1]:.3f}), ratio {ratio:.3f}")
        if over:
            failures.append(f"segments over the limit: {len(over)}")
        arrays = [via for vias in grid.vias.values() for via in vias]
        say(f"{sum(1 for via in arrays if via['segments'])} of {len(arrays)} via arrays carry a segment")
        shared = sum(1 for via in arrays if via["segments"] > 1)
        if shared:
            failures.append(f"via arrays with more than one segment, which would share their cuts: {shared}")
    except CheckError as error:
        failures.append(str(error))
    except (OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"the check stopped on {type(error).__name__}: {error}")

    # table and verdict
    verdict = [f"FAIL: {failure}" for failure in failures] + [f"{'FAIL' if failures else 'PASS'} after "
                                                              f"{time.time() - started:.1f} s"]
    if lines:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines + [""] + verdict) + "\n")
        say(f"wrote {arguments.report}")
    for line in verdict:
        say(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
