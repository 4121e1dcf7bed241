#!/usr/bin/env python3
# ==================================================================
# check_netlist.py    hand-off netlists against abstract and layout
# ==================================================================

import argparse

from viewlib import Verdicts, read_cell_pins, read_def_summary, read_lef_macro, read_netlist, sample


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="timing netlist, without supply pins")
    parser.add_argument("--powered", required=True, help="netlist with supply pins, for LVS")
    parser.add_argument("--abstract", required=True, help="the block's LEF")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF of cells and macros")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout")
    args = parser.parse_args()

    verdicts = Verdicts()
    macro = read_lef_macro(args.abstract)
    masters = read_cell_pins(args.cell_lef)
    layout = read_def_summary(args.def_path)
    netlist = read_netlist(args.netlist)
    powered = read_netlist(args.powered)

    # Ports against the abstract's pins
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"]: name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ports = set(netlist["ports"])
    verdicts.check(ports == signals, "ports",
                   f"{len(ports)} in the netlist, {len(signals)} signal pins in the abstract"
                   + (f", differing: {sample(ports ^ signals)}" if ports != signals else ""))
    wanted = signals | set(supplies.values())
    powered_ports = set(powered["ports"])
    verdicts.check(powered_ports == wanted and len(supplies) == 2, "powered ports",
                   f"{len(powered_ports)} in the netlist, {len(wanted)} pins in the abstract, supplies "
                   + " ".join(f"{use} {name}" for use, name in sorted(supplies.items()))
                   + (f", differing: {sample(powered_ports ^ wanted)}" if powered_ports != wanted else ""))

    # Every supply pin of every instance on its own net
    unknown = sorted({cell for cell, _, _ in powered["instances"] + netlist["instances"] if cell not in masters})
    verdicts.check(not unknown, "cells known", f"{len(unknown)} masters without a LEF"
                   + (f": {sample(unknown)}" if unknown else ""))
    open_pins = []
    checked = 0
    for cell, name, pins in powered["instances"]:
        for pin, use in masters.get(cell, {}).items():
            if use not in ("POWER", "GROUND"):
                continue
            checked += 1
            if pins.get(pin) != [supplies.get(use)]:
                open_pins.append(f"{name}/{pin}")
    verdicts.check(checked > 0 and not open_pins, "supply pins",
                   f"{checked} supply pins, {len(open_pins)} not on their supply"
                   + (f": {sample(open_pins)}" if open_pins else ""))

    # Cell counts against the layout
    physical = {cell for cell, pins in masters.items() if pins and set(pins.values()) <= {"POWER", "GROUND"}}
    placed_physical = sum(count for cell, count in layout["masters"].items() if cell in physical)
    verdicts.check(len(powered["instances"]) == layout["components"], "powered cell count",
                   f"{len(powered['instances'])} in the netlist, {layout['components']} in the layout")
    expected = layout["components"] - placed_physical
    verdicts.check(len(netlist["instances"]) == expected, "timing cell count",
                   f"{len(netlist['instances'])} in the netlist, {expected} in the layout "
                   f"without its {placed_physical} tap, fill and decap cells")
    verdicts.exit()


if __name__ == "__main__":
    main()
