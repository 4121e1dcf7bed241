#!/usr/bin/env python3
# ==================================================================
# check_gds.py    merged GDS against the layout and abstract
# ==================================================================

import argparse

import klayout.db as db

from viewlib import Verdicts, read_def_summary, read_lef_macro, sample

# sky130 GDS layers: metal pin and label datatypes, and the outline
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
LABEL = 5
OUTLINE = (235, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout")
    parser.add_argument("--lef", required=True, help="the abstract, for the pins")
    args = parser.parse_args()

    verdicts = Verdicts()
    macro = read_lef_macro(args.lef)
    layout = read_def_summary(args.def_path)
    gds = db.Layout()
    gds.read(args.gds)
    scale = 1.0 / gds.dbu

    # One top cell of the block's name
    tops = gds.top_cells()
    names = [cell.name for cell in tops]
    verdicts.check(names == [macro["name"]], "top cell", f"top cells {names}, the abstract names {macro['name']}")
    if len(tops) != 1:
        verdicts.exit()
    top = tops[0]

    # Every placed master defined, with a layout of its own
    defined = {cell.name: cell for cell in gds.each_cell() if not cell.is_ghost_cell()}
    ghosts = [cell.name for cell in gds.each_cell() if cell.is_ghost_cell()]
    missing = [name for name in layout["masters"] if name not in defined or defined[name].bbox().empty()]
    verdicts.check(not ghosts and not missing, "cells defined",
                   f"{len(layout['masters'])} masters placed, {len(missing)} without a layout, "
                   f"{len(ghosts)} referenced and never defined"
                   + (f": {sample(missing + ghosts)}" if missing or ghosts else ""))

    # A pin shape and a label of every pin, inside the pin
    labels = {}
    pin_shapes = {}
    for layer, number in METAL_LAYERS.items():
        index = gds.find_layer(db.LayerInfo(number, LABEL))
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))
        index = gds.find_layer(db.LayerInfo(number, PIN))
        if index is not None:
            pin_shapes[layer] = db.Region(top.shapes(index)).merged()
    unlabelled = []
    no_shape = []
    for name, pin in macro["pins"].items():
        rects = [(rect[0], db.Box(*(round(value * scale) for value in rect[1:]))) for rect in pin["rects"]]
        if not any(layer == rect_layer and box.contains(position)
                   for layer, position in labels.get(name, []) for rect_layer, box in rects):
            unlabelled.append(name)
        if not any(not (pin_shapes.get(layer, db.Region()) & db.Region(box)).is_empty() for layer, box in rects):
            no_shape.append(name)
    verdicts.check(macro["pins"] and not unlabelled and not no_shape, "pins",
                   f"{len(macro['pins'])} pins of the abstract, {len(unlabelled)} without a label on them, "
                   f"{len(no_shape)} without a pin shape"
                   + (f": {sample(set(unlabelled) | set(no_shape))}" if unlabelled or no_shape else ""))

    # Die box and outline
    die = db.Box(*layout["die"])
    outline_index = gds.find_layer(db.LayerInfo(*OUTLINE))
    outline = top.bbox_per_layer(outline_index) if outline_index is not None else db.Box()
    size = db.Box(0, 0, *(round(value * scale) for value in macro["size"]))
    verdicts.check(top.bbox() == die and outline == die and size == die, "die box",
                   f"GDS extent {top.bbox()}, outline {outline}, layout die {die}, abstract {size}")
    verdicts.exit()


if __name__ == "__main__":
    main()
