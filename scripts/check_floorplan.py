#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path


class CheckError(Exception):
    pass


# INPUTS

def read_config(level):
    path = Path(f"flow/{level}/config.tcl")
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.+)$", line)
        if not match:
            continue
        name, text = match.groups()
        values[name] = text.strip()
    return values


def config_number(config, name):
    if name not in config:
        raise CheckError(f"flow/*/config.tcl sets no {name}")
    try:
        return float(config[name])
    except ValueError:
        raise CheckError(f"{name} is not a number: {config[name]}") from None


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} is missing")
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
                macros[name]["spacer"] = words[1:3] == ["CORE", "SPACER"]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                macros[name]["pins"][pin]["rects"].append(numbers)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    if not Path(path).is_file():
        raise CheckError(f"DEF {path} is missing")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for words in statements(section("COMPONENTS")):
        entry = {"master": words[1], "status": None, "origin": None, "orient": None}
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            entry["status"] = words[at]
            entry["origin"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
            entry["orient"] = words[at + 5]
        components[words[0]] = entry
    design["components"] = components

    pins = {}
    for words in statements(section("PINS")):
        entry = {"net": words[words.index("NET") + 1], "use": "SIGNAL", "layer": None, "at": None, "box": None}
        if "USE" in words:
            entry["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            at = words.index("LAYER")
            entry["layer"] = words[at + 1]
            entry["box"] = [int(words[at + index]) / scale for index in (3, 4, 7, 8)]
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                entry["at"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        pins[words[0]] = entry
    design["pins"] = pins

    blockages = []
    for words in statements(section("BLOCKAGES")):
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        kind = words[1] if words[0] == "LAYER" else words[0]
        blockages.append({"kind": words[0], "layer": kind, "box": numbers[-4:]})
    design["blockages"] = blockages

    nets = {}
    for words in statements(section("NETS")):
        # A routed net lists its wires after the first option; only its pins come before.
        if "+" in words:
            words = words[:words.index("+")]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[words[0]] = connections
    design["nets"] = nets
    return design


# GEOMETRY

def oriented_point(x, y, width, height, orient):
    table = {
        "N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y),
    }
    if orient not in table:
        raise CheckError(f"orientation {orient} is not one of R0, MY, MX, R180")
    return table[orient]


DEF_ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def pin_centre(macro, orient, origin):
    """Centre of a macro's signal pins in die coordinates."""
    width, height = macro["size"]
    xs, ys = [], []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            x, y = oriented_point((x1 + x2) / 2, (y1 + y2) / 2, width, height, orient)
            xs.append(origin[0] + x)
            ys.append(origin[1] + y)
    if not xs:
        raise CheckError("a macro has no signal pins in its LEF")
    return sum(xs) / len(xs), sum(ys) / len(ys)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def union_area(boxes, die):
    """Area that a set of boxes covers inside the die, overlaps counted once."""
    clipped = [[max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3])]
               for box in boxes]
    clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# KEEP-OUT WIRING

KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4"}
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
VIA_PARAMETERS = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN")
NET_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                  "FREQUENCY", "XTALK", "SHIELDNET", "VOLTAGE", "NONDEFAULTRULE")


def read_tech(path):
    """Layer types, default widths, via rules and fixed vias of a technology LEF, in microns."""
    if not Path(path).is_file():
        raise CheckError(f"technology LEF {path} is missing")
    tech = {"layers": {}, "widths": {}, "rules": set(), "vias": {}}
    block = name = layer = None
    shapes, parameters = [], {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block, name, layer = words[0], words[1], None
                shapes, parameters = [], {}
                if block == "LAYER":
                    tech["layers"][name] = None
                elif block == "VIARULE":
                    tech["rules"].add(name)
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = name = words[0]
            continue
        if words[:2] == ["END", name]:
            if block == "VIA":
                tech["vias"][name] = via_from_parameters(parameters, name) if parameters else shapes
            block = name = None
        elif block == "LAYER" and words[0] == "TYPE" and tech["layers"][name] is None:
            tech["layers"][name] = words[1]
        elif block == "LAYER" and words[0] == "WIDTH" and words[2:3] == [";"] and name not in tech["widths"]:
            tech["widths"][name] = float(words[1])
        elif block == "VIA" and words[0] == "LAYER":
            layer = words[1]
        elif block == "VIA" and words[0] in ("RECT", "POLYGON"):
            values = [float(word) for word in strip_mask(words[1:]) if word != ";"]
            shapes.append(rect_shape(layer, *values) if words[0] == "RECT" else ("polygon", layer, pairs(values)))
        elif block == "VIA" and words[0] in VIA_PARAMETERS:
            parameters[words[0]] = [word for word in words[1:] if word != ";"]
    return tech


def pairs(values):
    return list(zip(values[0::2], values[1::2]))


def numbers(words):
    return [int(word) for word in words if word not in ("(", ")")]


def strip_mask(words):
    return words[2:] if words[:1] == ["MASK"] else words


def split_new(words):
    statement = []
    for word in words:
        if word == "NEW":
            yield statement
            statement = []
        else:
            statement.append(word)
    yield statement


# A rectangle may stand for a regular array of copies (the cuts of a via), so
# that a rail via of thousands of cuts stays one shape.
def rect_shape(layer, x1, y1, x2, y2, columns=1, pitch_x=0, rows=1, pitch_y=0):
    return ("rect", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), columns, pitch_x, rows, pitch_y)


def via_from_parameters(parameters, name):
    """The cut array and both metal rectangles of a via generated from a rule."""
    if "PATTERN" in parameters:
        raise CheckError(f"via {name} leaves cuts out by a PATTERN, which is not read")
    try:
        cut_x, cut_y = (float(value) for value in parameters["CUTSIZE"])
        bottom, cut, top = parameters["LAYERS"]
        space_x, space_y = (float(value) for value in parameters["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (float(value) for value in parameters["ENCLOSURE"])
        rows, columns = (int(value) for value in parameters.get("ROWCOL", [1, 1]))
        origin_x, origin_y = (float(value) for value in parameters.get("ORIGIN", [0, 0]))
        offsets = [float(value) for value in parameters.get("OFFSET", [0, 0, 0, 0])]
    except (KeyError, ValueError) as error:
        raise CheckError(f"via {name} has incomplete rule parameters ({error})") from None
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = [rect_shape(cut, left, low, left + cut_x, low + cut_y, columns, cut_x + space_x, rows, cut_y + space_y)]
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        shapes.append(rect_shape(layer, left - enclosure_x + offset_x, low - enclosure_y + offset_y,
                                 left + width + enclosure_x + offset_x, low + height + enclosure_y + offset_y))
    return shapes


def placed(shape, x, y, orient):
    """A via shape turned to orient and moved to (x, y)."""
    if shape[0] == "polygon":
        transform = ORIENTS[orient]
        return ("polygon", shape[1], [(x + a, y + b) for a, b in (transform(*point) for point in shape[2])])
    _, layer, x1, y1, x2, y2, columns, pitch_x, rows, pitch_y = shape
    if orient == "N":
        return ("rect", layer, x1 + x, y1 + y, x2 + x, y2 + y, columns, pitch_x, rows, pitch_y)
    transform = ORIENTS[orient]
    (a1, b1), (a2, b2) = transform(x1, y1), transform(x2 + (columns - 1) * pitch_x, y2 + (rows - 1) * pitch_y)
    if orient in ("E", "W", "FE", "FW"):
        columns, pitch_x, rows, pitch_y = rows, pitch_y, columns, pitch_x
    left, low = min(a1, a2) + x, min(b1, b2) + y
    right, high = max(a1, a2) + x, max(b1, b2) + y
    return rect_shape(layer, left, low, right - (columns - 1) * pitch_x, high - (rows - 1) * pitch_y,
                      columns, pitch_x, rows, pitch_y)


def segment(layer, start, end, width):
    """The rectangle of one wire segment between two points, each with its own end extension."""
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = width / 2
    if x1 == x2:
        low, high = (y1 - extension1, y2 + extension2) if y1 <= y2 else (y2 - extension2, y1 + extension1)
        return ("rect", layer, x1 - half, low, x1 + half, high, 1, 0, 1, 0)
    if y1 == y2:
        low, high = (x1 - extension1, x2 + extension2) if x1 <= x2 else (x2 - extension2, x1 + extension1)
        return ("rect", layer, low, y1 - half, high, y1 + half, 1, 0, 1, 0)
    raise CheckError(f"diagonal wire from ({x1} {y1}) to ({x2} {y2}) on {layer}")


def span_hits(low, high, count, pitch, box_low, box_high):
    """Whether one of count copies of (low, high), pitch apart, overlaps (box_low, box_high) by a positive length."""
    if high <= low:
        return False
    first = 0
    if pitch > 0 and box_low >= high:
        first = math.floor((box_low - high) / pitch) + 1
    return first < count and low + first * pitch < box_high and high + first * pitch > box_low


def polygon_area_in(points, box):
    """Area of a simple polygon clipped to a box."""
    for axis, bound, keep_above in ((0, box[0], True), (0, box[2], False), (1, box[1], True), (1, box[3], False)):
        clipped = []
        for start, end in zip(points, points[1:] + points[:1]):
            start_in = (start[axis] >= bound) == keep_above
            end_in = (end[axis] >= bound) == keep_above
            if start_in:
                clipped.append(start)
            if start_in != end_in:
                share = (bound - start[axis]) / (end[axis] - start[axis])
                crossing = [start[0] + share * (end[0] - start[0]), start[1] + share * (end[1] - start[1])]
                crossing[axis] = bound
                clipped.append(tuple(crossing))
        points = clipped
        if not points:
            return 0.0
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def shape_hits(shape, box):
    if shape[0] == "polygon":
        return polygon_area_in(shape[2], box) > 0
    _, _, x1, y1, x2, y2, columns, pitch_x, rows, pitch_y = shape
    return (span_hits(x1, x2, columns, pitch_x, box[0], box[2])
            and span_hits(y1, y2, rows, pitch_y, box[1], box[3]))


class KeepoutWiring:
    """Counts the shapes of NETS and SPECIALNETS on M1 to M4 and V1 to V4 that overlap the keep-out."""

    def __init__(self, tech, keepout):
        for layer in sorted(KEEPOUT_LAYERS):
            expected = "ROUTING" if layer.startswith("M") else "CUT"
            if tech["layers"].get(layer) != expected:
                raise CheckError(f"the technology LEF has no {expected.lower()} layer {layer}")
        self.tech = tech
        self.keepout = keepout
        self.box = None
        self.vias, self.widths, self.rules = {}, {}, {}
        self.count = 0
        self.nets = {}

    # Sections
    def read(self, lines):
        section, tokens, seen = None, [], set()
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.set_units(float(words[3]))
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and not tokens:
                if words[1:2] != [section]:
                    raise CheckError(f"{section} ends with {line.strip()!r}")
                section = None
                continue
            while ";" in words:
                end = words.index(";")
                tokens.extend(words[:end])
                self.entry(section, tokens)
                tokens, words = [], words[end + 1:]
            tokens.extend(words)
        if section is not None:
            raise CheckError(f"the DEF ends inside {section}")
        for section in ("SPECIALNETS", "NETS"):
            if section not in seen:
                raise CheckError(f"the DEF has no {section} section")
        return self.count, self.nets

    def set_units(self, scale):
        self.box = [value * scale for value in self.keepout]
        self.widths = {layer: round(width * scale) for layer, width in self.tech["widths"].items()}
        for name, shapes in self.tech["vias"].items():
            self.vias[name] = [scaled(shape, scale) for shape in shapes]

    def entry(self, section, tokens):
        if tokens[:1] != ["-"] or len(tokens) < 2:
            raise CheckError(f"cannot read the {section} entry {' '.join(tokens[:4])!r}")
        if self.box is None:
            raise CheckError("the DEF gives no UNITS before its vias and nets")
        try:
            if section == "VIAS":
                self.define_via(tokens[1], options(tokens[2:]))
            elif section == "NONDEFAULTRULES":
                self.define_rule(tokens[1], options(tokens[2:]))
            else:
                self.net(tokens[1], tokens[2:], section == "SPECIALNETS")
        except (ValueError, IndexError, KeyError) as error:
            raise CheckError(f"cannot read {section} entry {tokens[1]} ({type(error).__name__} {error})") from None

    # Definitions
    def define_via(self, name, parts):
        parameters, shapes = {}, []
        for words in parts:
            if words[0] in VIA_PARAMETERS:
                parameters[words[0]] = words[1:]
            elif words[0] == "RECT":
                shapes.append(rect_shape(words[1], *numbers(words[2:])))
            elif words[0] == "POLYGON":
                shapes.append(("polygon", words[1], pairs(numbers(words[2:]))))
            else:
                raise CheckError(f"via {name} has + {words[0]}, which is not read")
        if parameters:
            if parameters.get("VIARULE", [None])[0] not in self.tech["rules"]:
                raise CheckError(f"via {name} names a rule that the technology LEF lacks")
            shapes = via_from_parameters(parameters, name)
        for shape in shapes:
            if shape[1] not in self.tech["layers"]:
                raise CheckError(f"via {name} is drawn on {shape[1]}, which the technology LEF lacks")
        self.vias[name] = shapes

    def define_rule(self, name, parts):
        widths = {}
        for words in parts:
            if words[0] == "LAYER":
                values = dict(zip(words[2::2], words[3::2]))
                width = int(values["WIDTH"])
                widths[words[1]] = (width, max(width / 2, int(values.get("WIREEXT", 0))))
            elif words[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise CheckError(f"rule {name} has + {words[0]}, which is not read")
        self.rules[name] = widths

    # Nets
    def net(self, name, tokens, special):
        index = tokens.index("+") if "+" in tokens else len(tokens)
        wiring, rule = [], None
        while index < len(tokens):
            keyword = tokens[index + 1]
            end = index + 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and keyword == "SHIELD"):
                inner = ("SHAPE", "STYLE") if special else ()
                while end < len(tokens) and not (tokens[end] == "+" and tokens[end + 1] not in inner):
                    end += 1
                wiring.append(("wire", tokens[index + (3 if keyword == "SHIELD" else 2):end]))
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                while end < len(tokens) and not (tokens[end] == "+" and tokens[end + 1] != "MASK"):
                    end += 1
                wiring.append((keyword, [word for word in tokens[index + 2:end] if word != "+"]))
            elif keyword in NET_ATTRIBUTES:
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                if keyword == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
            else:
                raise CheckError(f"net {name} has + {keyword}, which is not read")
            index = end
        if rule is not None and rule not in self.rules:
            raise CheckError(f"net {name} takes the rule {rule}, which the DEF does not define")

        for kind, words in wiring:
            if kind == "wire":
                for statement in split_new(words):
                    self.statement(name, statement, special, rule)
            elif kind == "RECT":
                self.hit(name, [rect_shape(words[0], *numbers(strip_mask(words[1:])))])
            elif kind == "POLYGON":
                self.hit(name, [("polygon", words[0], pairs(numbers(strip_mask(words[1:]))))])
            else:
                shapes = self.via(name, words[0])
                words = strip_mask(words[1:])
                orient = words.pop(0) if words[0] in ORIENTS else "N"
                for x, y in pairs(numbers(words)):
                    self.hit(name, [placed(shape, x, y, orient) for shape in shapes])

    def via(self, net, name):
        if name not in self.vias:
            raise CheckError(f"net {net} uses the via {name}, which neither the DEF nor the technology LEF defines")
        return self.vias[name]

    def wire_width(self, layer, rule):
        if rule is not None and layer in self.rules[rule]:
            return self.rules[rule][layer]
        if layer not in self.widths:
            raise CheckError(f"the technology LEF gives no width for {layer}")
        return self.widths[layer], self.widths[layer] / 2

    def statement(self, net, words, special, rule):
        layer = words[0]
        if self.tech["layers"].get(layer) != "ROUTING":
            raise CheckError(f"net {net} is routed on {layer}, which is no routing layer of the technology LEF")
        index = 1
        if special:
            width, extension = int(words[1]), 0
            index = 2
        else:
            if words[1] == "TAPER":
                rule, index = None, 2
            elif words[1] == "TAPERRULE":
                rule, index = words[2], 3
                if rule not in self.rules:
                    raise CheckError(f"net {net} tapers to the rule {rule}, which the DEF does not define")
            width, extension = self.wire_width(layer, rule)

        current, virtual, drawn = None, False, False
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "SHAPE":
                index += 3
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                virtual, index = True, index + 1
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if "*" in values[:2] and current is None:
                    raise CheckError(f"net {net} starts a wire at {' '.join(values)}")
                x = current[0] if values[0] == "*" else int(values[0])
                y = current[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else extension)
                if current is not None and not virtual:
                    self.hit(net, [segment(layer, current, point, width)])
                    drawn = True
                current, virtual, index = point, False, close + 1
            elif word == "RECT" and current is not None:
                close = words.index(")", index)
                left, low, right, high = numbers(words[index + 1:close + 1])
                self.hit(net, [rect_shape(layer, current[0] + left, current[1] + low,
                                          current[0] + right, current[1] + high)])
                drawn, index = True, close + 1
            elif word in ("+", "STYLE", "RECT", "VIRTUAL") or current is None:
                raise CheckError(f"net {net} has a route statement that is not read: {' '.join(words)}")
            else:
                shapes = self.via(net, word)
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTS:
                    orient, index = words[index], index + 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < len(words) and words[index] == "DO":
                    columns, rows, step_x, step_y = (int(words[index + offset]) for offset in (1, 3, 5, 6))
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        x, y = current[0] + column * step_x, current[1] + row * step_y
                        self.hit(net, [placed(shape, x, y, orient) for shape in shapes])
                landings = [shape[1] for shape in shapes if self.tech["layers"].get(shape[1]) == "ROUTING"]
                if layer not in landings:
                    raise CheckError(f"net {net} places the via {word} on {layer}, which it does not land on")
                layer = next((other for other in landings if other != layer), layer)
                if not special:
                    width, extension = self.wire_width(layer, rule)
                drawn = True
        if not drawn:
            raise CheckError(f"net {net} has a route statement that draws nothing: {' '.join(words)}")

    def hit(self, net, shapes):
        layers = {shape[1] for shape in shapes if shape[1] in KEEPOUT_LAYERS and shape_hits(shape, self.box)}
        if layers:
            self.count += 1
            self.nets.setdefault(net, set()).update(layers)


def options(tokens):
    """The + options of a VIAS or NONDEFAULTRULES entry, with a + MASK joined to its shape."""
    parts = []
    for word in tokens:
        if word == "+":
            parts.append([])
        elif not parts:
            raise CheckError(f"unexpected {word} before the first option")
        else:
            parts[-1].append(word)
    joined = []
    for words in parts:
        if words[:1] == ["MASK"] and joined:
            joined[-1].extend(words[2:])
        else:
            joined.append(words)
    return joined


def scaled(shape, scale):
    if shape[0] == "polygon":
        return ("polygon", shape[1], [(x * scale, y * scale) for x, y in shape[2]])
    _, layer, x1, y1, x2, y2, columns, pitch_x, rows, pitch_y = shape
    x1, y1, x2, y2, pitch_x, pitch_y = (round(value * scale, 3) for value in (x1, y1, x2, y2, pitch_x, pitch_y))
    return rect_shape(layer, x1, y1, x2, y2, columns, pitch_x, rows, pitch_y)


def keepout_wiring(def_path, keepout, tech):
    with open(def_path) as lines:
        return KeepoutWiring(tech, keepout).read(lines)


# SCAN CHAINS

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.readers = {}
        self.driver = {}
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    continue
                master = macros.get(design["components"].get(inst, {}).get("master"))
                direction = master["pins"].get(pin, {}).get("direction") if master else None
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.readers.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    # Repair may take the kit's clock inverters (CKINVDC) for data nets too.
    def is_repeater(self, inst):
        return re.match(r"(BUF|INV|CKINV|HB)", self.master(inst)) is not None

    def is_inverter(self, inst):
        return re.match(r"(INV|CKINV)", self.master(inst)) is not None

    def follow(self, net, depth=0):
        """Scan inputs and block pins reached from a net through repeaters."""
        found = []
        for inst, pin in self.readers.get(net, []):
            if self.master(inst).startswith("SDFH") and pin == "SI":
                found.append((inst, pin))
            elif self.macros.get(self.master(inst), {}).get("class") == "BLOCK" and pin.startswith("scan_in"):
                found.append((inst, pin))
            elif self.is_repeater(inst) and depth < 32:
                output = self.pin_net.get((inst, "Y"))
                if output:
                    found.extend(self.follow(output, depth + 1))
        return found

    def reaches_port(self, net, port, depth=0):
        if ("PIN", port) in self.design["nets"].get(net, []):
            return True
        for inst, pin in self.readers.get(net, []):
            if self.is_repeater(inst) and depth < 32:
                output = self.pin_net.get((inst, "Y"))
                if output and self.reaches_port(output, port, depth + 1):
                    return True
        return False

    def source_port(self, net):
        """The port behind a net through repeaters, and whether it arrives inverted."""
        inverted = False
        for _ in range(64):
            if net is None:
                return None, inverted
            ports = [pin for owner, pin in self.design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0], inverted
            if net not in self.driver:
                return None, inverted
            owner, _ = self.driver[net]
            if not self.is_repeater(owner):
                return None, inverted
            inverted ^= self.is_inverter(owner)
            net = self.pin_net.get((owner, "A"))
        return None, inverted

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in self.design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            owner, _ = self.driver[net]
            net = self.pin_net.get((owner, "CLK")) or self.pin_net.get((owner, "A"))
        return None


def trace_chain(netlist, index, blocks):
    head, tail = f"scan_in[{index}]", f"scan_out[{index}]"
    net = netlist.pin_net.get(("PIN", head))
    if net is None:
        raise CheckError(f"chain {index}: {head} drives nothing")
    flops, visited_blocks = [], []
    for _ in range(200000):
        if netlist.reaches_port(net, tail):
            return flops, visited_blocks
        steps = netlist.follow(net)
        if len(steps) != 1:
            raise CheckError(f"chain {index}: net {net} reaches {len(steps)} scan inputs, not one")
        inst, pin = steps[0]
        if inst in blocks:
            visited_blocks.append(inst)
            net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        else:
            flops.append(inst)
            net = netlist.pin_net.get((inst, "QN"))
        if net is None:
            raise CheckError(f"chain {index}: {inst} has no output net")
    raise CheckError(f"chain {index} does not end")


# CHECKS

def check(level, def_path, limits_path, stage="place"):
    config = read_config(level)
    failures, figures = [], {}

    def expect(condition, text):
        if not condition:
            failures.append(text)

    limits = tomllib.loads(Path(limits_path).read_text())
    lef_paths = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lef_paths:
        raise CheckError("CELL_LEFS and MACRO_LEFS name no LEF files")
    macros = read_lefs(lef_paths)
    design = read_def(def_path)
    components = design["components"]
    unplaced = []
    for name, entry in components.items():
        if entry["master"] not in macros:
            raise CheckError(f"{name} is a {entry['master']}, which no LEF holds")
        if entry["status"] is None:
            unplaced.append(name)
    expect(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")

    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    figures["die_um"] = f"{width:.3f} x {height:.3f}"

    # Routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    expect(top_layer is not None, "the limits give no routing top layer")
    expect(config.get("max_routing_layer") == top_layer,
           f"max_routing_layer is {config.get('max_routing_layer')}, the limit is {top_layer}")
    layer_number = lambda name: int(name[1:])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        expect(layer_number(pin["layer"]) <= layer_number(top_layer),
               f"pin {name} is on {pin['layer']}, above {top_layer}")

    # Utilization
    blocks = {name for name, entry in components.items() if macros[entry["master"]]["class"] == "BLOCK"}
    cell_area = sum(macros[entry["master"]]["size"][0] * macros[entry["master"]]["size"][1]
                    for name, entry in components.items()
                    if name not in blocks and not macros[entry["master"]].get("spacer"))
    taken = []
    halo = config_number(config, "macro_halo") if blocks else 0.0
    for name in blocks:
        entry = components[name]
        macro_width, macro_height = macros[entry["master"]]["size"]
        gap = config_number(config, "tile_halo") if entry["master"] == "mlse_tile" else halo
        x, y = entry["origin"]
        taken.append([x - gap, y - gap, x + macro_width + gap, y + macro_height + gap])
    if "keepout_size" in config:
        size = config_number(config, "keepout_size")
        offset = [float(value) for value in re.findall(r"-?[\d.]+", config.get("keepout_offset", ""))]
        left, bottom = (x1 + x2) / 2 + offset[0], (y1 + y2) / 2 + offset[1]
        taken.append([left, bottom, left + size, bottom + size])
    free_area = width * height - union_area(taken, design["die"])
    utilization = cell_area / free_area
    figures["cell_area_um2"] = f"{cell_area:.1f}"
    figures["free_area_um2"] = f"{free_area:.1f}"
    figures["utilization"] = f"{utilization:.3f}"
    target = config_number(config, "target_utilization")
    # Placement leaves room for the tree and the repairs that come after it. The
    # target holds after the tree and hold repair, and repair on routed wires
    # may add up to two points more by the end.
    high = target + (0.01 if stage == "place" else 0.02)
    expect(target - 0.08 <= utilization <= high,
           f"utilization {utilization:.3f} is outside {target - 0.08:.2f} to {high:.2f} at {stage}")

    if level == "mlse_tile":
        check_tile(config, design, expect)
    else:
        check_top(config, design, macros, blocks, expect, figures, stage, def_path)

    # Scan chains
    netlist = Netlist(design, macros)
    chains = int(config_number(config, "scan_chains"))
    chained = set()
    sync_pattern = config.get("scan_sync_first_stage", "{}").strip("{}")
    for index in range(chains):
        try:
            flops, visited = trace_chain(netlist, index, blocks)
        except CheckError as error:
            failures.append(str(error))
            continue
        figures[f"chain_{index}"] = f"{len(flops)} flops, {len(visited)} blocks"
        chained.update(flops)
        if flops and sync_pattern and re.search(sync_pattern, flops[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        clocks = {netlist.clock_port(inst) for inst in flops}
        expect(len(clocks) <= 1, f"chain {index} crosses clocks {sorted(map(str, clocks))}")
        if level == "mlse_top":
            expected = [f"u_tile_{tile}" for tile in range(8)] if index < 8 else []
            expect(visited == expected, f"chain {index} passes the blocks {visited}, not {expected}")
            expect(clocks <= ({"hclk"} if index == 8 else {"clk"}), f"chain {index} runs on {clocks}")
    spares = check_spares(design, macros, netlist, expect, figures)
    enable = config.get("scan_enable")
    gates = [name for name, entry in components.items()
             if entry["master"].startswith(("ICG", "SDFH")) and name not in spares]
    stray = [name for name in gates
             if netlist.source_port(netlist.pin_net.get((name, "SE"))) != (enable, False)]
    expect(not stray, f"{len(stray)} of {len(gates)} clock gates and scan flops take no {enable} on SE, "
           f"such as {stray[:3]}")
    figures["scan_enable_loads"] = str(len(gates))
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")} - spares
    plain_flops = [name for name, entry in components.items() if entry["master"].startswith("DFF")]
    expect(not plain_flops, f"{len(plain_flops)} flops have no scan input, such as {plain_flops[:1]}")
    expect(scan_flops and scan_flops <= chained,
           f"{len(scan_flops - chained)} of {len(scan_flops)} scan flops are in no chain")
    figures["scan_flops"] = str(len(scan_flops))
    return failures, figures


# Spare cells are fixed before placement and every input of theirs, the spare
# flop's clock and scan pins included, is tied. They stay off the chains, so a
# flop that merely carries the name would still fail here on its live inputs.
# A spare that a metal-only ECO has put to use drives a net from its output,
# and only its inputs may leave the tie cells.
def check_spares(design, macros, netlist, expect, figures):
    components = design["components"]
    spares = {name for name in components if name.startswith("spare_")}
    loose = sorted(name for name in spares if components[name]["status"] != "FIXED")
    expect(not loose, f"{len(loose)} spare cells are not fixed, such as {loose[:3]}")
    used = set()
    for name in spares:
        if components[name]["master"].startswith(("TIEHI", "TIELO")):
            continue
        for pin, entry in macros[components[name]["master"]]["pins"].items():
            if entry["direction"] == "OUTPUT" and netlist.pin_net.get((name, pin)) is not None:
                used.add(name)
    untied = []
    for name in sorted(spares - used):
        for pin, entry in macros[components[name]["master"]]["pins"].items():
            if entry["direction"] != "INPUT" or entry["use"] in ("POWER", "GROUND"):
                continue
            driver = netlist.driver.get(netlist.pin_net.get((name, pin)))
            if driver is None or not netlist.master(driver[0]).startswith(("TIEHI", "TIELO")):
                untied.append(f"{name}/{pin}")
    expect(not untied, f"{len(untied)} spare inputs are not on a tie cell, such as {untied[:3]}")
    figures["spare_cells"] = str(len(spares))
    figures["spare_cells_used"] = str(len(used))
    figures["spare_groups"] = str(len({name.split("_")[1] for name in spares}))
    figures["spare_flops"] = str(sum(components[name]["master"].startswith("SDFH") for name in spares))
    return spares


def check_tile(config, design, expect):
    x1, y1, x2, y2 = design["die"]
    edge = config.get("pin_edge")
    expect(edge == "bottom", f"pin edge is {edge}, not the bottom edge that faces the channel")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            expect(False, f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        expect(abs(y - y1) < 0.5, f"pin {name} is not on the bottom edge (y {y:.2f})")
        expect(x >= x2 / 2, f"pin {name} is in the half away from the spine (x {x:.2f})")


def check_top(config, design, macros, blocks, expect, figures, stage="place", def_path=None):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    figures["aspect"] = f"{width / height:.3f}"
    expect(abs(width / height - 2.0) < 0.1, f"the die is {width / height:.2f}:1, not 2:1")
    components = design["components"]
    spine = config_number(config, "spine_width")

    # Tiles and their pins
    orient_by_tile = {0: "R0", 1: "R0", 2: "MY", 3: "MY", 4: "MX", 5: "MX", 6: "R180", 7: "R180"}
    for tile, orient in orient_by_tile.items():
        name = f"u_tile_{tile}"
        if name not in components:
            expect(False, f"{name} is missing")
            continue
        entry = components[name]
        expect(DEF_ORIENT.get(entry["orient"]) == orient,
               f"{name} is {DEF_ORIENT.get(entry['orient'], entry['orient'])}, not {orient}")
        expect(entry["status"] == "FIXED", f"{name} is not fixed")
        macro = macros[entry["master"]]
        pin_x, pin_y = pin_centre(macro, entry["orient"], entry["origin"])
        tile_x = entry["origin"][0] + macro["size"][0] / 2
        tile_y = entry["origin"][1] + macro["size"][1] / 2
        expect(abs(pin_y - centre_y) < abs(tile_y - centre_y),
               f"{name}'s pins do not face the central channel")
        expect(abs(pin_x - centre_x) < abs(tile_x - centre_x), f"{name}'s pins do not face the spine")
        north = tile < 4
        expect((tile_y > centre_y) == north, f"{name} is not in the {'north' if north else 'south'} row")

    # SRAMs stand in the spine; the sample buffers along its edges face its middle
    srams = [name for name in blocks if not name.startswith("u_tile_")]
    expect(len(srams) == 12, f"{len(srams)} SRAMs, not 12")
    buffers = [name for name in srams if components[name]["master"] == "fakeram_256x64"]
    expect(len(buffers) == 8, f"{len(buffers)} sample buffers, not 8")
    for name in srams:
        entry = components[name]
        macro = macros[entry["master"]]
        expect(entry["status"] == "FIXED", f"{name} is not fixed")
        left = entry["origin"][0]
        right = left + macro["size"][0]
        expect(centre_x - spine / 2 - 0.01 <= left and right <= centre_x + spine / 2 + 0.01,
               f"{name} is not in the spine")
        if name not in buffers:
            continue
        pin_x, _ = pin_centre(macro, entry["orient"], entry["origin"])
        middle = (left + right) / 2
        expect(abs(pin_x - centre_x) < abs(middle - centre_x),
               f"{name}'s pins face away from the middle of the spine")
        expect(abs(middle - centre_x) > spine / 4, f"{name} is not at an edge of the spine")

    # Keep-out
    size = config_number(config, "keepout_size")
    keepout = [centre_x - 15, centre_y + 40, centre_x - 15 + size, centre_y + 40 + size]
    figures["keepout"] = " ".join(f"{value:.2f}" for value in keepout)
    for name, entry in components.items():
        if entry["origin"] is None:
            continue
        macro_width, macro_height = macros[entry["master"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        box = [entry["origin"][0], entry["origin"][1],
               entry["origin"][0] + macro_width, entry["origin"][1] + macro_height]
        expect(overlap(box, keepout) == 0, f"{name} lies in the keep-out")
    placement = [block for block in design["blockages"] if block["kind"] == "PLACEMENT"]
    expect(any(covers(block["box"], keepout) for block in placement), "the keep-out has no placement blockage")
    for layer in ("M1", "M2", "M3", "M4"):
        routing = [block for block in design["blockages"] if block["kind"] == "LAYER" and block["layer"] == layer]
        expect(any(covers(block["box"], keepout) for block in routing), f"the keep-out has no {layer} blockage")

    # The blockages steer the router, but power straps and later edits can still
    # land in the box, so the finished top's own wiring is read back.
    if stage == "final":
        tech_path = os.environ.get("TECH_LEF")
        if not tech_path:
            raise CheckError("TECH_LEF names no technology LEF for the keep-out wiring")
        count, nets = keepout_wiring(def_path, keepout, read_tech(tech_path))
        figures["keepout_wiring_shapes"] = str(count)
        named = [f"{net} ({', '.join(sorted(layers))})" for net, layers in list(nets.items())[:5]]
        expect(count == 0, f"{count} wiring shapes on M1 to M4 and V1 to V4 lie in the keep-out, "
               f"on {len(nets)} nets such as {', '.join(named)}")

    # Pin sides
    channel_low, channel_high = centre_y - 12, centre_y + 12
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            expect(False, f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        if name.startswith("in_"):
            expect(abs(x - x1) < 0.5 and channel_low <= y <= channel_high, f"pin {name} is not west at the channel")
        elif name.startswith("out_"):
            expect(abs(x - x2) < 0.5 and channel_low <= y <= channel_high, f"pin {name} is not east at the channel")
        else:
            expect(abs(y - y2) < 0.5 and abs(x - centre_x) <= spine / 2, f"pin {name} is not north at the spine")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mlse_tile", "mlse_top"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", help="the level's locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--stage", choices=["place", "final"], default="place",
                        help="the stage that wrote the DEF: a placed or a finished level")
    arguments = parser.parse_args()
    limits = arguments.limits or f"signoff/{arguments.level}.limits.toml"
    try:
        failures, figures = check(arguments.level, arguments.def_path, limits, arguments.stage)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: FAIL {arguments.level}: cannot check: {error}")
        return 1
    for name, value in figures.items():
        print(f"{arguments.level} {name} {value}")
    for failure in failures:
        print(f"check_floorplan: FAIL {arguments.level}: {failure}")
    if failures:
        return 1
    print(f"check_floorplan: PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
