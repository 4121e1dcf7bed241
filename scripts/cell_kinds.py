#!/usr/bin/env python3
# ==================================================================
# cell_kinds.py    placed cells by kind and by stage
# ==================================================================

import argparse
import re
import sys

STAGES = ("scan", "place", "cts", "route", "final")

# Cells that the placed count leaves out, as the size check does
UNCOUNTED = re.compile(r"__(tapvpwrvgnd|tap|fill|decap)\w*$|^sky130_ef_sc_hd__decap")
MACRO = re.compile(r"^sky130_sram_")
TIE = re.compile(r"__(conb|tiehi|tielo)_\d+$")

# Kinds by the last part of the instance name, first match wins
KINDS = (
    ("synthesized logic",  r"_\d+_"),
    ("flip-flops",         r".*\$_[A-Z]+_\w+"),
    ("clock gates",        r"u_cell"),
    ("scan cells",         r"scan_(out_buffer|out_gate|lockup)_\d+"),
    ("macro pin drivers",  r"macro_pin_driver\d+"),
    ("port buffers",       r"(input|output)\d+|port_repair\d*"),
    ("repair rebuffer",    r"rebuffer\d+"),
    ("repair remap",       r"remap\d+"),
    ("repair load_slew",   r"load_slew\d+"),
    ("repair max_length",  r"max_length\d+"),
    ("repair max_cap",     r"max_cap\d+"),
    ("repair wire",        r"wire\d+"),
    ("repair fanout",      r"fanout\d+"),
    ("hold cells",         r"hold\d+"),
    ("clock tree builder", r"clkbuf_(leaf_)?\d+\w*"),
    ("clock trunk",        r"clock_(entry|trunk_\d+|tap_\w+|pad\d+|macro\d+)|hclk_delay\d+"),
    ("antenna diodes",     r"ANTENNA_\w+"),
    ("antenna repeaters",  r"antbuf\d+"),
    ("antenna loads",      r"antload\d+"),
)
KIND_PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in KINDS]
ORDER = [kind for kind, _ in KINDS[:2]] + ["ties"] + [kind for kind, _ in KINDS[2:]]


class LayoutError(Exception):
    pass


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------


def read_components(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError([f"{path}: {error.strerror}"])

    declared = None
    components = {}
    for number, line in enumerate(lines, 1):
        if declared is None:
            match = re.match(r"^COMPONENTS (\d+) ;", line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"^\s*- (\S+) (\S+)", line)
        if match:
            components[match.group(1)] = (match.group(2), number)
        elif line.strip() and not line.lstrip().startswith("+"):
            raise LayoutError([f"{path}:{number}: unread line in COMPONENTS"])
    else:
        raise LayoutError([f"{path}: no COMPONENTS section" if declared is None
                           else f"{path}: no END COMPONENTS"])
    if len(components) != declared:
        raise LayoutError([f"{path}: {len(components)} of {declared} declared components read"])
    return components


def kind_of(name, master, spare_prefix):
    if UNCOUNTED.search(master):
        return None
    if MACRO.search(master):
        return "SRAM macros"
    if name.startswith(spare_prefix):
        return "spares"
    # Ties go by their master, because repair names a new tie after its
    # load (u_macro_4088), which can read as a register's name
    if TIE.search(master):
        return "ties"
    leaf = name.rsplit("/", 1)[-1]
    for kind, pattern in KIND_PATTERNS:
        if pattern.fullmatch(leaf):
            return kind
    return ""


# ------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------


def count(flow_dir, spare_prefix):
    layouts = {}
    errors = []
    for stage in STAGES:
        path = f"{flow_dir}/{stage}.def"
        try:
            layouts[stage] = read_components(path)
        except LayoutError as error:
            errors += error.args[0]
            continue
        for name, (master, number) in layouts[stage].items():
            if kind_of(name, master, spare_prefix) == "":
                errors.append(f"{path}:{number}: cell {name} ({master}) has no kind")
    if errors:
        raise LayoutError(errors)

    # Where each cell came in, and what each stage removed and resized
    removed = {stage: {} for stage in STAGES}
    resized = {stage: {} for stage in STAGES}
    origin = {}
    previous = {}
    present = {}
    for stage in STAGES:
        current = layouts[stage]
        present[stage] = sum(1 for name, (master, _) in current.items()
                             if kind_of(name, master, spare_prefix) not in (None, "spares", "SRAM macros"))
        for name, (master, _) in current.items():
            kind = kind_of(name, master, spare_prefix)
            if kind is None:
                continue
            if name not in previous:
                origin[name] = stage
            elif previous[name][0] != master:
                resized[stage][kind] = resized[stage].get(kind, 0) + 1
        for name, (master, _) in previous.items():
            kind = kind_of(name, master, spare_prefix)
            if name not in current and kind is not None:
                removed[stage][kind] = removed[stage].get(kind, 0) + 1
        previous = current

    final = {}
    for name, (master, _) in layouts["final"].items():
        kind = kind_of(name, master, spare_prefix)
        if kind is not None:
            final.setdefault(kind, {stage: 0 for stage in STAGES})[origin[name]] += 1
    return final, present, removed, resized


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------


def table_rows(final, present, removed, resized):
    rows = []
    placed = {stage: 0 for stage in STAGES}
    for kind in ORDER:
        by_stage = final.get(kind, {stage: 0 for stage in STAGES})
        rows.append((kind, [by_stage[stage] for stage in STAGES]))
        for stage in STAGES:
            placed[stage] += by_stage[stage]
    rows.append(("placed logic cells", [placed[stage] for stage in STAGES]))
    for kind in ("spares", "SRAM macros"):
        by_stage = final.get(kind, {stage: 0 for stage in STAGES})
        rows.append((kind, [by_stage[stage] for stage in STAGES]))
    rows.append(("placed at the stage", [present[stage] for stage in STAGES]))
    rows.append(("removed at the stage", [sum(value for kind, value in removed[stage].items()
                                               if kind not in ("spares", "SRAM macros")) for stage in STAGES]))
    rows.append(("resized at the stage", [sum(value for kind, value in resized[stage].items()
                                               if kind not in ("spares", "SRAM macros")) for stage in STAGES]))
    return rows


def print_table(title, rows, signed=False):
    number = "{:+7d}" if signed else "{:7d}"
    print(title)
    print(f"{'kind':<22}" + "".join(f"{stage:>7}" for stage in STAGES) + f"{'total':>8}")
    for kind, values in rows:
        total = "" if kind == "placed at the stage" else number.format(sum(values))
        print(f"{kind:<22}" + "".join(number.format(value) for value in values) + f" {total}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the stage DEFs")
    parser.add_argument("--against", help="folder of another build's stage DEFs, shown as a difference")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    builds = [args.flow] + ([args.against] if args.against else [])
    counted = []
    failed = False
    for flow_dir in builds:
        try:
            counted.append(count(flow_dir, args.spare_prefix))
        except LayoutError as error:
            for line in error.args[0]:
                print(f"FAIL  cell kinds cannot be counted: {line}")
            failed = True
    if failed:
        return 1

    # Final cells by kind and the stage that added them
    rows = table_rows(*counted[0])
    print_table(f"cells of {args.flow}/final.def by the stage that added them", rows)
    placed = sum(rows[len(ORDER)][1])
    print(f"FIGURE placed_cells {placed}")

    if args.against:
        other = table_rows(*counted[1])
        difference = [(kind, [mine - theirs for mine, theirs in zip(values, other_values)])
                      for (kind, values), (_, other_values) in zip(rows, other)]
        print()
        print_table(f"difference, {args.flow} less {args.against}", difference, signed=True)

    # Resized cells by kind, for the stages after the first
    print()
    print("resized at the stage, by kind")
    for flow_dir, (_, _, _, resized) in zip(builds, counted):
        for stage in STAGES[1:]:
            kinds = ", ".join(f"{kind} {value}" for kind, value in sorted(resized[stage].items()))
            print(f"{flow_dir} {stage:<6} {kinds or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
