#!/usr/bin/env python3
# ====================================================================
# net_caps.py    estimated against extracted capacitance, net by net
# ====================================================================
"""Prints, for sets of nets chosen by rule, the global-route estimate's
capacitance beside the extracted ground and coupling capacitance, the
drawn and counted length per layer and where the drawn wire runs with
respect to the macros, with the same figures summed over the long met3
signal nets of the layout for comparison."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

import numpy

from layer_capacitance import read_clock_nets
from net_layers import read_lengths

LAYERS = ["met1", "met2", "met3", "met4"]
UPPER = ("met3", "met4")

# Wire within this distance of a macro's outline runs along its edge (um)
EDGE_DISTANCE = 10.0

# Spacing of the points at which drawn wire is placed against the macros
# and the gcells (um)
SAMPLE_STEP = 1.0

# Distance bins of the population table (um from the nearest macro)
DISTANCE_BINS = [0.0, 10.0, 30.0, 100.0, math.inf]

SEQUENTIAL = re.compile(r"__(s?e?df|dl[rx]|s?dlclkp)")


class ParseError(Exception):
    pass


def plain(name):
    """The layout and the SPEF escape brackets in names, the timer does not."""
    return name.replace("\\", "")


def need_file(path):
    if not Path(path).is_file():
        raise ParseError(f"{path}: no such file")
    return path


# --------------------------------------------------------------------
# SPEF
# --------------------------------------------------------------------

HEADER_WORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT"}
UNIT_SCALE = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


class Spef:
    """Nets of one SPEF: total, ground and coupling capacitance in fF and
    the pins that each net connects."""

    def __init__(self, path, detail):
        self.path = need_file(path)
        self.detail = detail
        self.names = {}
        self.total = {}
        self.ground = {}
        self.coupling = {}
        self.pins = {}
        self.pin_net = {}
        self.masters = {}
        self.unit = None
        self._read()
        if self.unit is None or not self.total:
            raise ParseError(f"{path}: no capacitance unit or no net")
        if detail:
            self._resolve()

    def name(self, key):
        return self.names.get(key, plain(key))

    def node(self, text):
        """(owner, pin) of a node: a port, an instance pin or a net's own node."""
        if ":" in text:
            owner, pin = text.rsplit(":", 1)
            return self.name(owner), pin
        return self.name(text), ""

    def _read(self):
        section = None
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, start=1):
                words = line.split()
                if not words:
                    continue
                where = f"{self.path}:{number}"
                head = words[0]
                if head == "*D_NET":
                    if len(words) != 3 or net is not None:
                        raise ParseError(f"{where}: unread net line: {line.strip()}")
                    net = self.name(words[1])
                    self.total[net] = float(words[2]) * self._scale(where)
                    if self.detail:
                        self.ground[net] = 0.0
                        self.coupling[net] = []
                        self.pins[net] = []
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = head
                elif head == "*END" and net is not None:
                    net = None
                    section = None
                elif net is not None:
                    self._net_line(net, section, words, where, line)
                elif head == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNIT_SCALE:
                        raise ParseError(f"{where}: unread unit: {line.strip()}")
                    self.unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif head in HEADER_WORDS:
                    section = None
                elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = head
                elif section == "*NAME_MAP" and head.startswith("*") and len(words) == 2:
                    self.names[head] = plain(words[1])
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                elif section in ("*POWER_NETS", "*GROUND_NETS"):
                    continue
                else:
                    raise ParseError(f"{where}: unread line: {line.strip()}")
        if net is not None:
            raise ParseError(f"{self.path}: net {net} has no *END")

    def _scale(self, where):
        if self.unit is None:
            raise ParseError(f"{where}: net before *C_UNIT")
        return self.unit

    def _net_line(self, net, section, words, where, line):
        try:
            if section == "*CONN" and words[0] in ("*P", "*I") and len(words) >= 3:
                if not self.detail:
                    return
                owner, pin = self.node(words[1])
                direction = words[2]
                if direction not in ("I", "O", "B"):
                    raise ValueError
                master = "port" if words[0] == "*P" else words[words.index("*D") + 1] if "*D" in words else "-"
                if words[0] == "*I":
                    self.masters[owner] = master
                self.pins[net].append((owner, pin, direction, master))
                self.pin_net[(owner, pin)] = net
            elif section == "*CAP" and len(words) == 3:
                value = float(words[2])
                if self.detail:
                    self.ground[net] += value * self.unit
            elif section == "*CAP" and len(words) == 4:
                value = float(words[3])
                if self.detail:
                    self.coupling[net].append((words[1], words[2], value * self.unit))
            elif section == "*RES" and len(words) == 4:
                float(words[3])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ParseError(f"{where}: unread line in net {net}: {line.strip()}") from None

    def _resolve(self):
        """Each coupling capacitance to the net on its far side."""
        for net, entries in self.coupling.items():
            by_net = {}
            for first, second, value in entries:
                ends = [self._node_net(first), self._node_net(second)]
                if None in ends:
                    raise ParseError(f"{self.path}: net {net} couples to an unknown node "
                                     f"{first if ends[0] is None else second}")
                if ends[0] == net:
                    other = ends[1]
                elif ends[1] == net:
                    other = ends[0]
                else:
                    raise ParseError(f"{self.path}: coupling {first} {second} of net {net} touches neither end")
                by_net[other] = by_net.get(other, 0.0) + value
            self.coupling[net] = by_net

    def _node_net(self, text):
        owner, pin = self.node(text)
        if pin and pin.isdigit() and owner in self.total:
            return owner
        if not pin and owner in self.total:
            return owner
        return self.pin_net.get((owner, pin))

    def require(self, nets, label):
        missing = [net for net in nets if net not in self.total]
        if missing:
            raise ParseError(f"{self.path}: {len(missing)} nets of {label} are absent, first {missing[0]}")


# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------

def read_macro_sizes(paths):
    """{master: (width, height)} of every block macro in the LEF files."""
    sizes = {}
    for path in paths:
        master = None
        block = False
        size = None
        for number, line in enumerate(Path(need_file(path)).read_text().splitlines(), start=1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master, block, size = words[1], False, None
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif master and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: unread size: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and len(words) == 2 and words[1] == master:
                if block:
                    if size is None:
                        raise ParseError(f"{path}: macro {master} has no size")
                    sizes[master] = size
                master = None
    if not sizes:
        raise ParseError(f"{', '.join(paths)}: no block macro")
    return sizes


class Layout:
    """Drawn wire of each net and the outlines of the macros, from a
    routed DEF."""

    ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

    def __init__(self, path, macro_sizes):
        self.path = need_file(path)
        self.macro_sizes = macro_sizes
        self.scale = None
        self.gcell = {"X": None, "Y": None}
        self.macros = {}
        self.drawn = {}
        self.segments = {}
        self.bounds = {}
        self._read()
        if not self.macros:
            raise ParseError(f"{path}: no placed block macro")
        if None in self.gcell.values():
            raise ParseError(f"{path}: no gcell grid")

    def _read(self):
        section = None
        statement = []
        start = 0
        with open(self.path) as layout:
            for number, line in enumerate(layout, start=1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.scale = float(words[3])
                    elif words[0] == "GCELLGRID":
                        if len(words) < 7 or words[3] != "DO" or words[5] != "STEP":
                            raise ParseError(f"{self.path}:{number}: unread gcell grid: {line.strip()}")
                        if self.gcell[words[1]] is None:
                            self.gcell[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                if not statement:
                    start = number
                statement.extend(words)
                if statement[-1] == ";" or line.rstrip().endswith(";"):
                    if section == "COMPONENTS":
                        self._component(statement, start)
                    else:
                        self._net(statement, start)
                    statement = []
        if self.scale is None:
            raise ParseError(f"{self.path}: no distance unit")

    def _component(self, words, number):
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{self.path}:{number}: unread component: {' '.join(words)}")
        name, master = plain(words[1]), words[2]
        if master not in self.macro_sizes:
            return
        for keyword in ("FIXED", "PLACED"):
            if keyword in words:
                at = words.index(keyword)
                break
        else:
            raise ParseError(f"{self.path}:{number}: macro {name} is not placed")
        x, y = (float(value) / self.scale for value in words[at + 2:at + 4])
        orientation = words[at + 5]
        width, height = self.macro_sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.macros[name] = (x, y, x + width, y + height)

    def _net(self, words, number):
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{self.path}:{number}: unread net: {' '.join(words[:6])}")
        name = plain(words[1])
        lengths = dict.fromkeys(LAYERS, 0.0)
        segments = []
        index = 2
        routing = False
        layer = None
        points = []

        def close():
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                length = abs(x2 - x1) + abs(y2 - y1)
                if layer in lengths:
                    lengths[layer] += length
                if layer in UPPER and length > 0:
                    segments.append((x1, y1, x2, y2))
            points.clear()

        while index < len(words):
            word = words[index]
            if word == "+":
                close()
                keyword = words[index + 1] if index + 1 < len(words) else ""
                routing = keyword in self.ROUTE_STARTS
                index += 2
                if routing:
                    layer = words[index]
                    index += 1
                continue
            if word == ";":
                break
            if not routing:
                index += 1
                continue
            if word == "NEW":
                close()
                layer = words[index + 1]
                index += 2
            elif word == "(":
                end = words.index(")", index)
                fields = words[index + 1:end]
                if len(fields) not in (2, 3):
                    raise ParseError(f"{self.path}:{number}: unread point in net {name}: {' '.join(fields)}")
                last = points[-1] if points else None
                x = last[0] if fields[0] == "*" else float(fields[0]) / self.scale
                y = last[1] if fields[1] == "*" else float(fields[1]) / self.scale
                if None in (x, y):
                    raise ParseError(f"{self.path}:{number}: '*' without a point before it in net {name}")
                points.append((x, y))
                index = end + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ParseError(f"{self.path}:{number}: unread patch in net {name}")
                index += 7
            elif word == "VIRTUAL":
                close()
                index += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER" or re.fullmatch(r"[A-Za-z_][\w\-]*", word):
                index += 1
            else:
                raise ParseError(f"{self.path}:{number}: unread word '{word}' in net {name}")
        close()
        self.drawn[name] = lengths
        self.segments[name] = segments
        if segments:
            xs = [x for x1, _, x2, _ in segments for x in (x1, x2)]
            ys = [y for _, y1, _, y2 in segments for y in (y1, y2)]
            self.bounds[name] = (min(xs), min(ys), max(xs), max(ys))

    def span(self, name):
        """Half perimeter of the bounding box of the net's met3 and met4 wire."""
        if name not in self.bounds:
            return 0.0
        x1, y1, x2, y2 = self.bounds[name]
        return (x2 - x1) + (y2 - y1)

    def placement(self, name):
        """um of met3/met4 wire within EDGE_DISTANCE of a macro, their
        length-weighted mean distance from the nearest macro, and um in
        gcells that a macro covers in part."""
        samples = []
        for x1, y1, x2, y2 in self.segments.get(name, []):
            length = abs(x2 - x1) + abs(y2 - y1)
            count = max(1, int(round(length / SAMPLE_STEP)))
            fraction = (numpy.arange(count) + 0.5) / count
            samples.append(numpy.column_stack([x1 + (x2 - x1) * fraction, y1 + (y2 - y1) * fraction,
                                               numpy.full(count, length / count)]))
        if not samples:
            return 0.0, math.nan, 0.0
        points = numpy.vstack(samples)
        x, y, weight = points[:, 0], points[:, 1], points[:, 2]
        boxes = numpy.array(list(self.macros.values()))
        dx = numpy.maximum(numpy.maximum(boxes[:, 0][:, None] - x, x - boxes[:, 2][:, None]), 0.0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1][:, None] - y, y - boxes[:, 3][:, None]), 0.0)
        distance = numpy.hypot(dx, dy).min(axis=0)
        near = float(weight[distance <= EDGE_DISTANCE].sum())
        mean = float((weight * distance).sum() / weight.sum())
        cover = self.gcell_cover(x, y, boxes)
        partial = float(weight[(cover > 0.0) & (cover < 1.0)].sum())
        return near, mean, partial

    def gcell_cover(self, x, y, boxes):
        """Share of each point's gcell that the macros cover."""
        (x0, _, xstep), (y0, _, ystep) = self.gcell["X"], self.gcell["Y"]
        xstep, ystep = xstep / self.scale, ystep / self.scale
        x0, y0 = x0 / self.scale, y0 / self.scale
        left = x0 + numpy.floor((x - x0) / xstep) * xstep
        bottom = y0 + numpy.floor((y - y0) / ystep) * ystep
        cover = numpy.zeros_like(x)
        for bx1, by1, bx2, by2 in boxes:
            width = numpy.clip(numpy.minimum(left + xstep, bx2) - numpy.maximum(left, bx1), 0.0, None)
            height = numpy.clip(numpy.minimum(bottom + ystep, by2) - numpy.maximum(bottom, by1), 0.0, None)
            cover += width * height / (xstep * ystep)
        return cover


# --------------------------------------------------------------------
# Other inputs
# --------------------------------------------------------------------

def read_layer_rc(path):
    """{layer: fF/um} that the estimate prices each layer at."""
    values = {}
    for line in Path(need_file(path)).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2)) * 1e3
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise ParseError(f"{path}: no capacitance for {', '.join(missing)}")
    return values


def read_global(path):
    """{net: {layer: um}} of the router's global-route length table."""
    try:
        lengths = read_lengths(need_file(path), "grt")
    except SystemExit as error:
        raise ParseError(str(error)) from None
    except (KeyError, ValueError) as error:
        raise ParseError(f"{path}: unread length column or value ({error})") from None
    return {net: {layer: row[layer] for layer in LAYERS} for net, row in lengths.items()}


def read_kinds(path):
    """Clock nets of the fit's table of net kinds."""
    try:
        return read_clock_nets(need_file(path))
    except SystemExit as error:
        raise ParseError(str(error)) from None


def read_path_pins(path, pattern):
    """Pins of the worst path of every endpoint that matches, in path order."""
    pins = []
    matched = 0
    taking = False
    written = None
    with open(need_file(path)) as listing:
        numbered = list(enumerate(listing, start=1))
    for number, line in numbered:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "end" and len(words) == 7:
            taking = fnmatch.fnmatchcase(words[1], pattern)
            if taking:
                matched += 1
                pins.append([])
        elif kind == "point" and len(words) == 5:
            if taking:
                pins[-1].append(words[1])
        elif kind in ("start", "capture", "cell") and len(words) in (3, 5):
            continue
        elif kind == "endpoints" and len(words) == 2:
            written = int(words[1])
        else:
            raise ParseError(f"{path}:{number}: unread line: {line.strip()}")
    if written is None:
        raise ParseError(f"{path}: no endpoint count, the file is cut short")
    if not matched:
        raise ParseError(f"{path}: no endpoint matches {pattern}")
    return pins


# --------------------------------------------------------------------
# Net sets
# --------------------------------------------------------------------

def path_set(spef, path, pattern):
    nets = []
    for pins in read_path_pins(path, pattern):
        for pin in pins:
            owner, _, name = pin.rpartition("/")
            net = spef.pin_net.get((owner, name)) or spef.pin_net.get((pin, ""))
            if net is None:
                raise ParseError(f"{spef.path}: path pin {pin} is on no net")
            if net not in nets:
                nets.append(net)
    return nets


def read_set(spef, macro_pattern, register_pattern):
    """Nets from the matching macro output pins forward to the first
    registers, kept where they lead to a register that matches."""
    drivers = {}
    for net, pins in spef.pins.items():
        for owner, pin, direction, master in pins:
            if direction == "O":
                drivers.setdefault(owner, []).append(net)
    starts = sorted(net for (owner, pin), net in spef.pin_net.items()
                    if fnmatch.fnmatchcase(f"{owner}/{pin}", macro_pattern)
                    and any(p[:3] == (owner, pin, "O") for p in spef.pins[net]))
    if not starts:
        raise ParseError(f"{spef.path}: no output pin matches {macro_pattern}")
    reaches = {}

    def leads(net, depth):
        if net in reaches:
            return reaches[net]
        if depth > 32:
            raise ParseError(f"{spef.path}: more than 32 cells from {macro_pattern} without a register")
        reaches[net] = False
        found = False
        for owner, pin, direction, master in spef.pins[net]:
            if direction != "I" or master == "port":
                continue
            if SEQUENTIAL.search(master) or master.startswith("sky130_sram"):
                found |= fnmatch.fnmatchcase(owner, register_pattern)
                continue
            for output in drivers.get(owner, []):
                found |= leads(output, depth + 1)
        reaches[net] = found
        return found

    for net in starts:
        leads(net, 0)
    nets = [net for net, found in reaches.items() if found]
    if not nets:
        raise ParseError(f"{spef.path}: nothing from {macro_pattern} reaches {register_pattern}")
    return nets


# --------------------------------------------------------------------
# Rows and sums
# --------------------------------------------------------------------

def net_row(name, members, spef, estimate, counted, routed, layout, table, clocks):
    extracted = spef.total[name]
    coupling = spef.coupling[name]
    driver = next((f"{owner}/{pin}" if pin else owner for owner, pin, direction, _ in spef.pins[name]
                   if (direction == "O" and pin) or (direction == "I" and not pin)), "-")
    loads = sum(1 for owner, pin, direction, _ in spef.pins[name]
                if (direction == "I" and pin) or (direction == "O" and not pin))
    if name not in layout.drawn:
        raise ParseError(f"{layout.path}: net {name} is absent")
    if name not in routed:
        raise ParseError(f"net {name} has no global-route length")
    near, distance, partial = layout.placement(name)
    return {
        "net": name, "driver": driver, "loads": loads,
        "est": estimate.total[name], "ext": extracted, "gnd": spef.ground[name],
        "cpl": sum(coupling.values()),
        "set": sum(value for other, value in coupling.items() if other in members and other != name),
        "clk": sum(value for other, value in coupling.items() if other in clocks),
        "drawn": [layout.drawn[name][layer] for layer in LAYERS],
        "counted": [counted[layer].total[name] for layer in LAYERS],
        "global": [routed[name][layer] for layer in LAYERS],
        "near": near, "distance": distance, "partial": partial,
        "table": table,
    }


def sums(rows):
    total = {key: sum(row[key] for row in rows) for key in ("est", "ext", "gnd", "cpl", "set", "clk",
                                                             "near", "partial")}
    for key in ("drawn", "counted", "global"):
        total[key] = [sum(row[key][index] for row in rows) for index in range(len(LAYERS))]
    upper = sum(sum(row["drawn"][2:]) for row in rows if not math.isnan(row["distance"]))
    total["distance"] = (sum(row["distance"] * sum(row["drawn"][2:]) for row in rows
                             if not math.isnan(row["distance"])) / upper) if upper else math.nan
    total["net"] = f"{len(rows)} nets"
    total["driver"] = "sum"
    total["loads"] = sum(row["loads"] for row in rows)
    total["table"] = rows[0]["table"]
    return total


def priced(row, key):
    return sum(row["table"][layer] * length for layer, length in zip(LAYERS, row[key]))


def factors(row):
    """est/ext as the product of the crowding weight, length, layer mix
    and the wire's own capacitance per um against the table."""
    drawn = sum(row["drawn"])
    routed = sum(row["global"])
    drawn_price = priced(row, "drawn")
    routed_price = priced(row, "global")
    if not (drawn and routed and drawn_price and row["ext"]):
        return None
    return {
        "weight": row["est"] / routed_price,
        "counted": sum(row["counted"]) / routed,
        "length": routed / drawn,
        "layers": (routed_price / routed) / (drawn_price / drawn),
        "wire": drawn_price / row["ext"],
        "ext_per_um": row["ext"] / drawn,
        "table_per_um": drawn_price / drawn,
    }


COLUMNS = (f"{'est':>7} {'ext':>7} {'gnd':>7} {'cpl':>7} {'set':>6} {'clk':>5}  "
           + " ".join(f"{'d' + layer[-1]:>6}" for layer in LAYERS) + "  "
           + " ".join(f"{'c' + layer[-1]:>6}" for layer in LAYERS) + "  "
           + f"{'global':>6} {'wgt':>5} {'g/d':>5} {'tab/ext':>7} {'near':>6} {'dist':>6} {'part':>6} {'est/ext':>7}"
           + "  net, driver, loads")


def format_row(row):
    weight = sum(row["counted"]) / sum(row["global"]) if sum(row["global"]) else math.nan
    length = sum(row["global"]) / sum(row["drawn"]) if sum(row["drawn"]) else math.nan
    wire = priced(row, "drawn") / row["ext"] if row["ext"] else math.nan
    return (f"{row['est']:7.2f} {row['ext']:7.2f} {row['gnd']:7.2f} {row['cpl']:7.2f} {row['set']:6.2f} "
            f"{row['clk']:5.2f}  " + " ".join(f"{value:6.0f}" for value in row["drawn"]) + "  "
            + " ".join(f"{value:6.0f}" for value in row["counted"]) + "  "
            + f"{sum(row['global']):6.0f} {weight:5.2f} {length:5.2f} {wire:7.3f} {row['near']:6.0f} {row['distance']:6.1f} "
            + f"{row['partial']:6.0f} {row['est'] / row['ext']:7.3f}  {row['net']}, {row['driver']}, {row['loads']}")


def format_summary(label, total):
    parts = factors(total)
    line = (f"SUMMARY {label}: {total['net']}, estimated {total['est']:.1f} fF, extracted {total['ext']:.1f} fF "
            f"(ground {total['gnd']:.1f}, coupling {total['cpl']:.1f}, to the set {total['set']:.1f}, "
            f"to clocks {total['clk']:.1f}), est/ext {total['est'] / total['ext']:.3f}")
    if parts:
        line += (f"\n  per um drawn: extracted {parts['ext_per_um']:.4f}, table {parts['table_per_um']:.4f} fF/um;"
                 f" factors: weight {parts['weight']:.3f} (counted/global {parts['counted']:.3f}),"
                 f" global/drawn length {parts['length']:.3f}, layer mix {parts['layers']:.3f},"
                 f" table/extracted on drawn wire {parts['wire']:.3f}"
                 f"\n  met3/met4 drawn {sum(total['drawn'][2:]):.0f} um, within {EDGE_DISTANCE:.0f} um of a macro"
                 f" {total['near']:.0f} um, mean distance {total['distance']:.1f} um,"
                 f" in gcells a macro covers in part {total['partial']:.0f} um")
    return line


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--macro-lef", required=True, action="append", help="LEF of the block macros")
    parser.add_argument("--extracted", required=True, help="extracted SPEF")
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--lengths", required=True,
                        help="prefix of the estimate's SPEF of each layer at 1 fF/um")
    parser.add_argument("--global-route", required=True, help="global-route length table")
    parser.add_argument("--kinds", required=True, help="kind of each net, for the clock nets")
    parser.add_argument("--layer-rc", required=True, help="per-layer RC that the estimate used")
    parser.add_argument("--paths", help="worst path of every endpoint")
    parser.add_argument("--path-set", nargs=2, action="append", default=[], metavar=("NAME", "ENDPOINTS"),
                        help="nets of the worst paths to the endpoints that match")
    parser.add_argument("--read-set", nargs=3, action="append", default=[],
                        metavar=("NAME", "MACRO_PINS", "REGISTERS"),
                        help="nets from the macro output pins that match to the registers that match")
    parser.add_argument("--population-span", type=float, default=300.0,
                        help="um of met3/met4 span from which a met3 signal net joins the population")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()
    if args.path_set and not args.paths:
        raise ParseError("--path-set needs --paths")
    if not args.path_set and not args.read_set:
        raise ParseError("no net set given")

    spef = Spef(args.extracted, detail=True)
    estimate = Spef(args.estimate, detail=False)
    counted = {layer: Spef(f"{args.lengths}_{layer}.spef", detail=False) for layer in LAYERS}
    routed = read_global(args.global_route)
    clocks = read_kinds(args.kinds)
    table = read_layer_rc(args.layer_rc)
    layout = Layout(args.layout, read_macro_sizes(args.macro_lef))

    sets = [(name, path_set(spef, args.paths, pattern)) for name, pattern in args.path_set]
    sets += [(name, read_set(spef, pins, registers)) for name, pins, registers in args.read_set]

    # Long met3 signal nets
    population = []
    for name, drawn in layout.drawn.items():
        if name in clocks or name not in spef.total:
            continue
        if drawn["met3"] < max(drawn.values()) or layout.span(name) <= args.population_span:
            continue
        population.append(name)
    if not population:
        raise ParseError(f"{args.layout}: no met3 signal net spans over {args.population_span:.0f} um")
    sets.append(("population", population))

    lines = [COLUMNS]
    summaries = []
    for label, nets in sets:
        for source in [spef, estimate] + list(counted.values()):
            source.require(nets, f"set {label}")
        members = set(nets)
        rows = [net_row(name, members, spef, estimate, counted, routed, layout, table, clocks) for name in nets]
        if label != "population":
            lines.append(f"# {label}")
            lines.extend(format_row(row) for row in rows)
        summaries.append(format_summary(label, sums(rows)))
        if label == "population":
            population_rows = rows

    # Population by distance of its wire from the macros
    lines.append("# population by mean distance of met3/met4 wire from the nearest macro (um)")
    lines.append(f"# {'from':>5} {'to':>5} {'nets':>5} {'ext/um':>7} {'table/um':>8} {'weight':>6} "
                 f"{'est/ext':>7} {'spread':>6} {'coupling':>8}")
    for low, high in zip(DISTANCE_BINS, DISTANCE_BINS[1:]):
        group = [row for row in population_rows if low <= row["distance"] < high]
        if not group:
            continue
        total = sums(group)
        parts = factors(total)
        ratios = numpy.array([row["est"] / row["ext"] for row in group])
        lines.append(f"  {low:5.0f} {high:5.0f} {len(group):5d} {parts['ext_per_um']:7.4f} "
                     f"{parts['table_per_um']:8.4f} {parts['weight']:6.3f} {total['est'] / total['ext']:7.3f} "
                     f"{ratios.std():6.3f} {total['cpl'] / total['ext']:8.3f}")

    Path(args.out).write_text("\n".join(lines + summaries) + "\n")
    print("\n".join(lines + summaries))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ParseError as error:
        print(f"FAIL  net capacitance table cannot be made: {error}")
        sys.exit(1)
