#!/usr/bin/env python3
# ==================================================================
# layout_digest.py    digest of a layout's base layers
# ==================================================================

import argparse
import hashlib
import os
import re
import sys

CLASSES = ["macros", "taps", "fill", "cells", "spare"]
PARTS = ["rows"] + CLASSES + ["whole"]

# Macros and spare cells are few, so the digest names each of them
LISTED_CLASSES = ("macros", "spare")
SHOWN = 10

CELL_LIBRARY = re.compile(r"^sky130_(fd|ef)_sc_hd__")
TAP = re.compile(r"__tap\w*$")
FILL = re.compile(r"__(fill|decap)\w*$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

DESIGN = re.compile(r"^DESIGN\s+(\S+)\s*;\s*$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*$")
DIEAREA = re.compile(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;\s*$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|E|W|FN|FS|FE|FW)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;\s*$")
SECTION = re.compile(r"^([A-Z]+)\s+(\d+)\s*;\s*$")

# Statements outside the sections that hold nothing of the base layers
OTHER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS",
                    "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}


# ------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------


def classify(name, master, spare_prefix):
    if not CELL_LIBRARY.match(master):
        return "macros"
    if name.startswith(spare_prefix):
        return "spare"
    if TAP.search(master):
        return "taps"
    if FILL.search(master):
        return "fill"
    return "cells"


def parse_component(words):
    """Returns name, master, status, x, y and orientation of one
    component statement, or None where a word is not understood."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", "-", "-", "-"
    placed = False
    index, end = 3, len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            return None
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if placed or index + 6 >= end or words[index + 2] != "(" or words[index + 5] != ")" \
                    or words[index + 6] not in ORIENTS:
                return None
            try:
                x, y = str(int(words[index + 3])), str(int(words[index + 4]))
            except ValueError:
                return None
            orient = words[index + 6]
            status, placed = keyword, True
            index += 7
        elif keyword == "UNPLACED" and not placed:
            placed = True
            index += 2
        elif keyword in ("SOURCE", "WEIGHT") and index + 2 < end:
            index += 3
        else:
            return None
    return name, master, status, x, y, orient


def read_def(path, spare_prefix):
    design = units = die = None
    rows = []
    components = {}
    declared = None
    skipping = None
    inside = False
    done = False
    ended = False
    statement = []
    start = 0

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                if line.startswith("END ") and line.split()[1:2] == [skipping]:
                    skipping = None
                continue

            if inside:
                if line.startswith("END COMPONENTS"):
                    if statement:
                        raise ValueError(f"{path}:{start}: component statement without its end")
                    inside, done = False, True
                    continue
                words = line.split()
                if not words:
                    continue
                if not statement:
                    start = number
                statement.extend(words)
                if words[-1] != ";":
                    continue
                component = parse_component(statement)
                if component is None:
                    raise ValueError(f"{path}:{start}: unread component '{' '.join(statement)}'")
                if component[0] in components:
                    raise ValueError(f"{path}:{start}: component {component[0]} placed twice")
                components[component[0]] = component
                statement = []
                continue

            text = line.strip()
            if not text or text.startswith("#"):
                continue
            keyword = text.split()[0]
            if ended:
                raise ValueError(f"{path}:{number}: text after END DESIGN")

            if keyword == "COMPONENTS":
                match = SECTION.match(text)
                if not match or done:
                    raise ValueError(f"{path}:{number}: unread or second COMPONENTS header")
                declared = int(match.group(2))
                inside = True
            elif keyword == "ROW":
                match = ROW.match(text)
                if not match:
                    raise ValueError(f"{path}:{number}: unread row '{text}'")
                fields = [value if value is not None else "-" for value in match.groups()]
                rows.append(" ".join(fields))
            elif keyword == "DIEAREA":
                match = DIEAREA.match(text)
                if not match or die is not None:
                    raise ValueError(f"{path}:{number}: unread or second DIEAREA")
                die = " ".join(f"( {x} {y} )" for x, y in POINT.findall(match.group(1)))
            elif keyword == "UNITS":
                match = UNITS.match(text)
                if not match or units is not None:
                    raise ValueError(f"{path}:{number}: unread or second UNITS")
                units = match.group(1)
            elif keyword == "DESIGN":
                match = DESIGN.match(text)
                if not match or design is not None:
                    raise ValueError(f"{path}:{number}: unread or second DESIGN")
                design = match.group(1)
            elif keyword == "END":
                if text.split()[1:] != ["DESIGN"]:
                    raise ValueError(f"{path}:{number}: END of no open section")
                ended = True
            elif keyword == "PROPERTYDEFINITIONS":
                skipping = keyword
            elif SECTION.match(text):
                skipping = keyword
            elif keyword not in OTHER_STATEMENTS:
                raise ValueError(f"{path}:{number}: unread statement '{text[:60]}'")

    # A file cut short ends inside a section or before END DESIGN
    missing = [label for label, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die),
                                          ("ROW", rows), ("COMPONENTS", done), ("END DESIGN", ended))
               if not value]
    if skipping or inside:
        missing.append(f"END {skipping or 'COMPONENTS'}")
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")

    classes = {part: [] for part in CLASSES}
    for name in sorted(components):
        component = components[name]
        classes[classify(name, component[1], spare_prefix)].append(" ".join(component))
    return {"design": design, "units": units, "die_area": die, "rows": sorted(rows), "classes": classes}


# ------------------------------------------------------------------
# Digest
# ------------------------------------------------------------------


def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def make_digest(layout, spare_prefix):
    classes = layout["classes"]
    header = [f"design {layout['design']}", f"units {layout['units']}", f"die_area {layout['die_area']}"]
    everything = sorted(line for part in CLASSES for line in classes[part])
    parts = {"rows": (len(layout["rows"]), sha256(layout["rows"]))}
    for part in CLASSES:
        parts[part] = (len(classes[part]), sha256(classes[part]))
    parts["whole"] = (len(everything), sha256(header + layout["rows"] + everything))
    listed = {part: {line.split()[0]: line for line in classes[part]} for part in LISTED_CLASSES}
    return {"design": layout["design"], "units": layout["units"], "die_area": layout["die_area"],
            "spare_prefix": spare_prefix, "parts": parts, "listed": listed}


def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def write_digest(digest, source, path):
    lines = [
        "# " + "=" * 68,
        "# layout_digest.txt    base layers of the layout",
        "# " + "=" * 68,
        f"# Generated by scripts/layout_digest.py from {shown_path(source)};",
        "# do not edit.",
        "#",
        "# SHA-256 of the die area, rows and components, each component as",
        "# name, master, status, x, y and orientation in DEF units, in name",
        "# order. Wires, vias and pins are left out, so a metal-only change",
        "# keeps every line. The classes are macros (masters outside the",
        "# standard cells), taps, fill (fill and decap), cells (every other",
        "# cell, ties and diodes among them) and spare (named with the spare",
        "# prefix).",
        "",
        f"design        {digest['design']}",
        f"units         {digest['units']}",
        f"die_area      {digest['die_area']}",
        f"spare_prefix  {digest['spare_prefix']}",
        "",
        f"{'part':<8} {'count':>8}  sha256",
    ]
    for part in PARTS:
        count, value = digest["parts"][part]
        lines.append(f"{part:<8} {count:>8}  {value}")

    rows = [["component", part] + line.split()
            for part in LISTED_CLASSES for line in digest["listed"][part].values()]
    if rows:
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        lines.append("")
        for row in rows:
            lines.append("  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip())

    partial = path + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, path)


def read_digest(path):
    digest = {"parts": {}, "listed": {part: {} for part in LISTED_CLASSES}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[:2] == ["part", "count"]:
            continue
        key = words[0]
        if key in ("design", "units", "spare_prefix") and len(words) == 2:
            digest[key] = words[1]
        elif key == "die_area" and len(words) > 1:
            digest[key] = " ".join(words[1:])
        elif key in PARTS and len(words) == 3 and words[1].isdigit() \
                and re.fullmatch(r"[0-9a-f]{64}", words[2]):
            digest["parts"][key] = (int(words[1]), words[2])
        elif key == "component" and len(words) == 8 and words[1] in LISTED_CLASSES:
            digest["listed"][words[1]][words[2]] = " ".join(words[2:])
        else:
            raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
    missing = [key for key in ("design", "units", "die_area", "spare_prefix") if key not in digest]
    missing += [part for part in PARTS if part not in digest["parts"]]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for part in LISTED_CLASSES:
        if len(digest["listed"][part]) != digest["parts"][part][0]:
            raise ValueError(f"{path}: {len(digest['listed'][part])} {part} listed, "
                             f"{digest['parts'][part][0]} counted")
    return digest


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------


def changes(recorded, built):
    """Lines naming what became of each listed component that differs."""
    found = []
    for name in sorted(set(recorded) | set(built)):
        before, after = recorded.get(name), built.get(name)
        if before == after:
            continue
        if before is None:
            found.append(f"{name} added, {after.split(' ', 1)[1]}")
        elif after is None:
            found.append(f"{name} removed, was {before.split(' ', 1)[1]}")
        else:
            before, after = before.split(), after.split()
            if before[1] != after[1]:
                found.append(f"{name} master {before[1]}, now {after[1]}")
            if before[2:] != after[2:]:
                found.append(f"{name} placement {' '.join(before[2:])}, now {' '.join(after[2:])}")
    return found


def compare(recorded, built):
    failed = 0

    def item(name, ok, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<13} {text}")

    for key, label in (("design", "design"), ("units", "units"), ("die_area", "die area"),
                       ("spare_prefix", "spare prefix")):
        same = recorded[key] == built[key]
        item(label, same, built[key] if same else f"{built[key]}, recorded {recorded[key]}")

    for part in PARTS:
        count, value = built["parts"][part]
        recorded_count, recorded_value = recorded["parts"][part]
        if value == recorded_value and count == recorded_count:
            item(part, True, f"{count}, sha256 as recorded")
            continue
        text = f"{count} against {recorded_count} recorded, sha256 differs"
        if part in LISTED_CLASSES:
            found = changes(recorded["listed"][part], built["listed"][part])
            noun = "change" if len(found) == 1 else "changes"
            item(part, False, f"{text}, {len(found)} listed {noun}")
            for line in found[:SHOWN]:
                print(f"FAIL  {part:<13} {line}")
            if len(found) > SHOWN:
                print(f"FAIL  {part:<13} and {len(found) - SHOWN} more")
        elif part in CLASSES:
            item(part, False, f"{text}, the record lists no component of this class")
        else:
            item(part, False, text)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="digest to write")
    mode.add_argument("--check", help="recorded digest to compare against")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of spare cells")
    args = parser.parse_args()

    try:
        built = make_digest(read_def(args.layout, args.spare_prefix), args.spare_prefix)
    except (OSError, ValueError) as error:
        print(f"FAIL  layout digest cannot be made: {error}")
        return 1
    try:
        recorded = read_digest(args.check) if args.check else None
    except (OSError, ValueError) as error:
        print(f"FAIL  recorded digest cannot be read: {error}")
        return 1

    if args.out:
        count, value = built["parts"]["whole"]
        write_digest(built, args.layout, args.out)
        print(f"{count} components of {shown_path(args.layout)}, sha256 {value}, written to {args.out}")
        return 0

    failed = compare(recorded, built)
    if failed:
        print(f"FAIL  layout digest {failed} items differ from {args.check}")
    else:
        print(f"PASS  layout digest every item as recorded in {args.check}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
