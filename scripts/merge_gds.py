#!/usr/bin/env python3
# ==================================================================
# merge_gds.py    routed DEF to GDS with cell and macro layouts
# ==================================================================

import argparse
import re
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def def_via_count(def_path, via_names):
    """Count the vias that the DEF's wiring places."""
    count = 0
    in_wiring = False
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                in_wiring = True
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                in_wiring = False
            elif in_wiring:
                count += sum(1 for word in words if word in via_names)
    return count


def via_names(def_path, lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*VIA\s+(\S+)", source.read(), re.M))
    with open(def_path) as source:
        text = source.read()
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        names.update(re.findall(r"^\s*-\s+(\S+)", vias.group(1), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader options
    # The .lyt names its LEFs relative to the DEF's folder, which holds
    # none, and the vias would then be lost with a warning only. The LEFs
    # are named here with their full paths.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_path, options)

    # Top cell
    tops = layout.top_cells()
    instantiated = [cell for cell in tops if not cell.is_empty() and cell.child_cells() > 0]
    if len(instantiated) != 1:
        sys.exit(f"error: {len(instantiated)} top cells with instances: "
                 + ", ".join(cell.name for cell in instantiated))
    top = instantiated[0]
    for cell in tops:
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every placed cell has a layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        sys.exit("error: cells without a layout: " + ", ".join(empty))

    # Vias
    names = via_names(args.def_path, args.lef)
    expected = def_via_count(args.def_path, names)
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_") or instance.cell.name in names:
            placed += instance.size()
    print(f"report: vias in the DEF {expected}, in the GDS {placed}")
    if expected == 0 or placed < expected:
        sys.exit("error: vias were lost in the merge")

    # Pin shapes
    # The block's pins come on the pin datatype alone, and wires of the
    # parent can stop short of a pin that has no drawn metal.
    copied = 0
    for name, layer_number in METALS.items():
        pin = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer_number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    print(f"report: pin shapes copied to drawing {copied}")

    layout.write(args.out)
    print(f"report: wrote {args.out}, top cell {top.name}, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
