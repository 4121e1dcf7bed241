#!/usr/bin/env python3
# ==================================================================
# check_port_cells.py    interface cells beside their port pins
# ==================================================================

import argparse
import re
import sys
from fnmatch import fnmatchcase

BUFFER = re.compile(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__(clk)?inv_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$")
SEQUENTIAL = re.compile(r"__(s?e?df\w+|s?dl(x|r|clkp)\w*)_\d+$")
DELAY = re.compile(r"__dlygate|__dlymetal|__clkdlybuf")
DIODE = re.compile(r"__diode_\d+$")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
SECTIONS = ("COMPONENTS", "PINS", "NETS", "VIAS")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_VALUES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
              "XTALK", "FREQUENCY", "SHIELDNET"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Library
# ------------------------------------------------------------------


def read_lefs(paths):
    masters = {}
    layers = set()
    vias = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        layers.update(re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M))
        vias.update(re.findall(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$", text, re.M))
        for match in MACRO.finditer(text):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE")
            pins = {}
            for pin in PIN.finditer(body):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "pins": pins}
    if not masters:
        raise InputError("no MACRO in the LEFs given")
    return masters, layers, vias


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------


def statements(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    section = None
    lines = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                opening = re.fullmatch(r"(\w+) (\d+) ;", text)
                if opening and opening.group(1) in SECTIONS:
                    section = opening.group(1)
                    yield section, number, ["COUNT", opening.group(2)]
                elif text.startswith("UNITS "):
                    yield "HEADER", number, text.split()
                continue
            if text == "END " + section:
                yield section, number, ["END"]
                section = None
                continue
            if not text:
                continue
            if not lines:
                start = number
            lines.append(text)
            if text.endswith(";"):
                yield section, start, " ".join(lines).split()
                lines = []
    if section is not None or lines:
        raise InputError(f"{path}: ends inside section {section}")


def point(tokens, index, last, where):
    if tokens[index] != "(":
        raise InputError(f"{where}: '{tokens[index]}' where a point must be")
    end = index + 3 if tokens[index + 3] == ")" else index + 4
    if tokens[end] != ")":
        raise InputError(f"{where}: point not closed at '{tokens[end]}'")
    values = []
    for axis, token in enumerate(tokens[index + 1:index + 3]):
        if token == "*":
            if last is None:
                raise InputError(f"{where}: '*' without a point before it")
            values.append(last[axis])
        else:
            values.append(int(token))
    return (values[0], values[1]), end + 1


# Sum of the wire segments up to the next option. Vias, patches and
# virtual joins add no length.
def read_wiring(tokens, index, layers, vias, where):
    length = 0
    while True:
        if tokens[index] not in layers:
            raise InputError(f"{where}: '{tokens[index]}' is no LEF layer")
        index += 1
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if tokens[index] == "TAPER" else 2
        last = None
        virtual = False
        while True:
            token = tokens[index]
            if token == "(":
                spot, index = point(tokens, index, last, where)
                if last is not None and not virtual:
                    length += abs(spot[0] - last[0]) + abs(spot[1] - last[1])
                last = spot
                virtual = False
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise InputError(f"{where}: RECT without four values")
                index += 7
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "MASK":
                index += 2
            elif token in ("NEW", "+", ";"):
                break
            elif token in vias:
                if last is None:
                    raise InputError(f"{where}: via {token} before any point")
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
            else:
                raise InputError(f"{where}: '{token}' is no point, via or keyword")
        if token != "NEW":
            return length, index
        index += 1


def read_net(tokens, layers, vias, where):
    name = tokens[1]
    pins = []
    index = 2
    while tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise InputError(f"{where}: net {name} has a connection of more than two words")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    length = 0
    wired = False
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"{where}: net {name}: unread '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "SHIELD":
            index += 1
            keyword = "ROUTED"
        if keyword in WIRING:
            span, index = read_wiring(tokens, index, layers, vias, where)
            length += span
            wired = True
        elif keyword in NET_VALUES:
            index += 1
        elif keyword == "PROPERTY":
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise InputError(f"{where}: net {name}: unread option '{keyword}'")
    return name, pins, length if wired else None


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def read_pin(tokens, where):
    name = tokens[1]
    pin = {"net": None, "direction": "", "use": "SIGNAL", "box": None}
    shapes = []
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"{where}: pin {name}: unread '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "LAYER":
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = point(tokens, index, None, where)
            second, index = point(tokens, index, None, where)
            shapes += [first, second]
        elif keyword in ("PLACED", "FIXED", "COVER"):
            spot, index = point(tokens, index, None, where)
            orient = tokens[index]
            if orient not in ORIENTS:
                raise InputError(f"{where}: pin {name}: orientation '{orient}'")
            index += 1
            for x, y in shapes:
                x, y = transform(x, y, orient)
                x, y = x + spot[0], y + spot[1]
                box = pin["box"] or (x, y, x, y)
                pin["box"] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
            shapes = []
        elif keyword in ("SPECIAL", "PORT"):
            pass
        else:
            while tokens[index] not in ("+", ";"):
                index += 1
    if shapes:
        pin["box"] = None
    return name, pin


def read_def(path, masters, layers, vias):
    scale = None
    counts = {}
    cells = {}
    ports = {}
    nets = {}
    ended = set()
    for section, number, tokens in statements(path):
        where = f"{path}:{number}"
        try:
            if section == "HEADER":
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(tokens[3])
            elif tokens[0] == "COUNT":
                counts[section] = int(tokens[1])
            elif tokens[0] == "END":
                ended.add(section)
            elif section == "VIAS":
                if tokens[0] == "-":
                    vias.add(tokens[1])
            elif tokens[0] != "-":
                raise InputError(f"{where}: '{tokens[0]}' begins no statement")
            elif section == "COMPONENTS":
                name, master = tokens[1], tokens[2]
                if master not in masters:
                    raise InputError(f"{where}: no LEF for master {master} of {plain(name)}")
                places = [i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
                if len(places) != 1:
                    raise InputError(f"{where}: component {plain(name)} is not placed")
                spot, index = point(tokens, places[0] + 1, None, where)
                width, height = masters[master]["size"]
                if tokens[index] in ROTATED:
                    width, height = height, width
                elif tokens[index] not in ORIENTS:
                    raise InputError(f"{where}: orientation '{tokens[index]}'")
                cells[name] = {"master": master, "x": spot[0] / scale + width / 2,
                               "y": spot[1] / scale + height / 2, "pins": {}}
            elif section == "PINS":
                name, pin = read_pin(tokens, where)
                ports[name] = pin
            elif section == "NETS":
                name, pins, length = read_net(tokens, layers, vias, where)
                nets[name] = (pins, None if length is None else length / scale)
        except (IndexError, ValueError, TypeError):
            raise InputError(f"{where}: cannot parse the {section} statement")
    if scale is None:
        raise InputError(f"{path}: no UNITS")
    for section, found in (("COMPONENTS", cells), ("PINS", ports), ("NETS", nets)):
        if section not in ended:
            raise InputError(f"{path}: no {section} section")
        if counts[section] != len(found):
            raise InputError(f"{path}: {len(found)} {section.lower()} read, {counts[section]} declared")
    for port in ports.values():
        if port["box"]:
            port["x"] = (port["box"][0] + port["box"][2]) / 2 / scale
            port["y"] = (port["box"][1] + port["box"][3]) / 2 / scale
    return cells, ports, nets


class Layout:
    def __init__(self, masters, cells, ports, nets):
        self.masters = masters
        self.cells = cells
        self.ports = ports
        self.nets = nets
        self.drivers = {}
        self.loads = {}
        for net, (pins, _) in nets.items():
            drivers = self.drivers[net] = []
            loads = self.loads[net] = []
            for owner, pin in pins:
                if owner == "PIN":
                    if pin not in ports:
                        raise InputError(f"net {plain(net)} names no port {pin}")
                    (drivers if ports[pin]["direction"] == "INPUT" else loads).append((owner, pin))
                    continue
                if owner not in cells:
                    raise InputError(f"net {plain(net)} names no component {plain(owner)}")
                direction = self.pins(owner).get(pin, ("", ""))[0]
                if not direction:
                    raise InputError(f"net {plain(net)}: {cells[owner]['master']} has no "
                                     f"direction for pin {pin}")
                cells[owner]["pins"][pin] = net
                (drivers if direction == "OUTPUT" else loads).append((owner, pin))

    def pins(self, cell):
        return self.masters[self.cells[cell]["master"]]["pins"]

    def signal_pins(self, cell, direction):
        return [pin for pin, (way, use) in self.pins(cell).items()
                if way == direction and use in ("SIGNAL", "CLOCK")]

    def master(self, cell):
        return self.cells[cell]["master"]


# ------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------


def path_of(layout, port):
    found = {"cells": [], "nets": [], "buffers": 0, "delays": 0, "faults": []}
    net = layout.ports[port]["net"]

    def passed(cell):
        if DELAY.search(layout.master(cell)):
            found["delays"] += 1
        else:
            found["buffers"] += 1

    # Input ports, forward through buffer-like loads
    if layout.ports[port]["direction"] == "INPUT":
        queue = [net]
        while queue:
            net = queue.pop(0)
            if net in found["nets"]:
                found["faults"].append(f"buffers loop back to net {plain(net)}")
                continue
            found["nets"].append(net)
            loads = [owner for owner, _ in layout.loads[net]
                     if owner == "PIN" or not DIODE.search(layout.master(owner))]
            if not loads:
                found["faults"].append(f"net {plain(net)} has no load")
            for owner, pin in layout.loads[net]:
                if owner == "PIN":
                    found["faults"].append(f"reaches output port {pin} without a cell")
                elif DIODE.search(layout.master(owner)):
                    continue
                elif BUFFER.search(layout.master(owner)):
                    passed(owner)
                    outputs = [layout.cells[owner]["pins"].get(pin) for pin in
                               layout.signal_pins(owner, "OUTPUT")]
                    if len(outputs) != 1 or outputs[0] is None:
                        found["faults"].append(f"buffer {plain(owner)} drives no single net")
                    else:
                        queue.append(outputs[0])
                else:
                    found["cells"].append(owner)

        # A gate's output still carries the port's budget up to a register
        for cell in found["cells"]:
            if SEQUENTIAL.search(layout.master(cell)):
                continue
            for pin in layout.signal_pins(cell, "OUTPUT"):
                output = layout.cells[cell]["pins"].get(pin)
                if output is not None and output not in found["nets"]:
                    found["nets"].append(output)
        return found

    # Output ports, back through buffer-like drivers
    while True:
        if net in found["nets"]:
            found["faults"].append(f"buffers loop back to net {plain(net)}")
            return found
        found["nets"].append(net)
        drivers = layout.drivers[net]
        if len(drivers) != 1:
            found["faults"].append(f"net {plain(net)} has {len(drivers)} drivers")
            return found
        owner, pin = drivers[0]
        if owner == "PIN":
            found["faults"].append(f"driven by input port {pin} without a cell")
            return found
        if not BUFFER.search(layout.master(owner)):
            found["cells"].append(owner)
            return found
        passed(owner)
        inputs = [layout.cells[owner]["pins"].get(pin) for pin in layout.signal_pins(owner, "INPUT")]
        if len(inputs) != 1 or inputs[0] is None:
            found["faults"].append(f"buffer {plain(owner)} has no single input net")
            return found
        net = inputs[0]


def judge(layout, port, placed):
    data = layout.ports[port]
    row = {"port": port, "direction": data["direction"], "faults": []}
    if data["direction"] not in ("INPUT", "OUTPUT"):
        row["faults"].append(f"direction '{data['direction']}' is neither INPUT nor OUTPUT")
        return row
    if data["net"] is None or data["net"] not in layout.nets:
        row["faults"].append("has no net")
        return row
    if data["box"] is None:
        row["faults"].append("pin is not placed")
        return row
    found = path_of(layout, port)
    row["faults"] += found["faults"]
    if not found["cells"] and not row["faults"]:
        row["faults"].append("no interface cell found")
    if row["faults"]:
        return row

    far = max(found["cells"], key=lambda cell: abs(layout.cells[cell]["x"] - data["x"])
              + abs(layout.cells[cell]["y"] - data["y"]))
    row.update(cells=len(set(found["cells"])), cell=plain(far), master=layout.master(far),
               distance=abs(layout.cells[far]["x"] - data["x"]) + abs(layout.cells[far]["y"] - data["y"]),
               buffers=found["buffers"], delays=found["delays"], length=None, net="", net_length=None)
    if placed:
        return row
    lengths = {}
    for net in found["nets"]:
        if layout.nets[net][1] is None:
            row["faults"].append(f"net {plain(net)} has no routing")
        else:
            lengths[net] = layout.nets[net][1]
    if lengths:
        longest = max(lengths, key=lengths.get)
        row.update(length=sum(lengths.values()), net=plain(longest), net_length=lengths[longest])
    return row


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------


def table(rows):
    heads = ["port", "dir", "cells", "farthest cell", "master", "distance_um", "length_um",
             "largest net", "net_um", "buffers", "delays"]
    lines = [heads]
    unmeasured = "not measured"
    for row in rows:
        lines.append([row["port"], row["direction"][:3].lower(), str(row["cells"]), row["cell"],
                      row["master"].replace("sky130_fd_sc_hd__", ""), f"{row['distance']:.1f}",
                      unmeasured if row["length"] is None else f"{row['length']:.1f}",
                      row["net"] or unmeasured,
                      unmeasured if row["net_length"] is None else f"{row['net_length']:.1f}",
                      str(row["buffers"]), str(row["delays"])])
    widths = [max(len(line[column]) for line in lines) for column in range(len(heads))]
    numeric = {2, 5, 6, 8, 9, 10}
    return ["  ".join(value.rjust(widths[column]) if column in numeric else value.ljust(widths[column])
                      for column, value in enumerate(line)).rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed or placed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from pin to interface cell")
    parser.add_argument("--length", type=float, required=True, help="routed um from pin to its cells")
    parser.add_argument("--exempt", action="append", default=[], help="glob on port names")
    parser.add_argument("--placed", action="store_true", help="judge the distance alone")
    parser.add_argument("--out", required=True, help="table of every judged port")
    parser.add_argument("--origin", help="the layout as the table header names it")
    args = parser.parse_args()

    try:
        masters, layers, vias = read_lefs(args.lef)
        layout = Layout(masters, *read_def(args.layout, masters, layers, vias))
    except InputError as error:
        print(f"FAIL  layout             cannot be read: {error}")
        return 1
    if not args.placed and all(length is None for _, length in layout.nets.values()):
        print(f"FAIL  layout             {args.layout} has no routing, and --placed is not given")
        return 1

    verdicts = []
    failed = 0

    def item(name, ok, text):
        nonlocal failed
        failed += not ok
        verdicts.append(f"{'PASS' if ok else 'FAIL'}  {name:<18} {text}")

    # Ports under judgement
    signals = sorted(port for port, data in layout.ports.items() if data["use"] not in ("POWER", "GROUND"))
    unmatched = [pattern for pattern in args.exempt
                 if not any(port == pattern or fnmatchcase(port, pattern) for port in signals)]
    exempt = [port for port in signals
              if any(port == pattern or fnmatchcase(port, pattern) for pattern in args.exempt)]
    judged = [port for port in signals if port not in exempt]
    item("exempt", not unmatched, f"{len(exempt)} of {len(signals)} signal ports by "
         f"{len(args.exempt)} patterns" + (f", no port matches {' '.join(unmatched)}" if unmatched else ""))

    rows = []
    for port in judged:
        row = judge(layout, port, args.placed)
        if row["faults"]:
            item(f"port {port}", False, "cannot be judged: " + ", ".join(row["faults"]))
            continue
        rows.append(row)
        over = []
        if row["distance"] > args.reach:
            over.append(f"{row['cell']} ({row['master'].replace('sky130_fd_sc_hd__', '')}) "
                        f"{row['distance']:.1f} um from the pin, {args.reach:g} allowed")
        if row["length"] is not None and row["length"] > args.length:
            over.append(f"{row['length']:.1f} um routed, {args.length:g} allowed "
                        f"(largest {row['net']} {row['net_length']:.1f} um)")
        if over:
            item(f"port {port}", False, ", ".join(over))

    # Summary
    far = max(rows, key=lambda row: row["distance"], default=None)
    routed = [row for row in rows if row["length"] is not None]
    longest = max(routed, key=lambda row: row["length"], default=None)
    beyond = [row["port"] for row in rows if row["distance"] > args.reach]
    overlong = [row["port"] for row in routed if row["length"] > args.length]
    delays = sum(row["delays"] for row in rows)
    buffers = sum(row["buffers"] for row in rows)
    worst_distance, worst_length = "none", "none"
    if far:
        worst_distance = f"{far['distance']:.1f} um at {far['port']} ({far['cell']})"
    if args.placed:
        worst_length = "not measured, the layout is judged as placed (--placed)"
    elif longest:
        worst_length = (f"{longest['length']:.1f} um at {longest['port']} "
                        f"(largest {longest['net']} {longest['net_length']:.1f} um)")
    summary = [("ports judged", f"{len(rows)} of {len(judged)}, {len(exempt)} exempt"),
               ("worst distance", worst_distance),
               ("worst length", worst_length),
               ("buffers on paths", buffers),
               ("delay cells on paths", delays)]
    if not rows:
        item("ports", False, "no port could be judged")
    item("reach", not beyond, f"{len(beyond)} of {len(rows)} ports beyond {args.reach:g} um")
    if not args.placed:
        item("length", not overlong, f"{len(overlong)} of {len(rows)} ports over {args.length:g} um routed")

    origin = args.origin or args.layout
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/check_port_cells.py from {origin};\n# do not edit.\n")
        handle.write(f"# Reach {args.reach:g} um, routed length {args.length:g} um, exempt ports "
                     f"{' '.join(args.exempt) or 'none'}\n\n")
        handle.write("\n".join(table(rows)) + "\n\n")
        handle.write("".join(f"{label:<22}{value}\n" for label, value in summary) + "\n")
        handle.write("\n".join(verdicts) + "\n")

    for line in verdicts:
        print(line)
    if far:
        print(f"FIGURE port_cell_reach_um {far['distance']:.1f} {far['port']}")
    if args.placed:
        print("FIGURE port_wire_um not measured, the layout is judged as placed")
    elif longest:
        print(f"FIGURE port_wire_um {longest['length']:.1f} {longest['port']}")
    print(f"FIGURE port_path_buffers {buffers}")
    print(f"FIGURE port_path_delay_cells {delays}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
