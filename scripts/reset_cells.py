#!/usr/bin/env python3
# ==================================================================
# reset_cells.py    cells on the reset ports' paths at each stage
# ==================================================================

import argparse
import re
import sys
from collections import Counter

# Buffers, inverters and delay cells pass a reset on; anything else ends it
PASSING = re.compile(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__(clk)?inv_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$")
OUTPUTS = ("X", "Y")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    masters = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unread component '{' '.join(words[:4])}'")
        masters[plain(words[1])] = words[2]
    nets = {}
    pins_of = {}
    for entry in re.split(r"^\s*-\s+", section(text, "NETS", path), flags=re.M)[1:]:
        head = entry.split("+")[0].split(";")[0]
        name = plain(head.split()[0])
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = name
    if not masters or not nets:
        raise InputError(f"{path}: no component or no net")
    return masters, nets, pins_of


def port_tree(layout, port):
    """The passing cells behind a port and the pins where its paths end."""
    masters, nets, pins_of = layout
    start = [name for name, pins in nets.items() if ("PIN", port) in pins]
    if len(start) != 1:
        raise InputError(f"port {port} is on {len(start)} nets")
    cells = {}
    ends = 0
    front = start
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                raise InputError(f"net {net} names {inst}, which is no component")
            outputs = [pins_of[inst][name] for name in OUTPUTS if name in pins_of[inst]]
            if PASSING.search(master) and pin == "A" and outputs:
                cells[inst] = master.split("__")[-1]
                front.extend(outputs)
            elif pin not in OUTPUTS:
                ends += 1
    return cells, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stages in flow order; the first is the base")
    args = parser.parse_args()

    try:
        stages = []
        for item in args.stage:
            name, _, path = item.partition("=")
            if not path:
                raise InputError(f"stage '{item}' is not NAME=DEF")
            stages.append((name, read_def(path)))
        failed = 0
        for port in args.port:
            base_name, base = stages[0]
            base_cells, _ = port_tree(base, port)
            for name, layout in stages:
                cells, ends = port_tree(layout, port)
                added = sorted(set(cells) - set(base_cells))
                kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(cells.values()).items()))
                print(f"cells  {port:8s} {name:6s} {len(cells):3d} ({kinds or 'none'}), "
                      f"{ends} ends, {len(added)} added after {base_name}")
                if added and name != base_name:
                    failed += 1
                    print(f"FAIL  {port} {name}: {len(added)} cells added after {base_name}: "
                          f"{', '.join(f'{inst} ({cells[inst]})' for inst in added[:6])}")
            print(f"FIGURE reset_cells_{port}_{stages[-1][0]} {len(port_tree(stages[-1][1], port)[0])}")
    except InputError as error:
        print(f"FAIL  reset cells cannot be counted: {error}")
        return 1

    if failed:
        return 1
    print(f"PASS  no stage after {stages[0][0]} adds a cell on {' or '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
