#!/usr/bin/env python3
# ==================================================================
# check_spares.py    spare groups, their wiring and their reach
# ==================================================================

import argparse
import math
import re
import statistics
import sys
from fnmatch import fnmatchcase

SKIPPED = re.compile(r"__(tapvpwrvgnd|fill|decap)\w*$|^sky130_ef_sc_hd__decap")
BUFFER = re.compile(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate|__dlymetal|__clkdlybuf")
INVERTER = re.compile(r"__(clk)?inv(lp)?_\d+$")
DRIVE = re.compile(r"_\d+$")

# The stage counts a unit's cells at global placement, and the repairs
# after it add up to a fifth more (13% to walker1 on the release 1.3
# layout), so the routed count is taken back by up to this factor
REPAIR_GROWTH = 1.25
WORD = re.compile(r"[^\s{}\[\]$\"\\;]+")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def named(source):
    if source is None:
        return "no driver"
    return f"port {source[1]}" if source[0] == "PIN" else f"{plain(source[0])}/{source[1]}"


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------


def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise InputError(f"{where}: unbalanced braces")
            words.append(text[index + 1:end])
            index = end + 1
            continue
        match = WORD.match(text, index)
        if not match:
            raise InputError(f"{where}: cannot parse '{text[index:index + 20].strip()}'")
        words.append(match.group(0))
        index = match.end()
    return words


def read_sections(path, wanted):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    sections = {}
    section = None
    ruler = -2
    for number, line in enumerate(lines, 1):
        if re.fullmatch(r"# -+", line):
            ruler = number
        elif number == ruler + 1 and re.match(r"# [A-Z]", line):
            section = line[2:].strip()
            sections[section] = []
        elif section is not None:
            sections[section].append((number, line))

    values = {}
    for name in wanted:
        if name not in sections:
            raise InputError(f"{path}: no section {name}")
        body = sections[name]
        index = 0
        while index < len(body):
            number, line = body[index]
            index += 1
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"set\s+(\w+)\s+(.*)$", text)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse '{text}'")
            value = match.group(2)
            while value.count("{") > value.count("}"):
                if index >= len(body):
                    raise InputError(f"{path}:{number}: unbalanced braces")
                value += "\n" + body[index][1]
                index += 1
            words = tcl_words(value, f"{path}:{number}")
            if len(words) != 1:
                raise InputError(f"{path}:{number}: {match.group(1)} is not one value")
            values[match.group(1)] = (words[0], f"{path}:{number}")
    return values


def read_plan(path):
    values = read_sections(path, ["Scan", "Spares"])

    def get(name):
        if name not in values:
            raise InputError(f"{path}: no setting {name}")
        return values[name]

    def table(name, columns):
        text, where = get(name)
        words = tcl_words(text, where)
        if not words or len(words) % columns:
            raise InputError(f"{where}: {name} is not a table of {columns} columns")
        return [words[index:index + columns] for index in range(0, len(words), columns)], where

    def number(text, where, kind):
        try:
            value = kind(text)
        except ValueError:
            raise InputError(f"{where}: '{text}' is not a number")
        if value <= 0:
            raise InputError(f"{where}: '{text}' is not above 0")
        return value

    plan = {
        "prefix": get("spare_prefix")[0],
        "tie_cell": get("spare_tie_cell")[0],
        "tie_pin": get("spare_tie_pin")[0],
        "scan_enable": get("scan_enable_port")[0],
        "per_group": number(*get("spare_cells_per_group"), int),
        "kinds": {},
        "units": [],
        "resets": {},
        "reach": {},
    }
    for name, flop in (("spare_gates", False), ("spare_flops", True)):
        rows, where = table(name, 3)
        for kind, master, count in rows:
            if kind in plan["kinds"]:
                raise InputError(f"{where}: kind {kind} is listed twice")
            plan["kinds"][kind] = (master, number(count, where, int), flop)
    rows, where = table("spare_units", 3)
    for unit, clock, patterns in rows:
        plan["units"].append((unit, clock, tcl_words(patterns, where)))
    rows, where = table("spare_resets", 2)
    for clock, source in rows:
        source = tcl_words(source, where)
        if len(source) != 2 or source[0] not in ("port", "register"):
            raise InputError(f"{where}: reset of {clock} is not 'port NAME' or 'register PATTERN'")
        plan["resets"][clock] = tuple(source)
    rows, where = table("spare_reach", 3)
    for kind, over, reach in rows:
        if over not in ("cells", "registers"):
            raise InputError(f"{where}: reach of {kind} is over '{over}', not cells or registers")
        plan["reach"][kind] = (over, number(reach, where, float))

    clocks = {clock for _, clock, _ in plan["units"]}
    for clock in clocks:
        if clock not in plan["resets"]:
            raise InputError(f"{path}: no spare reset for clock {clock}")
        if clock not in plan["reach"]:
            raise InputError(f"{path}: no spare reach for clock {clock}")
    if "gate" not in plan["reach"]:
        raise InputError(f"{path}: no spare reach for the gates")
    if not any(flop for _, _, flop in plan["kinds"].values()):
        raise InputError(f"{path}: no spare flops")
    return plan


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": " ".join(kind.group(1).split()) if kind else "CORE",
                "pins": pins,
            }
    if not masters:
        raise InputError("no MACRO in the LEFs given")
    return masters


def read_def(path, masters):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    scale = None
    cells = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    wiring = False
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                units = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if units:
                    scale = float(units.group(1))
                opening = re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", text)
                if opening:
                    section = opening.group(1)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if text.startswith("- "):
                statement = [text]
                wiring = False
            elif section == "NETS" and (text.startswith("+") or text.startswith("NEW")):
                wiring = True
            elif not wiring:
                statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if not match:
                    if "UNPLACED" in body:
                        raise InputError(f"{path}: component {body.split()[1]} is not placed")
                    continue
                name, master = match.group(1), match.group(2)
                if master not in masters:
                    raise InputError(f"{path}: no LEF for {master}")
                width, height = masters[master]["size"]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells[name] = {
                    "master": master,
                    "x": int(match.group(3)) / scale + width / 2,
                    "y": int(match.group(4)) / scale + height / 2,
                    "pins": {},
                }
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", body)
                if match:
                    ports[match.group(1)] = (match.group(2), match.group(3))
            elif section == "NETS":
                match = re.match(r"- (\S+)(.*)", body)
                if match:
                    nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])
    if scale is None or not cells or not nets:
        raise InputError(f"{path}: no UNITS, COMPONENTS or NETS")
    return cells, ports, nets


class Layout:
    def __init__(self, masters, cells, ports, nets):
        self.masters = masters
        self.cells = cells
        self.ports = ports
        self.drivers = {}
        self.loads = {}
        for net, pins in nets.items():
            self.loads[net] = []
            for owner, pin in pins:
                if owner == "PIN":
                    if ports.get(pin, ("", "INPUT"))[1] == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                if owner not in cells:
                    raise InputError(f"net {net} names no component {owner}")
                cells[owner]["pins"][pin] = net
                direction = self.direction(owner, pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, cell):
        return self.masters[self.cells[cell]["master"]]

    def direction(self, cell, pin):
        return self.master(cell)["pins"].get(pin, ("", ""))[0]

    def inputs(self, cell):
        return [pin for pin, (direction, use) in self.master(cell)["pins"].items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self, cell):
        return [pin for pin, (direction, use) in self.master(cell)["pins"].items()
                if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]

    def driver(self, cell, pin):
        net = self.cells[cell]["pins"].get(pin)
        return (net, self.drivers.get(net)) if net else (None, None)

    # Back from an input pin through buffers, inverters and, if asked,
    # clock gates, to the first other driver, with the inverters counted
    def trace(self, cell, pin, gates=False):
        inverted = 0
        for _ in range(64):
            net, source = self.driver(cell, pin)
            if source is None or source[0] == "PIN":
                return source, inverted
            owner = source[0]
            master = self.cells[owner]["master"]
            if BUFFER.search(master) and "A" in self.cells[owner]["pins"]:
                cell, pin = owner, "A"
            elif INVERTER.search(master) and "A" in self.cells[owner]["pins"]:
                cell, pin = owner, "A"
                inverted += 1
            elif gates and "GCLK" in self.master(owner)["pins"]:
                cell, pin = owner, "CLK"
            else:
                return source, inverted
        return None, inverted

    def is_register(self, cell):
        pins = self.master(cell)["pins"]
        return "CLK" in pins and "GCLK" not in pins and ("Q" in pins or "Q_N" in pins)


def read_chains(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    flops = {}
    heads = set()
    order = []
    chain = None
    past_lockup = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        opening = re.fullmatch(r"chain (\d+) (\S+)", line)
        lockup = re.fullmatch(r"  lockup (\S+) (\S+) \S+", line)
        flop = re.fullmatch(r"  (\S+) (\S+) (rise|fall)", line)
        tail = re.fullmatch(r"  \S+ through (\S+).*", line)
        if opening:
            chain = int(opening.group(1))
            past_lockup = False
            order.append(("PIN", opening.group(2)))
        elif chain is not None and lockup:
            past_lockup = True
            heads.add(lockup.group(2))
            order.append(("cell", lockup.group(1)))
        elif chain is not None and flop:
            flops[flop.group(1)] = (chain, flop.group(2), past_lockup)
            order.append(("flop", flop.group(1)))
        elif chain is not None and tail:
            order.append(("cell", tail.group(1)))
        else:
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not flops:
        raise InputError(f"{path}: no scan cells")

    # Neighbours of each scan cell along its chain
    links = {}
    for index, (kind, name) in enumerate(order):
        if kind == "flop":
            after = order[index + 1] if index + 1 < len(order) and order[index + 1][0] != "PIN" else None
            links[name] = (order[index - 1], after)
    return flops, heads, links


def read_used(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    names = []
    faults = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            faults.append(f"{path}:{number}: cannot parse '{text}', one instance a line")
        elif plain(text) in names:
            faults.append(f"{path}:{number}: {plain(text)} is listed twice")
        else:
            names.append(plain(text))
    return names, faults


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------


def unit_of(name, units):
    for unit, _, patterns in units:
        if any(fnmatchcase(name, pattern) for pattern in patterns):
            return unit
    return None


def reset_source(layout, kind, name):
    if kind == "port":
        if name not in layout.ports:
            raise InputError(f"no reset port {name}")
        return ("PIN", name)
    found = [cell for cell in layout.cells if fnmatchcase(plain(cell), name)]
    if len(found) != 1:
        raise InputError(f"reset register {name} matches {len(found)} cells")
    nets = [layout.cells[found[0]]["pins"].get("Q")]
    sources = set()
    while nets:
        net = nets.pop()
        for cell, pin in layout.loads.get(net, []):
            master = layout.cells[cell]["master"]
            if BUFFER.search(master):
                nets += [layout.cells[cell]["pins"][out] for out in layout.outputs(cell)
                         if out in layout.cells[cell]["pins"]]
            elif not layout.is_register(cell) and layout.master(cell)["class"] == "CORE":
                sources.add(cell)
    if len(sources) != 1:
        raise InputError(f"reset register {name} reaches {len(sources)} cells, not one bypass")
    cell = sources.pop()
    return (cell, layout.outputs(cell)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--used", help="spares that a change in metal takes, one instance a line")
    parser.add_argument("--reach-from", action="append", metavar="UNIT",
                        help="unit whose cells the reach of the spares left is measured from")
    args = parser.parse_args()

    failed = 0

    def item(name, faults, text):
        nonlocal failed
        failed += bool(faults)
        if faults:
            shown = faults[0] if len(faults) == 1 else f"{faults[0]} and {len(faults) - 1} more"
            print(f"FAIL  {name:<18} {text}: {shown}")
            for fault in faults:
                print(f"fault {name:<18} {fault}")
        else:
            print(f"PASS  {name:<18} {text}")

    try:
        plan = read_plan(args.settings)
    except InputError as error:
        print(f"FAIL  plan               {error}")
        return 1
    item("plan", [], f"{len(plan['units'])} units, {len(plan['kinds'])} kinds, "
         f"one group for each {plan['per_group']} cells")
    try:
        masters = read_lefs(args.lef)
        layout = Layout(masters, *read_def(args.layout, masters))
        chains, head_clocks, links = read_chains(args.chains)
        resets = {clock: reset_source(layout, *source) for clock, source in plan["resets"].items()}
        used_names, used_faults = read_used(args.used) if args.used else ([], [])
    except InputError as error:
        print(f"FAIL  layout             cannot be read: {error}")
        return 1
    reach_units = args.reach_from or []
    unknown = [unit for unit in reach_units if unit not in {unit for unit, _, _ in plan["units"]}]
    if unknown:
        print(f"FAIL  reach from         no unit {', '.join(unknown)} in the plan")
        return 1

    # Spare cells by group, from their names
    prefix = plan["prefix"]
    unit_clock = {unit: clock for unit, clock, _ in plan["units"]}
    pattern = re.compile(re.escape(prefix) + r"(%s)_(\d+)_(?:(tie)|(%s)_(\d+))$" % (
        "|".join(re.escape(unit) for unit in unit_clock),
        "|".join(re.escape(kind) for kind in plan["kinds"])))
    groups = {}
    strangers = []
    for cell in layout.cells:
        if not plain(cell).startswith(prefix):
            continue
        match = pattern.match(plain(cell))
        if not match:
            strangers.append(cell)
            continue
        group = groups.setdefault(f"{prefix}{match.group(1)}_{match.group(2)}",
                                  {"unit": match.group(1), "tie": [], "kinds": {}})
        if match.group(3):
            group["tie"].append(cell)
        else:
            group["kinds"].setdefault(match.group(4), []).append(cell)
    for group in groups.values():
        for tie in group["tie"]:
            net = layout.cells[tie]["pins"].get(plan["tie_pin"], "")
            if not plain(net).startswith(prefix):
                strangers.append(f"{plain(tie)}/{plan['tie_pin']} on {plain(net) or 'no net'}")
    item("spare names", strangers, f"{sum(1 for c in layout.cells if plain(c).startswith(prefix))} "
         f"cells named {prefix}, each of a planned unit and kind, and their ties' nets")

    # Groups of each unit, against the share of its cells, from the count
    # before repair to the routed count
    unit_cells = {unit: 0 for unit in unit_clock}
    logic = []
    for cell, data in layout.cells.items():
        master = layout.masters[data["master"]]
        if master["class"] != "CORE" or SKIPPED.search(data["master"]) or plain(cell).startswith(prefix):
            continue
        logic.append(cell)
        unit = unit_of(plain(cell), plan["units"])
        if unit:
            unit_cells[unit] += 1
    faults = []
    for unit in unit_clock:
        share = unit_cells[unit] / plan["per_group"]
        low, high = max(1, math.floor(share / REPAIR_GROWTH)), max(1, math.ceil(share))
        found = sum(1 for group in groups.values() if group["unit"] == unit)
        if not low <= found <= high:
            faults.append(f"{unit} has {found} groups for {unit_cells[unit]} cells, "
                          f"{low} to {high} planned")
    item("groups", faults, f"{len(groups)} groups over {len(unit_clock)} units")

    # Repair may size a spare flop, which stays free for the tree builder,
    # to another drive of the same cell
    faults = []
    resized = []
    for name, group in sorted(groups.items()):
        if len(group["tie"]) != 1:
            faults.append(f"{name} has {len(group['tie'])} tie cells")
        for tie in group["tie"]:
            if layout.cells[tie]["master"] != plan["tie_cell"]:
                faults.append(f"{tie} is a {layout.cells[tie]['master']}, not {plan['tie_cell']}")
        for kind, (master, count, flop) in plan["kinds"].items():
            cells = group["kinds"].get(kind, [])
            if len(cells) != count:
                faults.append(f"{name} has {len(cells)} {kind} of {count}")
            for cell in cells:
                found = layout.cells[cell]["master"]
                if found == master:
                    continue
                if flop and DRIVE.sub("", found) == DRIVE.sub("", master):
                    resized.append(f"{plain(cell)} {found}")
                else:
                    faults.append(f"{plain(cell)} is a {found}, not {master}")
    if not groups:
        faults.append("no spare group found")
    item("group mix", faults, f"each group a {plan['tie_cell']} and "
         + ", ".join(f"{count} {kind}" for kind, (_, count, _) in plan["kinds"].items())
         + (f", {len(resized)} flops resized by repair ({', '.join(resized)})" if resized else ""))

    def tie_of(group):
        return group["tie"][0] if len(group["tie"]) == 1 else None

    def on_tie(group, cell, pin):
        net, source = layout.driver(cell, pin)
        return source == (tie_of(group), plan["tie_pin"])

    # Used spares, each a gate or flop of a group
    kind_of = {}
    for name, group in groups.items():
        for kind, cells in group["kinds"].items():
            for cell in cells:
                kind_of[cell] = (name, kind)
    spare_names = {plain(cell): cell for cell in kind_of}
    ties = {tie for group in groups.values() for tie in group["tie"]}
    tie_pins = {(tie, plan["tie_pin"]) for tie in ties}
    used = set()
    if args.used:
        placed = {plain(cell) for cell in layout.cells}
        for name in used_names:
            if name in spare_names:
                used.add(spare_names[name])
            elif name in {plain(tie) for tie in ties}:
                used_faults.append(f"{name} is a tie cell, not a spare")
            elif name in placed:
                used_faults.append(f"{name} is not a spare")
            else:
                used_faults.append(f"{name} is not in the layout")
        item("used list", used_faults, f"{len(used)} spares listed in {args.used}")

        faults = []
        for cell in sorted(used):
            master = plan["kinds"][kind_of[cell][1]][0]
            if layout.cells[cell]["master"] != master:
                faults.append(f"{plain(cell)} is a {layout.cells[cell]['master']}, not {master}")
        item("used masters", faults, "every used spare keeps the cell of its kind")
    unlisted = ", and is not listed as used" if args.used else ""

    def used_input(cell, pin):
        net, source = layout.driver(cell, pin)
        if net is None:
            return f"{plain(cell)}/{pin} is open"
        if source in tie_pins:
            return f"{plain(cell)}/{pin} is still on {plain(net)}"
        if source is None:
            return f"{plain(cell)}/{pin} is on {plain(net)}, which has no driver"
        return None

    # Gates: every input on the group's tie and every output open, but a
    # used gate's inputs off the ties and its output loaded
    inputs, outputs, used_gates = [], [], []
    pins = 0
    for name, group in groups.items():
        for kind, cells in group["kinds"].items():
            if plan["kinds"][kind][2]:
                continue
            for cell in cells:
                if cell in used:
                    used_gates += [fault for fault in (used_input(cell, pin) for pin in layout.inputs(cell)) if fault]
                    if not any(layout.loads.get(layout.cells[cell]["pins"].get(pin)) for pin in layout.outputs(cell)):
                        used_gates.append(f"{plain(cell)} drives no load")
                    continue
                for pin in layout.inputs(cell):
                    pins += 1
                    if not on_tie(group, cell, pin):
                        net = layout.cells[cell]["pins"].get(pin, "no net")
                        inputs.append(f"{plain(cell)}/{pin} on {plain(net)}, not on {tie_of(group)}/{plan['tie_pin']}"
                                      + unlisted)
                for pin in layout.outputs(cell):
                    net = layout.cells[cell]["pins"].get(pin)
                    if net and layout.loads.get(net):
                        outputs.append(f"{plain(cell)}/{pin} drives {plain(net)}{unlisted}")
    if not pins and not used:
        inputs.append("no spare gate input found")
    item("gate inputs", inputs, f"{pins} gate inputs on their group's tie")
    item("gate outputs", outputs, f"every {'unused ' if args.used else ''}spare gate output open")
    if args.used:
        count = sum(1 for cell in used if not plan["kinds"][kind_of[cell][1]][2])
        item("used gates", used_gates, f"{count} used gates with every input off the ties and a load")

    # The scan cells before and after a used flop must still be its
    # neighbours on the layout, since its Q joins new loads
    def scan_links(cell):
        if cell not in links:
            return [f"{plain(cell)} is in no scan chain"]
        before, after = links[cell]
        faults = []
        source, _ = layout.trace(cell, "SCD")
        if before[0] == "PIN" and source != before:
            faults.append(f"{plain(cell)}/SCD reaches {named(source)}, not port {before[1]}")
        elif before[0] != "PIN" and (source is None or source[0] != before[1]):
            faults.append(f"{plain(cell)}/SCD reaches {named(source)}, not {plain(before[1])} before it in the chain")
        if after is None:
            faults.append(f"{plain(cell)} ends its chain with no scan out")
        elif after[1] not in layout.cells:
            faults.append(f"{plain(after[1])}, next in the chain, is not in the layout")
        else:
            outputs = {(cell, pin) for pin in layout.outputs(cell)}
            scan_inputs = ["SCD"] if after[0] == "flop" else layout.inputs(after[1])
            if not any(layout.trace(after[1], pin)[0] in outputs for pin in scan_inputs):
                faults.append(f"{plain(cell)} no longer reaches {plain(after[1])}/"
                              f"{'SCD' if after[0] == 'flop' else 'its inputs'}, next in the chain")
        return faults

    # Flops: data, clock, reset, scan enable and chain
    flops = []
    for name, group in groups.items():
        for kind, cells in group["kinds"].items():
            if plan["kinds"][kind][2]:
                flops += [(group, cell) for cell in cells]
    data, clocks, resets_bad, enables, chained, used_data, used_links = [], [], [], [], [], [], []
    for group, cell in flops:
        clock = unit_clock[group["unit"]]
        mark = ", a used spare" if cell in used else ""
        if cell in used:
            fault = used_input(cell, "D")
            used_data += [fault] if fault else []
            used_links += scan_links(cell)
        elif not on_tie(group, cell, "D"):
            data.append(f"{plain(cell)}/D is not on {tie_of(group)}/{plan['tie_pin']}{unlisted}")

        source, inverted = layout.trace(cell, "CLK")
        if source and source[0] != "PIN" and "GCLK" in layout.master(source[0])["pins"]:
            clocks.append(f"{plain(cell)}/CLK behind clock gate {plain(source[0])}{mark}")
        elif source != ("PIN", clock) or inverted % 2:
            clocks.append(f"{plain(cell)}/CLK reaches {named(source)} through {inverted} inverters, "
                          f"not port {clock}{mark}")

        reset_pins = [pin for pin in ("RESET_B", "SET_B") if pin in layout.master(cell)["pins"]]
        if len(reset_pins) != 1:
            resets_bad.append(f"{plain(cell)} has no reset or set pin")
        else:
            source, inverted = layout.trace(cell, reset_pins[0])
            if source != resets[clock] or inverted % 2:
                resets_bad.append(f"{plain(cell)}/{reset_pins[0]} reaches {named(source)} through "
                                  f"{inverted} inverters, not {named(resets[clock])}{mark}")

        source, inverted = layout.trace(cell, "SCE")
        if source != ("PIN", plan["scan_enable"]) or inverted % 2:
            enables.append(f"{plain(cell)}/SCE reaches {named(source)} through {inverted} inverters, "
                           f"not port {plan['scan_enable']}{mark}")

        entry = chains.get(cell)
        if entry is None:
            chained.append(f"{plain(cell)} is in no scan chain{mark}")
        elif entry[1] != clock:
            chained.append(f"{plain(cell)} is listed on {entry[1]}, not {clock}{mark}")
        elif clock in head_clocks and entry[2]:
            chained.append(f"{plain(cell)} lies past the lockup latch of chain {entry[0]}{mark}")
    if not flops:
        data.append("no spare flop found")
    used_flops = sum(1 for _, cell in flops if cell in used)
    item("flop data", data, f"{len(flops) - used_flops} flops with D on their group's tie")
    item("flop clocks", clocks, "every flop clock from its unit's clock port, no gate between")
    item("flop resets", resets_bad, "every flop reset from its clock's reset ("
         + ", ".join(f"{clock} {named(source)}" for clock, source in resets.items()) + ")")
    item("flop scan enable", enables, f"every flop SCE from port {plan['scan_enable']}")
    item("flop chains", chained, "every flop in a chain, on its clock's side of the lockup latch")
    if args.used:
        item("used flop data", used_data, f"{used_flops} used flops with D off the ties")
        item("used scan links", used_links, f"{used_flops} used flops between their chain neighbours")

    # Reach: from every placed cell to the nearest spare left of each gate
    # kind and of each clock's flops, or from that clock's registers only.
    # Tie cells hold constants and are left out, since the macros' port 1
    # ties stand at the far corners of the macro columns.
    spares = {}
    for group in groups.values():
        for kind, cells in group["kinds"].items():
            key = unit_clock[group["unit"]] if plan["kinds"][kind][2] else kind
            spares.setdefault(key, []).extend((layout.cells[c]["x"], layout.cells[c]["y"])
                                              for c in cells if c not in used)
    registers = {}
    for cell in logic:
        if layout.is_register(cell):
            source, _ = layout.trace(cell, "CLK", gates=True)
            if source and source[0] == "PIN":
                registers.setdefault(source[1], []).append(cell)
    targets_all = [cell for cell in logic if layout.cells[cell]["master"] != plan["tie_cell"]]
    left = " left" if args.used else ""

    def nearest(cell, points):
        x, y = layout.cells[cell]["x"], layout.cells[cell]["y"]
        return min(abs(x - px) + abs(y - py) for px, py in points)

    figures = []
    for key in [kind for kind, entry in plan["kinds"].items() if not entry[2]] + \
            sorted({clock for clock in unit_clock.values()}):
        over, reach = plan["reach"]["gate" if key in plan["kinds"] else key]
        targets = targets_all if over == "cells" else registers.get(key, [])
        points = spares.get(key, [])
        if not points or not targets:
            item(f"reach {key}", [f"no spare {key}{left} or no cell to reach"], f"within {reach:g} um")
            continue
        worst_cell = max(targets, key=lambda cell: nearest(cell, points))
        worst = nearest(worst_cell, points)
        text = (f"every {'placed cell but ties' if over == 'cells' else key + ' register'} of {len(targets)} "
                f"within {reach:g} um of a spare {key}{left}, worst {worst:.0f} um at {plain(worst_cell)}")
        item(f"reach {key}", [f"{plain(worst_cell)} {worst:.0f} um away"] if worst > reach else [], text)
        figures.append(f"FIGURE spare_reach_um {key} {worst:.0f}")

    area = sum(math.prod(layout.masters[layout.cells[c]["master"]]["size"])
               for c in layout.cells if plain(c).startswith(prefix))
    count = sum(1 for c in layout.cells if plain(c).startswith(prefix))
    print(f"FIGURE spare_cells {count} ({sum(len(g['tie']) for g in groups.values())} tie cells), "
          f"{100.0 * count / max(1, len(logic)):.2f} % of {len(logic)} other placed cells")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_area_um2 {area:.1f}")
    for figure in figures:
        print(figure)

    # Spares left by group and kind
    kinds = list(plan["kinds"])
    if args.used:
        units = [unit for unit, _, _ in plan["units"]]
        ordered = sorted(groups, key=lambda name: (units.index(groups[name]["unit"]), int(name.rsplit("_", 1)[1])))
        width = max(len(name) for name in ["group"] + ordered)
        spans = [max(3, len(kind)) for kind in kinds]

        def row(label, values):
            return f"FIGURE spares_left {label:<{width}}" + "".join(f"  {value:>{span}}"
                                                                     for value, span in zip(values, spans))
        print(row("group", kinds))
        totals = [0] * len(kinds)
        for name in ordered:
            counts = [sum(1 for cell in groups[name]["kinds"].get(kind, []) if cell not in used) for kind in kinds]
            totals = [total + value for total, value in zip(totals, counts)]
            print(row(name, counts))
        print(row("all", totals))
        taken = {kind: sum(1 for cell in used if kind_of[cell][1] == kind) for kind in kinds}
        print(f"FIGURE spares_used {len(used)}: "
              + (", ".join(f"{value} {kind}" for kind, value in taken.items() if value) or "none"))

    # Reach of the spares left from the cells of the units asked for, the
    # flops of the unit's own clock only
    for unit in reach_units:
        clock = unit_clock[unit]
        targets = [cell for cell in targets_all if unit_of(plain(cell), plan["units"]) == unit]
        faults = []
        for kind in kinds:
            flop = plan["kinds"][kind][2]
            points = [(layout.cells[cell]["x"], layout.cells[cell]["y"])
                      for group in groups.values() if not flop or unit_clock[group["unit"]] == clock
                      for cell in group["kinds"].get(kind, []) if cell not in used]
            if not points or not targets:
                faults.append(f"no {kind}{left} or no cell of {unit}")
                continue
            distances = sorted((nearest(cell, points), cell) for cell in targets)
            worst, worst_cell = distances[-1]
            print(f"FIGURE spare_reach_from {unit:<8} {kind:<9} worst {worst:6.0f} um  median "
                  f"{statistics.median(distance for distance, _ in distances):6.0f} um  at {plain(worst_cell)}")
        item(f"reach from {unit}", faults, f"{len(targets)} cells of {unit} to the nearest spare{left} of each kind")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
