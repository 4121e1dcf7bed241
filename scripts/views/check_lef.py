#!/usr/bin/env python3
# ==================================================================
# check_lef.py    abstract pins and obstructions against the layout
# ==================================================================

import argparse
import os
import sys

import klayout.db as db

from viewlib import Verdicts, read_def_summary, read_lef_macro, read_netlist, sample

# The pin plan reader sits in scripts/
sys.path.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from pin_plan import PlanError, pin_places, read_plan

# sky130 GDS layer of each metal, drawing datatype
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PLAN_TOLERANCE = 0.0005


def region(rects, scale):
    shapes = db.Region()
    for rect in rects:
        shapes.insert(db.Box(*(round(value * scale) for value in rect)))
    return shapes.merged()


def gds_metal(path, layer):
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(METAL_LAYERS[layer], DRAWING), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    index = layout.find_layer(db.LayerInfo(METAL_LAYERS[layer], DRAWING))
    if index is None:
        return db.Region(), layout.dbu
    return db.Region(tops[0].begin_shapes_rec(index)).merged(), layout.dbu


def check_pin_plan(macro, path, verdicts):
    try:
        if not macro["size"]:
            raise PlanError("the abstract has no SIZE")
        places = pin_places(read_plan(path), macro["size"])
    except (OSError, PlanError) as error:
        verdicts.check(False, "pin plan", f"cannot be read: {error}")
        return

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(places) | set(signals)):
        if name not in signals:
            problems.append(f"{name}: planned, not in the abstract")
            continue
        if name not in places:
            problems.append(f"{name}: not in the plan")
            continue
        place = places[name]
        rects = signals[name]["rects"]
        if len(rects) != 1 or rects[0][0] != place["layer"] or \
                any(abs(value - planned) > PLAN_TOLERANCE for value, planned in zip(rects[0][1:], place["box"])):
            found = "; ".join(f"{rect[0]} {' '.join(f'{value:.3f}' for value in rect[1:])}" for rect in rects)
            problems.append(f"{name}: {found or 'no shape'}, planned {place['layer']} "
                            f"{' '.join(f'{value:.3f}' for value in place['box'])}")
    if problems:
        detail = f"{len(problems)} of {len(signals)} signal pins off the plan, missing or extra"
    else:
        detail = f"{len(signals)} signal pins at their planned layer and rectangle within {PLAN_TOLERANCE} um"
    verdicts.check(not problems, "pin plan", detail)
    for problem in problems:
        print(f"      {problem}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout")
    parser.add_argument("--gds", required=True, help="the layout's GDS")
    parser.add_argument("--netlist", required=True, help="timing netlist, for the ports")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply straps")
    parser.add_argument("--pin-plan", help="the block's pin plan, which every signal pin must follow")
    args = parser.parse_args()

    verdicts = Verdicts()
    layer = args.supply_layer
    macro = read_lef_macro(args.lef)
    layout = read_def_summary(args.def_path, layer)
    ports = set(read_netlist(args.netlist)["ports"])
    metal, dbu = gds_metal(args.gds, layer)
    scale = 1.0 / dbu

    # Signal pins against the netlist's ports
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    verdicts.check(signals == ports, "pins", f"{len(signals)} signal pins, {len(ports)} ports"
                   + (f", differing: {sample(signals ^ ports)}" if signals != ports else ""))
    if args.pin_plan:
        check_pin_plan(macro, args.pin_plan, verdicts)

    # A supply pin over every strap of its net
    stripes = {}
    for net, rect in layout["stripes"]:
        stripes.setdefault(net, []).append(rect)
    verdicts.check(bool(stripes), f"{layer} straps", f"{sum(map(len, stripes.values()))} straps "
                   f"of {', '.join(sorted(stripes)) or 'no net'} in the layout")
    all_pins = db.Region()
    for net, rects in sorted(stripes.items()):
        pin = macro["pins"].get(net, {"use": None, "rects": []})
        pin_rects = [rect[1:] for rect in pin["rects"] if rect[0] == layer]
        pins = region(pin_rects, scale)
        all_pins += pins
        uncovered = [rect for rect in rects if not (db.Region(db.Box(*rect)) - pins).is_empty()]
        verdicts.check(pin["use"] in ("POWER", "GROUND") and not uncovered, f"supply pin {net}",
                       f"use {pin['use']}, {len(pin_rects)} {layer} shapes, "
                       f"{len(rects) - len(uncovered)} of {len(rects)} straps covered")

    # Obstructions only on metal that is no supply pin
    obstruction = region([rect[1:] for rect in macro["obs"] if rect[0] == layer], scale)
    over_free = obstruction - metal
    verdicts.check(over_free.is_empty(), f"{layer} obstructions",
                   f"{obstruction.area() * dbu * dbu:.1f} um2 blocked, "
                   f"{over_free.area() * dbu * dbu:.1f} um2 of it over free {layer}")
    over_pins = obstruction & all_pins
    verdicts.check(over_pins.is_empty(), f"{layer} pins open",
                   f"{over_pins.area() * dbu * dbu:.1f} um2 of supply pin under an obstruction")
    off_metal = all_pins - metal
    undeclared = metal - all_pins - obstruction
    verdicts.check(off_metal.is_empty() and undeclared.is_empty(), f"{layer} metal",
                   f"{metal.area() * dbu * dbu:.1f} um2 in the layout, {off_metal.area() * dbu * dbu:.1f} um2 "
                   f"of pin off it, {undeclared.area() * dbu * dbu:.1f} um2 neither pin nor obstruction")
    verdicts.exit()


if __name__ == "__main__":
    main()
