#!/usr/bin/env python3
# ==================================================================
# wire_digest.py    digest of a layout's wiring by layer
# ==================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import Counter

SHOWN = 10
FILL_OWNER = "(fill)"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Net and special net options that carry no geometry, with the number of
# words each takes
NET_VALUES = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1,
              "PATTERN": 1, "ESTCAP": 1, "XTALK": 1, "FREQUENCY": 1, "SHIELDNET": 1,
              "FIXEDBUMP": 0, "VOLTAGE": 1}

# DEF statements and sections without wiring
HEADER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY",
                     "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SKIPPED_SECTIONS = {"COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES",
                    "PINPROPERTIES", "PROPERTYDEFINITIONS"}
REQUIRED_SECTIONS = ("PINS", "SPECIALNETS", "NETS")

# LEF statements outside the layers and vias
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "USEMINSPACING",
                  "CLEARANCEMEASURE", "MANUFACTURINGGRID", "MAXVIASTACK", "FIXEDMASK",
                  "NOWIREEXTENSIONATPIN"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
LEF_WORD = re.compile(r'"[^"]*"|#.*|[^\s"]+')


class InputError(Exception):
    pass


def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def place_rect(rect, x, y, orient="N"):
    x1, y1 = transform(rect[0], rect[1], orient)
    x2, y2 = transform(rect[2], rect[3], orient)
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


def polygon_text(points):
    """The polygon from its lowest point, in the direction that reads
    lower, so that every writing of one outline gives one line."""
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[1:][::-1]
    return "polygon " + " ".join(f"{x} {y}" for x, y in min(forward, backward))


def rect_text(rect):
    return f"rect {rect[0]} {rect[1]} {rect[2]} {rect[3]}"


def half(width):
    return str(width // 2) if width % 2 == 0 else f"{width / 2:.1f}"


# ------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------


class Via:
    def __init__(self, name, shapes, layers):
        self.name = name
        self.shapes = shapes
        metals = sorted((layer for layer in shapes if layers[layer]["type"] == "ROUTING"),
                        key=lambda layer: layers[layer]["index"])
        self.bottom, self.top = (metals[0], metals[-1]) if len(metals) == 2 else (None, None)

    def other(self, layer):
        if layer == self.bottom:
            return self.top
        if layer == self.top:
            return self.bottom
        return None

    def lines(self, x, y, orient, mask):
        """One line per layer of the via, its shapes placed at x, y"""
        suffix = f" mask {mask}" if mask else ""
        found = {}
        for layer, shapes in self.shapes.items():
            parts = [f"via {self.name} {x} {y}" + ("" if orient == "N" else f" {orient}")]
            for shape in shapes:
                if shape[0] == "rect":
                    parts.append(rect_text(place_rect(shape[1], x, y, orient)))
                else:
                    parts.append(polygon_text([tuple(a + b for a, b in zip(transform(px, py, orient), (x, y)))
                                               for px, py in shape[1]]))
            found[layer] = " ".join(parts) + suffix
        return found


def generated_shapes(params, layers, where):
    """Cut array and its two metal rectangles from the parameters of a
    generated via, in the order the DEF and LEF references give."""
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in params:
            raise InputError(f"{where}: generated via without {key}")
    if "PATTERN" in params:
        raise InputError(f"{where}: via cut PATTERN is not read")
    bottom, cut, top = params["LAYERS"]
    for layer in (bottom, cut, top):
        if layer not in layers:
            raise InputError(f"{where}: via layer {layer} is no LEF layer")
    cut_x, cut_y = params["CUTSIZE"]
    space_x, space_y = params["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = params["ENCLOSURE"]
    rows, columns = params.get("ROWCOL", (1, 1))
    origin_x, origin_y = params.get("ORIGIN", (0, 0))
    shift = params.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    if width % 2 or height % 2:
        raise InputError(f"{where}: cut array of {width} by {height} has no centre on the grid")
    left, low = origin_x - width // 2, origin_y - height // 2
    cuts = [("rect", (left + column * (cut_x + space_x), low + row * (cut_y + space_y),
                      left + column * (cut_x + space_x) + cut_x, low + row * (cut_y + space_y) + cut_y))
            for row in range(rows) for column in range(columns)]
    return {
        bottom: [("rect", (left - bottom_x + shift[0], low - bottom_y + shift[1],
                           left + width + bottom_x + shift[0], low + height + bottom_y + shift[1]))],
        cut: cuts,
        top: [("rect", (left - top_x + shift[2], low - top_y + shift[3],
                        left + width + top_x + shift[2], low + height + top_y + shift[3]))],
    }


GENERATED_SIZES = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}


class Technology:
    def __init__(self):
        self.layers = {}
        self.stack = []
        self.vias = {}
        self.units = None

    def distance(self, text, where):
        try:
            value = float(text) * self.units
        except ValueError:
            raise InputError(f"{where}: '{text}' is no number")
        if abs(value - round(value)) > 1e-6:
            raise InputError(f"{where}: {text} um is off the {self.units} per um grid")
        return int(round(value))


def lef_words(line):
    return [word for word in LEF_WORD.findall(line) if not word.startswith("#")]


def lef_statements(words):
    statement = []
    for word in words:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def read_lef_layer(tech, name, words, where):
    layer = {"type": None, "width": None, "extension": None}
    for statement in lef_statements(words):
        if statement[0] == "TYPE":
            layer["type"] = statement[1]
        elif statement[0] == "WIDTH" and len(statement) == 2:
            layer["width"] = tech.distance(statement[1], where)
        elif statement[0] == "WIREEXTENSION":
            layer["extension"] = tech.distance(statement[1], where)
    if layer["type"] is None:
        raise InputError(f"{where}: layer {name} has no TYPE")
    if layer["type"] in ("ROUTING", "CUT"):
        if layer["type"] == "ROUTING" and layer["width"] is None:
            raise InputError(f"{where}: routing layer {name} has no WIDTH")
        if name not in tech.layers:
            tech.stack.append(name)
        layer["index"] = tech.stack.index(name)
    else:
        layer["index"] = None
    tech.layers[name] = layer


def read_lef_via(tech, name, words, where):
    shapes = {}
    params = {}
    layer = None
    for statement in lef_statements(words):
        key = statement[0]
        if key == "LAYER":
            layer = statement[1]
            if layer not in tech.layers:
                raise InputError(f"{where}: via {name} on {layer}, which no LEF layer defines")
            shapes.setdefault(layer, [])
        elif key in ("RECT", "POLYGON"):
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            numbers = [tech.distance(value, where) for value in values]
            if layer is None or len(numbers) % 2 or (key == "RECT" and len(numbers) != 4):
                raise InputError(f"{where}: via {name}: unread {key}")
            if key == "RECT":
                shapes[layer].append(("rect", (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            else:
                shapes[layer].append(("polygon", list(zip(numbers[0::2], numbers[1::2]))))
        elif key == "LAYERS":
            params[key] = statement[1:4]
        elif key in GENERATED_SIZES:
            if len(statement) != GENERATED_SIZES[key] + 1:
                raise InputError(f"{where}: via {name}: unread {key}")
            scale = (lambda value: int(value)) if key == "ROWCOL" else (lambda value: tech.distance(value, where))
            params[key] = tuple(scale(value) for value in statement[1:])
        elif key in ("VIARULE", "PATTERN"):
            params[key] = statement[1]
        elif key in ("RESISTANCE", "PROPERTY", "FOREIGN"):
            continue
        else:
            raise InputError(f"{where}: via {name}: unread statement '{key}'")
    if params:
        shapes = generated_shapes(params, tech.layers, where)
    if not shapes or not any(shapes.values()):
        raise InputError(f"{where}: via {name} has no shapes")
    tech.vias[name] = Via(name, shapes, tech.layers)


def read_lefs(paths, units):
    tech = Technology()
    tech.units = units
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        index = 0
        while index < len(lines):
            number = index + 1
            words = lef_words(lines[index])
            index += 1
            if not words:
                continue
            key = words[0]
            where = f"{path}:{number}"

            # Blocks that end with END and their name
            if key in NAMED_BLOCKS or key in KEYWORD_BLOCKS:
                name = words[1] if key in NAMED_BLOCKS else key
                body = []
                while index < len(lines):
                    inner = lef_words(lines[index])
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    body.extend(inner)
                else:
                    raise InputError(f"{where}: {key} {name} has no END")
                if key == "LAYER":
                    read_lef_layer(tech, name, body, where)
                elif key == "VIA":
                    read_lef_via(tech, name, body, where)
                elif key == "UNITS":
                    for statement in lef_statements(body):
                        if statement[:2] == ["DATABASE", "MICRONS"] and float(statement[2]) < units:
                            raise InputError(f"{where}: LEF grid of {statement[2]} is coarser than the DEF's {units}")
                continue

            if key == "END" and words[1:2] == ["LIBRARY"]:
                break
            if key == "BEGINEXT":
                while index < len(lines) and "ENDEXT" not in lines[index]:
                    index += 1
                index += 1
                continue
            if key not in LEF_STATEMENTS:
                raise InputError(f"{where}: unread LEF statement '{key}'")
            while (not words or words[-1] != ";") and index < len(lines):
                words = lef_words(lines[index])
                index += 1
    if not tech.stack:
        raise InputError("no routing or cut layer in the LEFs given")
    return tech


# ------------------------------------------------------------------
# DEF words
# ------------------------------------------------------------------


class Words:
    """The words of a DEF, read line by line, so that the power grid's
    one long statement is never held whole"""

    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        self.number = 0
        self.words = []
        self.at = 0

    def where(self):
        return f"{self.path}:{self.number}"

    def fill(self):
        while self.at >= len(self.words):
            line = self.handle.readline()
            if not line:
                return False
            self.number += 1
            if line.lstrip().startswith("#"):
                continue
            self.words = line.split()
            self.at = 0
        return True

    def peek(self):
        if self.at >= len(self.words) and not self.fill():
            raise InputError(f"{self.path}: ends inside a statement")
        return self.words[self.at]

    def take(self):
        if self.at >= len(self.words) and not self.fill():
            raise InputError(f"{self.path}: ends inside a statement")
        word = self.words[self.at]
        self.at += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise InputError(f"{self.where()}: '{found}' where '{word}' must be")

    def integer(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise InputError(f"{self.where()}: '{word}' where a whole number must be")

    def point(self, last=None):
        """A point, each coordinate a number or '*' for the one before,
        with its extension if it has one"""
        self.expect("(")
        values = []
        for axis in (0, 1):
            word = self.take()
            if word == "*" and last is not None:
                values.append(last[axis])
                continue
            try:
                values.append(int(word))
            except ValueError:
                raise InputError(f"{self.where()}: '{word}' where a coordinate must be")
        extension = None
        if self.peek() != ")":
            extension = self.integer()
        self.expect(")")
        return values[0], values[1], extension

    def to_end(self):
        """Skips the words of an option, up to the next option or the
        statement's end"""
        while self.peek() not in ("+", ";"):
            self.take()

    def skip_section(self, name):
        self.words, self.at = [], 0
        while True:
            line = self.handle.readline()
            if not line:
                raise InputError(f"{self.path}: no END {name}")
            self.number += 1
            if line.split()[:2] == ["END", name]:
                return


# ------------------------------------------------------------------
# DEF wiring
# ------------------------------------------------------------------


class Layout:
    def __init__(self, path, tech):
        self.path = path
        self.tech = tech
        self.design = None
        self.units = None
        self.vias = dict(tech.vias)
        self.rules = {}
        self.blobs = {layer: {} for layer in tech.stack}
        self.routed = dict.fromkeys(tech.stack, 0)
        self.special = dict.fromkeys(tech.stack, 0)
        self.counts = {"nets": 0, "specialnets": 0, "pins": 0, "fills": 0}
        self.names = set()

    # Shapes of one owner, sorted and kept as one text per layer
    def store(self, owner, found):
        for layer, lines in found.items():
            if lines:
                lines.sort()
                self.blobs[layer].setdefault(owner, []).append("\n".join(lines) + "\n")

    def layer(self, name, where):
        if name not in self.tech.layers or self.tech.layers[name]["index"] is None:
            raise InputError(f"{where}: '{name}' is no routing or cut layer of the LEFs")
        return name

    def via(self, name, where):
        if name not in self.vias:
            raise InputError(f"{where}: via {name} is in neither the DEF's VIAS nor the LEFs")
        return self.vias[name]

    def width(self, layer, rule):
        default = self.tech.layers[layer]
        if rule and layer in rule:
            width, extension = rule[layer]
            return width, half(width) if extension is None else str(extension)
        width = default["width"]
        return width, half(width) if default["extension"] is None else str(default["extension"])

    def segment(self, found, lengths, layer, start, end, width, extension, mask, where):
        x1, y1, x2, y2 = start[0], start[1], end[0], end[1]
        if x1 != x2 and y1 != y2:
            raise InputError(f"{where}: diagonal segment ( {x1} {y1} ) ( {x2} {y2} )")
        first = extension if start[2] is None else str(start[2])
        second = extension if end[2] is None else str(end[2])
        if (x2, y2) < (x1, y1):
            x1, y1, x2, y2, first, second = x2, y2, x1, y1, second, first
        suffix = f" mask {mask}" if mask else ""
        found.setdefault(layer, []).append(f"path {x1} {y1} {x2} {y2} {width} {first} {second}{suffix}")
        lengths[layer] += x2 - x1 + y2 - y1

    def place_via(self, found, via, x, y, orient, mask):
        for layer, line in via.lines(x, y, orient, mask).items():
            found.setdefault(layer, []).append(line)

    # --------------------------------------------------------------
    # VIAS and NONDEFAULTRULES
    # --------------------------------------------------------------

    def read_via(self, words):
        name = words.take()
        where = words.where()
        params = {}
        shapes = {}
        while words.peek() != ";":
            words.expect("+")
            key = words.take()
            if key in GENERATED_SIZES:
                params[key] = tuple(words.integer() for _ in range(GENERATED_SIZES[key]))
            elif key == "LAYERS":
                params[key] = [words.take() for _ in range(3)]
            elif key in ("VIARULE", "PATTERN"):
                params[key] = words.take()
            elif key in ("RECT", "POLYGON"):
                layer = self.layer(words.take(), where)
                if words.peek() == "+":
                    words.expect("+")
                    words.expect("MASK")
                    words.integer()
                points = []
                while words.peek() == "(":
                    x, y, _ = words.point()
                    points.append((x, y))
                if key == "RECT" and len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    shapes.setdefault(layer, []).append(("rect", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif key == "POLYGON" and len(points) >= 3:
                    shapes.setdefault(layer, []).append(("polygon", points))
                else:
                    raise InputError(f"{where}: via {name}: {key} with {len(points)} points")
            else:
                raise InputError(f"{where}: via {name}: unread option '{key}'")
        words.expect(";")
        if params:
            shapes = generated_shapes(params, self.tech.layers, where)
        if not shapes:
            raise InputError(f"{where}: via {name} has no shapes")
        self.vias[name] = Via(name, shapes, self.tech.layers)

    def read_rule(self, words):
        name = words.take()
        where = words.where()
        rule = {}
        while words.peek() != ";":
            words.expect("+")
            key = words.take()
            if key == "LAYER":
                layer = self.layer(words.take(), where)
                width, extension = None, None
                while words.peek() not in ("+", ";"):
                    option = words.take()
                    value = words.integer()
                    if option == "WIDTH":
                        width = value
                    elif option == "WIREEXT":
                        extension = value
                    elif option not in ("SPACING", "DIAGWIDTH"):
                        raise InputError(f"{where}: rule {name}: unread layer option '{option}'")
                if width is None:
                    raise InputError(f"{where}: rule {name} gives {layer} no WIDTH")
                rule[layer] = (width, extension)
            elif key in ("HARDSPACING",):
                continue
            elif key in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                words.to_end()
            else:
                raise InputError(f"{where}: rule {name}: unread option '{key}'")
        words.expect(";")
        self.rules[name] = rule

    # --------------------------------------------------------------
    # NETS
    # --------------------------------------------------------------

    def connections(self, words):
        while words.peek() in ("(", "MUSTJOIN"):
            if words.take() == "MUSTJOIN":
                words.expect("(")
            while words.take() != ")":
                pass

    def read_net(self, words):
        name = words.take()
        self.connections(words)
        found = {}
        rule = None
        wired = False
        while words.peek() != ";":
            words.expect("+")
            key = words.take()
            if key in WIRING:
                self.read_routes(words, found, rule, name)
                wired = True
            elif key == "NONDEFAULTRULE":
                rule_name = words.take()
                if rule_name not in self.rules:
                    raise InputError(f"{words.where()}: net {name}: no rule {rule_name} in NONDEFAULTRULES")
                if wired:
                    raise InputError(f"{words.where()}: net {name}: its rule follows its wiring")
                rule = self.rules[rule_name]
            elif key in NET_VALUES:
                for _ in range(NET_VALUES[key]):
                    words.take()
            elif key == "PROPERTY":
                words.to_end()
            else:
                raise InputError(f"{words.where()}: net {name}: unread option '{key}'")
        words.expect(";")
        self.names.add(name)
        self.store(name, found)

    def read_routes(self, words, found, rule, net):
        while True:
            where = words.where()
            layer = self.layer(words.take(), where)
            layer_rule = rule
            if words.peek() == "TAPER":
                words.take()
                layer_rule = None
            elif words.peek() == "TAPERRULE":
                words.take()
                taper = words.take()
                if taper not in self.rules:
                    raise InputError(f"{where}: net {net}: no rule {taper} in NONDEFAULTRULES")
                layer_rule = self.rules[taper]
            if words.peek() == "STYLE":
                raise InputError(f"{where}: net {net}: STYLE wiring is not read")
            width, extension = self.width(layer, layer_rule)
            last = None
            virtual = False
            mask = None
            while True:
                word = words.peek()
                if word == "(":
                    spot = words.point(last)
                    if last is not None and not virtual:
                        self.segment(found, self.routed, layer, last, spot, width, extension, mask, words.where())
                    last, virtual, mask = spot, False, None
                elif word == "MASK":
                    words.take()
                    mask = words.take()
                elif word == "RECT":
                    words.take()
                    if last is None:
                        raise InputError(f"{words.where()}: net {net}: RECT before any point")
                    words.expect("(")
                    offsets = [words.integer() for _ in range(4)]
                    words.expect(")")
                    rect = (last[0] + min(offsets[0], offsets[2]), last[1] + min(offsets[1], offsets[3]),
                            last[0] + max(offsets[0], offsets[2]), last[1] + max(offsets[1], offsets[3]))
                    found.setdefault(layer, []).append(rect_text(rect) + (f" mask {mask}" if mask else ""))
                    mask = None
                elif word == "VIRTUAL":
                    words.take()
                    virtual = True
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    words.take()
                    via = self.via(word, words.where())
                    if last is None:
                        raise InputError(f"{words.where()}: net {net}: via {word} before any point")
                    orient = words.take() if words.peek() in ORIENTS else "N"
                    self.place_via(found, via, last[0], last[1], orient, mask)
                    layer = via.other(layer)
                    if layer is None:
                        raise InputError(f"{words.where()}: net {net}: via {word} does not join the layer of its wire")
                    width, extension = self.width(layer, layer_rule)
                    last, mask = (last[0], last[1], None), None
            if word != "NEW":
                return
            words.take()

    # --------------------------------------------------------------
    # SPECIALNETS
    # --------------------------------------------------------------

    def read_special(self, words):
        name = words.take()
        self.connections(words)
        found = {}
        while words.peek() != ";":
            words.expect("+")
            key = words.take()
            if key in WIRING or key == "SHIELD":
                if key == "SHIELD":
                    words.take()
                self.read_special_routes(words, found, name)
            elif key in ("RECT", "POLYGON"):
                layer = self.layer(words.take(), words.where())
                mask = self.plus_mask(words)
                points = []
                while words.peek() == "(":
                    x, y, _ = words.point()
                    points.append((x, y))
                found.setdefault(layer, []).append(self.shape_text(key, points, words.where()) + mask)
            elif key == "VIA":
                via = self.via(words.take(), words.where())
                mask = None
                if words.peek() == "+":
                    words.take()
                    words.expect("MASK")
                    mask = words.take()
                orient = words.take() if words.peek() in ORIENTS else "N"
                while words.peek() == "(":
                    x, y, _ = words.point()
                    self.place_via(found, via, x, y, orient, mask)
            elif key in NET_VALUES:
                for _ in range(NET_VALUES[key]):
                    words.take()
            elif key == "PROPERTY":
                words.to_end()
            else:
                raise InputError(f"{words.where()}: special net {name}: unread option '{key}'")
        words.expect(";")
        self.names.add(name)
        self.store(name, found)

    def plus_mask(self, words):
        if words.peek() != "+":
            return ""
        words.take()
        words.expect("MASK")
        return f" mask {words.take()}"

    def shape_text(self, key, points, where):
        if key == "RECT" and len(points) == 2:
            (x1, y1), (x2, y2) = points
            return rect_text((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if key == "POLYGON" and len(points) >= 3:
            return polygon_text(points)
        raise InputError(f"{where}: {key} with {len(points)} points")

    def read_special_routes(self, words, found, net):
        while True:
            where = words.where()
            layer = self.layer(words.take(), where)
            width = words.integer()
            while words.peek() == "+":
                words.take()
                option = words.take()
                if option == "SHAPE":
                    words.take()
                elif option == "STYLE":
                    raise InputError(f"{words.where()}: special net {net}: STYLE wiring is not read")
                else:
                    raise InputError(f"{words.where()}: special net {net}: unread path option '{option}'")
            last = None
            mask = None
            while True:
                word = words.peek()
                if word == "(":
                    spot = words.point(last)
                    if last is not None:
                        self.segment(found, self.special, layer, last, spot, width, "0", mask, words.where())
                    last, mask = spot, None
                elif word == "MASK":
                    words.take()
                    mask = words.take()
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    words.take()
                    via = self.via(word, words.where())
                    if last is None:
                        raise InputError(f"{words.where()}: special net {net}: via {word} before any point")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if words.peek() == "DO":
                        words.take()
                        columns = words.integer()
                        words.expect("BY")
                        rows = words.integer()
                        words.expect("STEP")
                        step_x, step_y = words.integer(), words.integer()
                    for row in range(rows):
                        for column in range(columns):
                            self.place_via(found, via, last[0] + column * step_x, last[1] + row * step_y, "N", mask)
                    layer = via.other(layer)
                    if layer is None:
                        raise InputError(f"{words.where()}: special net {net}: via {word} does not join the layer of its wire")
                    last, mask = (last[0], last[1], None), None
            if word != "NEW":
                return
            words.take()

    # --------------------------------------------------------------
    # PINS and FILLS
    # --------------------------------------------------------------

    def read_pin(self, words):
        name = words.take()
        where = words.where()
        net = None
        found = {}
        shapes = []
        placed = 0
        while words.peek() != ";":
            words.expect("+")
            key = words.take()
            if key == "NET":
                net = words.take()
            elif key in ("LAYER", "POLYGON"):
                layer = self.layer(words.take(), words.where())
                mask = ""
                while words.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    option = words.take()
                    value = words.take()
                    if option == "MASK":
                        mask = f" mask {value}"
                points = []
                while words.peek() == "(":
                    x, y, _ = words.point()
                    points.append((x, y))
                shapes.append((layer, "RECT" if key == "LAYER" else "POLYGON", points, mask))
            elif key == "VIA":
                via = self.via(words.take(), words.where())
                mask = None
                if words.peek() == "MASK":
                    words.take()
                    mask = words.take()
                x, y, _ = words.point()
                shapes.append((None, via, [(x, y)], mask))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, _ = words.point()
                orient = words.take()
                if orient not in ORIENTS:
                    raise InputError(f"{words.where()}: pin {name}: orientation '{orient}'")
                for layer, kind, points, mask in shapes:
                    if layer is None:
                        spot_x, spot_y = transform(points[0][0], points[0][1], orient)
                        for via_layer, line in kind.lines(x + spot_x, y + spot_y, orient, mask).items():
                            found.setdefault(via_layer, []).append(f"pin {name} {line}")
                        continue
                    if kind == "RECT" and len(points) == 2:
                        text = rect_text(place_rect(points[0] + points[1], x, y, orient))
                    else:
                        moved = [transform(px, py, orient) for px, py in points]
                        text = self.shape_text(kind, [(px + x, py + y) for px, py in moved], words.where())
                    found.setdefault(layer, []).append(f"pin {name} {text}{mask}")
                shapes = []
                placed += 1
            elif key in ("SPECIAL", "PORT"):
                continue
            else:
                words.to_end()
        words.expect(";")
        if shapes:
            raise InputError(f"{where}: pin {name} has shapes without a placement")
        if net is None:
            raise InputError(f"{where}: pin {name} names no net")
        self.store(net, found)

    def read_fill(self, words):
        kind = words.take()
        where = words.where()
        found = {}
        if kind == "LAYER":
            layer = self.layer(words.take(), where)
            mask = ""
            while words.peek() == "+":
                words.take()
                option = words.take()
                if option == "MASK":
                    mask = f" mask {words.take()}"
                elif option != "OPC":
                    raise InputError(f"{words.where()}: fill: unread option '{option}'")
            while words.peek() != ";":
                shape = words.take()
                if shape not in ("RECT", "POLYGON"):
                    raise InputError(f"{words.where()}: fill: '{shape}' where RECT or POLYGON must be")
                points = []
                while words.peek() == "(":
                    x, y, _ = words.point()
                    points.append((x, y))
                found.setdefault(layer, []).append("fill " + self.shape_text(shape, points, words.where()) + mask)
        elif kind == "VIA":
            via = self.via(words.take(), where)
            mask = None
            while words.peek() == "+":
                words.take()
                option = words.take()
                if option == "MASK":
                    mask = words.take()
                elif option != "OPC":
                    raise InputError(f"{words.where()}: fill: unread option '{option}'")
            while words.peek() == "(":
                x, y, _ = words.point()
                for layer, line in via.lines(x, y, "N", mask).items():
                    found.setdefault(layer, []).append("fill " + line)
        else:
            raise InputError(f"{where}: fill of kind '{kind}'")
        words.expect(";")
        self.store(FILL_OWNER, found)


SECTION_READERS = {"VIAS": Layout.read_via, "NONDEFAULTRULES": Layout.read_rule, "PINS": Layout.read_pin,
                   "SPECIALNETS": Layout.read_special, "NETS": Layout.read_net, "FILLS": Layout.read_fill}
SECTION_COUNTS = {"PINS": "pins", "SPECIALNETS": "specialnets", "NETS": "nets", "FILLS": "fills"}


def read_def(path, lefs):
    words = Words(path)
    layout = None
    design = None
    read = set()
    ended = False
    while words.fill():
        key = words.take()
        where = words.where()
        if ended:
            raise InputError(f"{where}: text after END DESIGN")

        if key == "UNITS":
            for expected in ("DISTANCE", "MICRONS"):
                words.expect(expected)
            units = words.integer()
            words.expect(";")
            layout = Layout(path, read_lefs(lefs, units))
            layout.units = units
        elif key == "DESIGN":
            design = words.take()
            words.expect(";")
        elif key in HEADER_STATEMENTS:
            while words.take() != ";":
                pass
        elif key == "END":
            word = words.take()
            if word != "DESIGN":
                raise InputError(f"{where}: END {word} of no open section")
            ended = True
        elif key == "BEGINEXT":
            while words.take() != "ENDEXT":
                pass
        elif key in SKIPPED_SECTIONS:
            words.skip_section(key)
        elif key in SECTION_READERS:
            if layout is None:
                raise InputError(f"{where}: {key} before UNITS")
            if key in read:
                raise InputError(f"{where}: second {key} section")
            declared = words.integer()
            words.expect(";")
            reader = SECTION_READERS[key]
            count = 0
            while True:
                word = words.take()
                if word == "END":
                    words.expect(key)
                    break
                if word != "-":
                    raise InputError(f"{words.where()}: '{word}' begins no {key} statement")
                reader(layout, words)
                count += 1
            if count != declared:
                raise InputError(f"{path}: {count} {key} statements read, {declared} declared")
            if key in SECTION_COUNTS:
                layout.counts[SECTION_COUNTS[key]] = count
            read.add(key)
        else:
            raise InputError(f"{where}: unread statement '{key}'")

    missing = [name for name in REQUIRED_SECTIONS if name not in read]
    if layout is None:
        missing.insert(0, "UNITS")
    if design is None:
        missing.insert(0, "DESIGN")
    if not ended:
        missing.append("END DESIGN")
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    layout.design = design
    return layout


# ------------------------------------------------------------------
# Digest
# ------------------------------------------------------------------


def merged(chunks):
    if len(chunks) == 1:
        return chunks[0]
    lines = "".join(chunks).splitlines()
    lines.sort()
    return "\n".join(lines) + "\n"


def prefixed(prefix, text):
    return prefix + " " + text[:-1].replace("\n", "\n" + prefix + " ") + "\n"


def microns(value, units):
    return f"{value / units:.3f}"


def make_digest(layout):
    """Per layer: shape count, lengths and SHA-256 of the lines 'net
    shape' in sorted order, and the shapes of every net kept by layer
    for a comparison"""
    whole = hashlib.sha256()
    total = 0
    rows = {}
    texts = {}
    for layer in layout.tech.stack:
        digest = hashlib.sha256()
        count = 0
        texts[layer] = {}
        for owner in sorted(layout.blobs[layer]):
            text = merged(layout.blobs[layer][owner])
            texts[layer][owner] = text
            lines = prefixed(owner, text)
            digest.update(lines.encode())
            whole.update(prefixed(layer, lines).encode())
            count += text.count("\n")
        rows[layer] = (count, microns(layout.routed[layer], layout.units),
                       microns(layout.special[layer], layout.units), digest.hexdigest())
        total += count
    rows["whole"] = (total, microns(sum(layout.routed.values()), layout.units),
                     microns(sum(layout.special.values()), layout.units), whole.hexdigest())
    header = {"design": layout.design, "units": str(layout.units)}
    header.update({key: str(value) for key, value in layout.counts.items()})
    return {"header": header, "layers": list(layout.tech.stack), "rows": rows, "texts": texts,
            "names": layout.names, "units": layout.units}


HEADER_KEYS = ("design", "units", "nets", "specialnets", "pins", "fills")


def write_digest(digest, source, path):
    lines = [
        "# " + "=" * 68,
        "# wire_digest.txt    wiring of the layout by layer",
        "# " + "=" * 68,
        f"# Generated by scripts/wire_digest.py from {shown_path(source)};",
        "# do not edit.",
        "#",
        "# SHA-256 of each layer's shapes, one line per shape holding its net",
        "# and the shape in DEF units, in sorted order. A path is given by its",
        "# end points, width and extension at each end. A via counts once on",
        "# each of its layers, with its name, place and its own shapes on that",
        "# layer. Pin shapes belong to the pin's net and carry the pin name.",
        "# The lengths are those of the path centre lines, routed for NETS and",
        "# special for SPECIALNETS. The whole line hashes every layer in stack",
        "# order.",
        "",
    ]
    for key in HEADER_KEYS:
        lines.append(f"{key:<12} {digest['header'][key]}")
    lines += ["", f"{'layer':<8} {'shapes':>9} {'routed_um':>13} {'special_um':>13}  sha256"]
    for layer in digest["layers"] + ["whole"]:
        count, routed, special, value = digest["rows"][layer]
        lines.append(f"{layer:<8} {count:>9} {routed:>13} {special:>13}  {value}")
    partial = path + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, path)


def read_digest(path):
    digest = {"header": {}, "layers": [], "rows": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[:2] == ["layer", "shapes"]:
            continue
        if words[0] in HEADER_KEYS and len(words) == 2:
            digest["header"][words[0]] = words[1]
        elif len(words) == 5 and words[1].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[4]):
            if words[0] != "whole":
                digest["layers"].append(words[0])
            digest["rows"][words[0]] = (int(words[1]), words[2], words[3], words[4])
        else:
            raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
    missing = [key for key in HEADER_KEYS if key not in digest["header"]]
    if "whole" not in digest["rows"]:
        missing.append("whole")
    if not digest["layers"]:
        missing.append("layer lines")
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return digest


def check(recorded, built):
    failed = 0

    def item(name, ok, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<13} {text}")

    for key in HEADER_KEYS:
        value, before = built["header"][key], recorded["header"][key]
        item(key, value == before, value if value == before else f"{value}, recorded {before}")
    if built["layers"] != recorded["layers"]:
        item("stack", False, f"{' '.join(built['layers'])}, recorded {' '.join(recorded['layers'])}")
    for layer in built["layers"] + ["whole"]:
        if layer not in recorded["rows"]:
            item(layer, False, "no line in the record")
            continue
        count, routed, special, value = built["rows"][layer]
        before = recorded["rows"][layer]
        if (count, value) == (before[0], before[3]):
            item(layer, True, f"{count} shapes, sha256 as recorded")
            continue
        text = f"{count} shapes against {before[0]} recorded, sha256 differs"
        if routed != before[1]:
            text += f", routed {routed} um against {before[1]}"
        if special != before[2]:
            text += f", special {special} um against {before[2]}"
        item(layer, False, text)
    return failed


# ------------------------------------------------------------------
# Net by net comparison
# ------------------------------------------------------------------


def path_length(line):
    words = line.split(None, 5)
    if words[0] != "path":
        return 0
    return abs(int(words[3]) - int(words[1])) + abs(int(words[4]) - int(words[2]))


def compare_nets(eco, base):
    """owner -> layer -> (shapes added, shapes removed, length added,
    length removed) for every owner whose shapes differ on a layer"""
    changed = {}
    for layer in eco["layers"]:
        after_texts, before_texts = eco["texts"][layer], base["texts"].get(layer, {})
        for owner in set(after_texts) | set(before_texts):
            after, before = after_texts.get(owner, ""), before_texts.get(owner, "")
            if after == before:
                continue
            after, before = Counter(after.splitlines()), Counter(before.splitlines())
            added, removed = after - before, before - after
            changed.setdefault(owner, {})[layer] = (
                sum(added.values()), sum(removed.values()),
                sum(path_length(line) * times for line, times in added.items()),
                sum(path_length(line) * times for line, times in removed.items()))
    return changed


def read_expected(path):
    names = set()
    for line in open(path):
        text = line.strip()
        if text and not text.startswith("#"):
            if len(text.split()) != 1:
                raise ValueError(f"{path}: '{text}' is not one net name")
            names.add(text)
    return names


def write_comparison(eco, base, changed, sources, path):
    units = eco["units"]
    nets = sorted(owner for owner in changed if owner != FILL_OWNER)
    only_eco, only_base = sorted(eco["names"] - base["names"]), sorted(base["names"] - eco["names"])
    masks = [layer for layer in eco["layers"] if any(layer in layers for layers in changed.values())]

    table = [("net", "layer", "added", "removed", "added_um", "removed_um")]
    for owner in nets + ([FILL_OWNER] if FILL_OWNER in changed else []):
        for layer in eco["layers"]:
            if layer in changed[owner]:
                added, removed, added_length, removed_length = changed[owner][layer]
                table.append((owner, layer, str(added), str(removed),
                              microns(added_length, units), microns(removed_length, units)))

    totals = [("layer", "nets", "added", "removed", "added_um", "removed_um")]
    for layer in masks:
        entries = [layers[layer] for owner, layers in changed.items() if layer in layers and owner != FILL_OWNER]
        totals.append((layer, str(len(entries)), str(sum(entry[0] for entry in entries)),
                       str(sum(entry[1] for entry in entries)),
                       microns(sum(entry[2] for entry in entries), units),
                       microns(sum(entry[3] for entry in entries), units)))

    def aligned(rows):
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        return ["  ".join(word.ljust(width) if column < 2 else word.rjust(width)
                          for column, (word, width) in enumerate(zip(row, widths))).rstrip() for row in rows]

    summary = (f"{len(nets)} nets whose wiring differs, changed masks: "
               f"{' '.join(masks) if masks else 'none'}")
    lines = [
        "# " + "=" * 68,
        f"# {os.path.basename(path)}    wiring of one layout against another",
        "# " + "=" * 68,
        "# Generated by scripts/wire_digest.py; do not edit.",
        "",
        f"layout   {shown_path(sources[0])}",
        f"against  {shown_path(sources[1])}",
        "",
        "Nets whose shapes differ, by layer. Lengths are those of path centre",
        "lines, in um.",
        "",
    ]
    lines += aligned(table) if len(table) > 1 else ["(none)"]
    lines += ["", "Nets in one layout alone", ""]
    lines += [f"only in layout   {name}" for name in only_eco] + [f"only in against  {name}" for name in only_base]
    if not only_eco and not only_base:
        lines.append("(none)")
    lines += ["", "Changed masks, the nets on each and their shapes", ""]
    lines += aligned(totals) if len(totals) > 1 else ["(none)"]
    lines += ["", f"summary  {summary}"]

    partial = path + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, path)
    return nets, masks, totals[1:], only_eco, only_base, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the layers and vias (repeatable)")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="digest to write")
    mode.add_argument("--check", help="recorded digest to compare against")
    mode.add_argument("--against", help="base DEF to compare net by net")
    parser.add_argument("--nets-out", help="net by net comparison to write, with --against")
    parser.add_argument("--expect", help="file of the net names whose wiring must differ, with --against")
    args = parser.parse_args()
    if bool(args.against) != bool(args.nets_out) or (args.expect and not args.against):
        parser.error("--against needs --nets-out, and --nets-out and --expect need --against")

    label = "wire compare" if args.against else "wire digest"
    try:
        built = make_digest(read_def(args.layout, args.lef))
        base = make_digest(read_def(args.against, args.lef)) if args.against else None
    except (InputError, OSError) as error:
        print(f"FAIL  {label} cannot be made: {error}")
        return 1
    try:
        recorded = read_digest(args.check) if args.check else None
        expected = read_expected(args.expect) if args.expect else None
    except (OSError, ValueError) as error:
        print(f"FAIL  {label} input cannot be read: {error}")
        return 1

    if args.out:
        count, _, _, value = built["rows"]["whole"]
        write_digest(built, args.layout, args.out)
        print(f"{count} shapes on {len(built['layers'])} layers of {shown_path(args.layout)}, "
              f"sha256 {value}, written to {args.out}")
        return 0

    if args.check:
        failed = check(recorded, built)
        if failed:
            print(f"FAIL  wire digest {failed} items differ from {args.check}")
        else:
            print(f"PASS  wire digest every layer as recorded in {args.check}")
        return 1 if failed else 0

    changed = compare_nets(built, base)
    nets, masks, totals, only_eco, only_base, summary = write_comparison(
        built, base, changed, (args.layout, args.against), args.nets_out)
    for layer, count, added, removed, added_length, removed_length in totals:
        print(f"differs  {layer:<6} {count:>5} nets, {added} shapes added ({added_length} um), "
              f"{removed} removed ({removed_length} um)")
    if FILL_OWNER in changed:
        print(f"differs  fill shapes on {' '.join(sorted(changed[FILL_OWNER]))}")
    print(f"only in  {len(only_eco)} nets in {shown_path(args.layout)}, "
          f"{len(only_base)} in {shown_path(args.against)}")
    print(f"summary  {summary}, written to {args.nets_out}")
    if expected is None:
        return 0

    unexpected = sorted(set(nets) - expected)
    unchanged = sorted(expected - set(nets))
    failed = 0
    for name, names, good, bad in (("changed nets", unexpected, f"{len(nets)} nets differ, each on the list",
                                    "nets differ that the list does not name"),
                                   ("listed nets", unchanged, f"{len(expected)} listed, each differs",
                                    "listed nets are unchanged")):
        if not names:
            print(f"PASS  {name:<13} {good}")
            continue
        failed += 1
        shown = " ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
        print(f"FAIL  {name:<13} {len(names)} {bad}: {shown}")
    if failed:
        print(f"FAIL  wire compare the changed nets are not those of {args.expect}")
    else:
        print(f"PASS  wire compare the changed nets are exactly those of {args.expect}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
