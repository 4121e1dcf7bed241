#!/usr/bin/env python3
# ==================================================================
# eco_picture.py    placement picture with an ECO's cells marked
# ==================================================================

import argparse
import re
import struct
import sys
import zlib

from pin_plan import PlanError, pin_places, read_plan

BACKGROUND = (250, 250, 250)
OUTLINE = (0, 0, 0)
MACRO = (150, 170, 205)
NEW = (215, 30, 30)
USED = (20, 90, 230)
SKIPPED = re.compile(r"__(fill|decap|tapvpwrvgnd)")
LEGEND_TEXT = (60, 60, 60)

# Routed wires by layer, or all in one colour
LAYER_COLOURS = {
    "li1":  (150, 100, 200),
    "met1": (0, 170, 200),
    "met2": (235, 150, 0),
    "met3": (200, 0, 200),
    "met4": (110, 70, 20),
    "met5": (40, 40, 40),
}
WIRE = (235, 120, 0)

# Pin span colours by kind
SPAN_COLOURS = {
    "trace":    (0, 135, 65),
    "record":   (225, 115, 0),
    "AHB-Lite": (105, 55, 170),
    "scan":     (0, 130, 160),
    "reset":    (140, 85, 30),
    "clock":    (225, 0, 150),
}
SPAN_PREFIXES = (("trc", "trace"), ("rec_", "record"), ("scan_", "scan"), ("rst", "reset"), ("h", "AHB-Lite"))

# Margin lanes, in pixels out from the die outline
BAR_FROM = 2
BAR_DEPTH = 6
MARK_FROM = 9
MARK_DEPTH = 7
ELBOW = 17
SIDE_LABEL_FROM = 42
END_LABEL_FROM = 24
MARGIN = 6

# Label font, 5 x 9 font pixels a character, drawn at twice that size
SCALE = 2
CELL_HEIGHT = 9 * SCALE
ADVANCE = 6 * SCALE
FONT = {
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... ####. #...# #...# #...# ####.",
    "c": "..... ..... .#### #.... #.... #.... .####",
    "d": "....# ....# .#### #...# #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .####",
    "f": "..### .#... ####. .#... .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... ####. #...# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... ####. #...# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.",
    "t": ".#... .#... ####. .#... .#... .#... ..##.",
    "u": "..... ..... #...# #...# #...# #...# .####",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "-": "..... ..... ..... ..... .###.",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    " ": "",
}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    cells = []
    text = open(path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = int(found.group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if found:
        die = [int(value) for value in found.groups()]
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    for statement in text[text.find(";", start) + 1:end].split(";"):
        words = statement.split()
        if words and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed:
                cells.append((words[1], words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4)))
    if units is None or die is None or not cells:
        raise ValueError(f"{path}: units, die area or components missing")
    return units, die, cells


def read_wires(path, wanted):
    """Path segments (layer, start, end) in DEF units of each wanted net."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    wires = {}
    for statement in text[text.find(";", start) + 1:end].split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        wires[words[1].replace("\\", "")] = route_segments(statement)
    return wires


def route_segments(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            wiring = index < len(tokens) and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            layer = tokens[index + 1] if wiring and index + 1 < len(tokens) else None
            index += 2 if wiring else 1
            previous = None
        elif layer is None:
            continue
        elif token == "NEW":
            layer = tokens[index]
            index += 1
            previous = None
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if token == "VIRTUAL":
                previous = (previous[0] if values[0] == "*" else int(values[0]),
                            previous[1] if values[1] == "*" else int(values[1]))
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index:close]
            index = close + 1
            point = (previous[0] if values[0] == "*" else int(values[0]),
                     previous[1] if values[1] == "*" else int(values[1]))
            if previous is not None and point != previous:
                segments.append((layer, previous, point))
            previous = point
    return segments


def text_width(text):
    for character in text:
        if character not in FONT:
            raise ValueError(f"no glyph for '{character}' in label '{text}'")
    return len(text) * ADVANCE - SCALE


def draw_text(canvas, left, top, text, colour):
    for index, character in enumerate(text):
        for row, bits in enumerate(FONT[character].split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    fill(canvas, left + index * ADVANCE + column * SCALE, top + row * SCALE, SCALE, SCALE, colour)


def fill(canvas, left, top, width, height, colour):
    for row in range(max(0, top), min(len(canvas), top + height)):
        for column in range(max(0, left), min(len(canvas[0]), left + width)):
            canvas[row][column] = colour


def draw_thick(canvas, start, end, colour, width):
    (x, y), (end_x, end_y) = start, end
    low = width // 2
    if x == end_x or y == end_y:
        fill(canvas, min(x, end_x) - low, min(y, end_y) - low, abs(end_x - x) + width, abs(end_y - y) + width, colour)
        return
    steps = max(abs(end_x - x), abs(end_y - y))
    for step in range(steps + 1):
        fill(canvas, round(x + (end_x - x) * step / steps) - low, round(y + (end_y - y) * step / steps) - low,
             width, width, colour)


def draw_line(canvas, start, end, colour):
    (x, y), (end_x, end_y) = start, end
    step_x = 1 if end_x >= x else -1
    step_y = 1 if end_y >= y else -1
    run, rise = abs(end_x - x), -abs(end_y - y)
    error = run + rise
    while True:
        fill(canvas, x, y, 1, 1, colour)
        if (x, y) == (end_x, end_y):
            return
        double = 2 * error
        if double >= rise:
            error += rise
            x += step_x
        if double <= run:
            error += run
            y += step_y


def spread(wanted, sizes, low, high):
    """Centres as near the wanted ones as the sizes allow, in low..high."""
    clusters = []
    for index in range(len(wanted)):
        clusters.append([index, index, wanted[index] - sizes[index] / 2])
        while len(clusters) > 1:
            first, last, start = clusters[-2]
            if start + sum(sizes[first:last + 1]) <= clusters[-1][2]:
                break
            last = clusters[-1][1]
            members = range(first, last + 1)
            starts = [wanted[member] - sum(sizes[first:member]) - sizes[member] / 2 for member in members]
            clusters[-2:] = [[first, last, sum(starts) / len(starts)]]

    centres = []
    for first, last, start in clusters:
        start = max(low, min(start, high - sum(sizes[first:last + 1])))
        for member in range(first, last + 1):
            centres.append(start + sum(sizes[first:member]) + sizes[member] / 2)
    for index in range(1, len(centres)):
        centres[index] = max(centres[index], centres[index - 1] + (sizes[index - 1] + sizes[index]) / 2)
    return [round(centre) for centre in centres]


def span_kind(span):
    if span["free"]:
        return "clock"
    for prefix, kind in SPAN_PREFIXES:
        if span["pins"][0].startswith(prefix):
            return kind
    raise ValueError(f"{span['line']}: span {span['span']} is of no known kind")


def mark_plan(pixels, plan_path, units, die, scale, extra=()):
    """The die picture in a frame with the pin plan's spans drawn on its edges."""
    plan = read_plan(plan_path)
    places = pin_places(plan, ((die[2] - die[0]) / units, (die[3] - die[1]) / units))
    height, width = len(pixels), len(pixels[0])

    # Spans along the die, in its own pixels
    spans = []
    for span in plan[2]:
        edge = span["edge"]
        ends = []
        for pin in (span["pins"][0], span["pins"][-1]):
            centre = places[pin]["centre"] * units
            if edge in ("west", "east"):
                ends.append(min(height - 1, max(0, height - 1 - int(centre / scale))))
            else:
                ends.append(min(width - 1, max(0, int(centre / scale))))
        kind = span_kind(span)
        spans.append({"name": span["span"], "edge": edge, "kind": kind, "colour": SPAN_COLOURS[kind],
                      "low": min(ends), "high": max(ends), "label": text_width(span["span"])})

    # Frame
    widest = {edge: max([span["label"] for span in spans if span["edge"] == edge], default=0)
              for edge in ("west", "east")}
    left = SIDE_LABEL_FROM + widest["west"] + MARGIN if widest["west"] else MARGIN
    right = SIDE_LABEL_FROM + widest["east"] + MARGIN if widest["east"] else MARGIN
    top = bottom = END_LABEL_FROM + CELL_HEIGHT + MARGIN
    canvas = [[BACKGROUND] * (left + width + right) for _ in range(top + height + bottom)]
    for row in range(height):
        canvas[top + row][left:left + width] = pixels[row]

    def point(edge, along, across):
        if edge == "west":
            return left - 1 - across, top + along
        if edge == "east":
            return left + width + across, top + along
        if edge == "north":
            return left + along, top - 1 - across
        return left + along, top + height + across

    # Bars, cut back where two would touch
    for edge in ("west", "east", "north", "south"):
        bars = sorted((span for span in spans if span["edge"] == edge and span["kind"] != "clock"),
                      key=lambda span: span["low"])
        for span in bars:
            if span["high"] - span["low"] < 2:
                middle = (span["low"] + span["high"]) // 2
                span["low"], span["high"] = middle - 1, middle + 1
        for before, after in zip(bars, bars[1:]):
            if after["low"] <= before["high"] + 1:
                if before["high"] - before["low"] > after["high"] - after["low"]:
                    before["high"] = after["low"] - 2
                else:
                    after["low"] = before["high"] + 2
        for span in bars:
            for along in range(span["low"], span["high"] + 1):
                for across in range(BAR_FROM, BAR_FROM + BAR_DEPTH):
                    fill(canvas, *point(edge, along, across), 1, 1, span["colour"])

    # Clock pins as arrow heads on the die
    for span in spans:
        if span["kind"] == "clock":
            middle = (span["low"] + span["high"]) // 2
            for across in range(MARK_FROM, MARK_FROM + MARK_DEPTH):
                half = (across - MARK_FROM + 1) // 2
                for along in range(middle - half, middle + half + 1):
                    fill(canvas, *point(span["edge"], along, across), 1, 1, span["colour"])

    # Labels with their leaders
    boxes = []
    for edge in ("west", "east", "north", "south"):
        labelled = sorted((span for span in spans if span["edge"] == edge),
                          key=lambda span: span["low"] + span["high"])
        if not labelled:
            continue
        side = edge in ("west", "east")
        label_from = SIDE_LABEL_FROM if side else END_LABEL_FROM
        sizes = [CELL_HEIGHT + 2 if side else span["label"] + 3 * ADVANCE for span in labelled]
        wanted = [(span["low"] + span["high"]) / 2 for span in labelled]
        if side:
            positions = spread(wanted, sizes, -top, height + bottom)
        else:
            positions = spread(wanted, sizes, -left, width + right)
        for span, centre, place in zip(labelled, wanted, positions):
            centre = round(centre)
            start = MARK_FROM + MARK_DEPTH if span["kind"] == "clock" else BAR_FROM + BAR_DEPTH
            path = [(centre, start), (centre, ELBOW), (place, label_from - 6), (place, label_from - 3)]
            for one, two in zip(path, path[1:]):
                draw_line(canvas, point(edge, *one), point(edge, *two), span["colour"])
            x, y = point(edge, place, label_from)
            if edge == "west":
                x, y = x - span["label"] + 1, y - CELL_HEIGHT // 2
            elif edge == "east":
                y -= CELL_HEIGHT // 2
            elif edge == "north":
                x, y = x - span["label"] // 2, y - 7 * SCALE + 1
            else:
                x -= span["label"] // 2
            draw_text(canvas, x, y, span["name"], span["colour"])
            boxes.append((x, y, x + span["label"], y + CELL_HEIGHT))

    # Legend in a free corner of the frame
    entries = [("macros", "macro"), ("cells", "cells"), ("spare cells", "spare"), *extra, ("pin spans", "spans"),
               ("clocks", "clock")]
    swatch = 15
    gap = 4 * SCALE
    legend_width = sum(swatch + gap + text_width(text) + 2 * ADVANCE for text, _ in entries) - 2 * ADVANCE
    corners = [(left + width - legend_width, top - END_LABEL_FROM - 7 * SCALE + 1),
               (left + width - legend_width, top + height + END_LABEL_FROM),
               (left, top - END_LABEL_FROM - 7 * SCALE + 1),
               (left, top + height + END_LABEL_FROM)]
    for x, y in corners:
        if not any(x < box[2] + ADVANCE and box[0] < x + legend_width + ADVANCE
                   and y < box[3] and box[1] < y + CELL_HEIGHT for box in boxes):
            break
    else:
        raise ValueError(f"{plan_path}: no room for the legend beside the labels")
    middle = y + 4 * SCALE
    for text, sample in entries:
        if sample == "macro":
            fill(canvas, x, middle - 6, swatch, 13, MACRO)
        elif sample == "cells":
            for step in range(0, swatch, 2):
                fill(canvas, x + step, middle - 6 + (step // 2) % 2, 1, 13, (140, 140, 140))
        elif sample in ("spare", "used"):
            colour = NEW if sample == "spare" else USED
            fill(canvas, x + 1, middle - 6, 13, 13, colour)
            fill(canvas, x + 2, middle - 5, 11, 11, BACKGROUND)
            fill(canvas, x + 6, middle - 1, 3, 3, colour)
        elif isinstance(sample, tuple):
            fill(canvas, x, middle - 1, swatch, 3, sample)
        elif sample == "spans":
            for index, kind in enumerate(("trace", "record", "AHB-Lite", "scan", "reset")):
                fill(canvas, x + 3 * index, middle - 3, 3, BAR_DEPTH, SPAN_COLOURS[kind])
        else:
            for row in range(MARK_DEPTH):
                fill(canvas, x + 7 - row // 2, middle - 3 + row, row // 2 * 2 + 1, 1, SPAN_COLOURS["clock"])
        draw_text(canvas, x + swatch + gap, y, text, LEGEND_TEXT)
        x += swatch + gap + text_width(text) + 2 * ADVANCE
    return canvas, len(spans)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_names(path):
    return {line.strip().replace("\\", "") for line in open(path) if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description="placement picture with added cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--added", help="names of the cells to mark, one a line")
    parser.add_argument("--used", help="names of the spares that a change takes, one a line")
    parser.add_argument("--nets", help="names of the nets whose routed wires are drawn, one a line")
    parser.add_argument("--wires-def", help="DEF whose routing of the listed nets is drawn, the main DEF if not given")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the die to draw, in microns")
    parser.add_argument("--zoom", type=float, metavar="MARGIN",
                        help="draw only the marked cells and wires, with this margin in microns")
    parser.add_argument("--wire-colour", choices=("layer", "single"), default="layer")
    parser.add_argument("--wire-width", type=int, default=3, help="pixels across a drawn wire")
    parser.add_argument("--used-ring", type=int, default=7, help="pixels of the ring round each used spare")
    parser.add_argument("--resolution", type=float, default=4.0, help="microns a pixel")
    parser.add_argument("--ring", type=int, default=0, help="pixels of a square ring round each marked cell")
    parser.add_argument("--pin-plan", help="pin plan whose spans are drawn on the die edges")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not (arguments.added or arguments.used or arguments.nets):
        parser.error("nothing to mark: give --added, --used or --nets")

    try:
        units, die, cells = read_def(arguments.def_file)
        sizes = macro_sizes(arguments.lef)
        added = read_names(arguments.added) if arguments.added else set()
        used = read_names(arguments.used) if arguments.used else set()
        nets = read_names(arguments.nets) if arguments.nets else set()
        wires = read_wires(arguments.wires_def or arguments.def_file, nets) if nets else {}
    except (OSError, ValueError) as error:
        print(f"FAIL  picture: {error}")
        return 1

    view = [int(value * units) for value in arguments.window] if arguments.window else die
    if arguments.zoom is not None:
        points = [(x, y) for name, _, x, y, _ in cells if name.replace("\\", "") in used | added]
        points += [point for segments in wires.values() for _, start, end in segments for point in (start, end)]
        if not points:
            print("FAIL  picture: nothing marked to zoom on")
            return 1
        margin = int(arguments.zoom * units)
        view = [min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
                max(x for x, _ in points) + margin, max(y for _, y in points) + margin]
        arguments.window = [value / units for value in view]
    if view[2] <= view[0] or view[3] <= view[1]:
        print("FAIL  picture: the window is empty")
        return 1
    scale = units * arguments.resolution
    width = int((view[2] - view[0]) / scale) + 1
    height = int((view[3] - view[1]) / scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]
    density = [[0] * width for _ in range(height)]

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - view[0]) / scale)))
        row = min(height - 1, max(0, height - 1 - int((y - view[1]) / scale)))
        return column, row

    def seen(x, y):
        return view[0] <= x <= view[2] and view[1] <= y <= view[3]

    # Cells shade their pixel by count, macros are drawn as boxes, and
    # the added cells go on top
    marked = []
    marked_used = []
    for name, master, x, y, orient in cells:
        plain = name.replace("\\", "")
        if master in sizes:
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            left, top = pixel(x, y + size_y * units)
            right, bottom = pixel(x + size_x * units, y)
            for row in range(top, bottom + 1):
                for column in range(left, right + 1):
                    pixels[row][column] = MACRO
        elif plain in used:
            marked_used.append(pixel(x, y))
        elif plain in added:
            marked.append(pixel(x, y))
        elif not SKIPPED.search(master) and seen(x, y):
            column, row = pixel(x, y)
            density[row][column] += 1
    peak = max(max(row) for row in density) or 1
    for row in range(height):
        for column in range(width):
            if density[row][column] and pixels[row][column] == BACKGROUND:
                shade = 230 - int(170 * density[row][column] / peak)
                pixels[row][column] = (shade, shade, shade)

    # Routed wires under the marks
    layers = []
    for net in sorted(wires):
        for layer, start, end in wires[net]:
            if arguments.wire_colour == "layer" and layer not in LAYER_COLOURS:
                print(f"FAIL  picture: net {net} has a wire on {layer}, which has no colour")
                return 1
            colour = LAYER_COLOURS[layer] if arguments.wire_colour == "layer" else WIRE
            draw_thick(pixels, pixel(*start), pixel(*end), colour, arguments.wire_width)
            if layer not in layers:
                layers.append(layer)

    # Small groups of marked cells stand out by a ring round each
    def ring_round(points, size, colour):
        for column, row in points if size else []:
            for step in range(-size, size + 1):
                for ring_column, ring_row in ((column + step, row - size), (column + step, row + size),
                                              (column - size, row + step), (column + size, row + step)):
                    pixels[min(height - 1, max(0, ring_row))][min(width - 1, max(0, ring_column))] = colour

    def dot(points, colour):
        for column, row in points:
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    pixels[min(height - 1, max(0, row + step_row))][min(width - 1, max(0, column + step_column))] = colour

    ring_round(marked, arguments.ring, NEW)
    dot(marked, NEW)
    ring_round(marked_used, arguments.used_ring, USED)
    ring_round(marked_used, arguments.used_ring + 1, USED)
    dot(marked_used, USED)
    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE

    spans = 0
    if arguments.pin_plan and arguments.window:
        print("FAIL  picture: the pin plan is drawn on the whole die only")
        return 1
    if arguments.pin_plan:
        extra = [("used spares", "used")] if used else []
        if arguments.wire_colour == "layer":
            extra += [(layer, LAYER_COLOURS[layer]) for layer in sorted(layers)]
        elif layers:
            extra.append(("wires", WIRE))
        try:
            pixels, spans = mark_plan(pixels, arguments.pin_plan, units, die, scale, extra)
        except (OSError, PlanError, ValueError) as error:
            print(f"FAIL  picture: {error}")
            return 1
        width, height = len(pixels[0]), len(pixels)

    write_png(arguments.out, width, height, pixels)
    failed = 0
    missing = len(added) - len(marked) - len(added & used)
    print(f"picture: {width} x {height} pixels at {arguments.resolution} um, {len(marked)} added cells marked, "
          f"{missing} of the list not placed")
    if spans:
        print(f"picture: {spans} pin spans of {arguments.pin_plan} drawn on the die edges")
    if missing:
        print(f"FAIL  picture: {missing} added cells not found in {arguments.def_file}")
        failed = 1
    if used:
        print(f"picture: {len(marked_used)} used spares marked")
        if len(marked_used) != len(used):
            print(f"FAIL  picture: {len(used) - len(marked_used)} used spares not found in {arguments.def_file}")
            failed = 1
    if nets:
        drawn = sum(len(segments) for segments in wires.values())
        print(f"picture: {len(wires)} nets drawn, {drawn} wire segments on {', '.join(sorted(layers)) or 'no layer'}")
        absent = sorted(nets - set(wires))
        bare = sorted(net for net, segments in wires.items() if not segments)
        if absent:
            print(f"FAIL  picture: {len(absent)} nets not in {arguments.def_file}, first {absent[0]}")
            failed = 1
        if bare:
            print(f"FAIL  picture: {len(bare)} nets without routed wires, first {bare[0]}")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
