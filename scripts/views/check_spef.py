#!/usr/bin/env python3
# ==================================================================
# check_spef.py    parasitics of each corner against the netlist
# ==================================================================

import argparse
import re

from viewlib import Verdicts, plain, read_netlist, sample


def read_spef(path):
    """Design name, annotated net names and their total capacitance in pF."""
    names = {}
    design = None
    nets = set()
    total = 0.0
    unit = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()
                nets.add(plain(names.get(name, name)))
                total += float(cap)
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    scale = {"PF": 1.0, "FF": 1e-3}.get(unit[1].upper(), None) if unit else None
    if scale is None:
        raise SystemExit(f"{path}: no capacitance unit")
    return design, nets, total * float(unit[0]) * scale


def netlist_nets(netlist):
    """Groups of net names that one assign joins, with their connection counts."""
    count = {}
    for name in netlist["ports"]:
        count[name] = count.get(name, 0) + 1
    for _, _, pins in netlist["instances"]:
        for nets in pins.values():
            for net in nets:
                count[net] = count.get(net, 0) + 1
    groups = {name: {name} for name in count}
    for left, right in netlist["assigns"]:
        group = groups.setdefault(left, {left}) | groups.setdefault(right, {right})
        for name in group:
            groups[name] = group
    joined = {}
    for group in groups.values():
        key = min(group)
        joined[key] = (group, sum(count.get(name, 0) for name in group))
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True,
                        help="one a corner, from the least to the most capacitance")
    args = parser.parse_args()

    verdicts = Verdicts()
    netlist = read_netlist(args.netlist)
    connected = {key: group for key, (group, count) in netlist_nets(netlist).items() if count >= 2}

    totals = []
    for path in args.spef:
        design, nets, total = read_spef(path)
        verdicts.check(design == netlist["name"], f"design {path}",
                       f"SPEF names {design!r}, the netlist {netlist['name']!r}")
        missing = [key for key, group in connected.items() if not group & nets]
        verdicts.check(not missing, f"annotation {path}",
                       f"{len(connected) - len(missing)} of {len(connected)} connected nets annotated"
                       + (f", missing: {sample(missing)}" if missing else ""))
        verdicts.figure(f"{path} total net capacitance {total:.3f} pF over {len(nets)} nets")
        totals.append(total)

    ordered = len(totals) == 3 and totals[0] < totals[1] < totals[2]
    verdicts.check(ordered, "corner order",
                   "total capacitance " + " < ".join(f"{total:.3f}" for total in totals) + " pF"
                   + ("" if ordered else " is not rising through three corners"))
    verdicts.exit()


if __name__ == "__main__":
    main()
