#!/usr/bin/env python3
# ==================================================================
# eco_picture.py    placement picture with an ECO's cells marked
# ==================================================================

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (250, 250, 250)
OUTLINE = (0, 0, 0)
MACRO = (150, 170, 205)
NEW = (215, 30, 30)
SKIPPED = re.compile(r"__(fill|decap|tapvpwrvgnd)")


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


def main():
    parser = argparse.ArgumentParser(description="placement picture with added cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--added", required=True, help="names of the cells to mark, one a line")
    parser.add_argument("--resolution", type=float, default=4.0, help="microns a pixel")
    parser.add_argument("--ring", type=int, default=0, help="pixels of a square ring round each marked cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        units, die, cells = read_def(arguments.def_file)
        sizes = macro_sizes(arguments.lef)
        added = {line.strip().replace("\\", "") for line in open(arguments.added)
                 if line.strip() and not line.startswith("#")}
    except (OSError, ValueError) as error:
        print(f"FAIL  picture: {error}")
        return 1

    scale = units * arguments.resolution
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]
    density = [[0] * width for _ in range(height)]

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - die[0]) / scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) / scale)))
        return column, row

    # Cells shade their pixel by count, macros are drawn as boxes, and
    # the added cells go on top
    marked = []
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
        elif plain in added:
            marked.append(pixel(x, y))
        elif not SKIPPED.search(master):
            column, row = pixel(x, y)
            density[row][column] += 1
    peak = max(max(row) for row in density) or 1
    for row in range(height):
        for column in range(width):
            if density[row][column] and pixels[row][column] == BACKGROUND:
                shade = 230 - int(170 * density[row][column] / peak)
                pixels[row][column] = (shade, shade, shade)
    # Small groups of marked cells stand out by a ring round each
    ring = arguments.ring
    for column, row in marked if ring else []:
        for step in range(-ring, ring + 1):
            for ring_column, ring_row in ((column + step, row - ring), (column + step, row + ring),
                                          (column - ring, row + step), (column + ring, row + step)):
                pixels[min(height - 1, max(0, ring_row))][min(width - 1, max(0, ring_column))] = NEW
    for column, row in marked:
        for step_row in (-1, 0, 1):
            for step_column in (-1, 0, 1):
                pixels[min(height - 1, max(0, row + step_row))][min(width - 1, max(0, column + step_column))] = NEW
    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE

    write_png(arguments.out, width, height, pixels)
    missing = len(added) - len(marked)
    print(f"picture: {width} x {height} pixels at {arguments.resolution} um, {len(marked)} added cells marked, "
          f"{missing} of the list not placed")
    if missing:
        print(f"FAIL  picture: {missing} added cells not found in {arguments.def_file}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
