#!/usr/bin/env python3
# ==================================================================
# eco_plan.py    plan of a functional ECO on a routed layout
# ==================================================================
"""Reads the patched synthesis (a hierarchical gate-level netlist,
flattened with the names that linking gives), the base layout's flat
netlist and the ECO's written change. It applies the change to the base
netlist, checks by simulation that every register, macro and output
port of the changed base then sees the same inputs as in the patched
synthesis, and writes the plan for the ECO stage: the new registers and
the cells of their fan-in that no base net already computes, the change's
cells and removed base cells, and for every other signal the base nets
that carry it. Registers, macros and ports are paired by name; gates
and nets are paired by their simulated function."""

import argparse
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False


def read_liberty(paths):
    """Pin directions, clock pins, and whether a cell holds state. A
    macro with buses counts as holding state."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        groups = []
        with open(path) as stream:
            for line in stream:
                text = line.split("/*")[0].strip()
                found = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
                if found:
                    kind = found.group(1)
                    name = found.group(2).split(",")[0].strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = LibCell(name)
                        cells[name] = cell
                    elif cell is not None and kind in ("ff", "latch", "statetable", "memory", "bus"):
                        cell.sequential = True
                    groups.append((kind, name))
                    depth += 1
                elif "{" in text:
                    groups.append(("", ""))
                    depth += 1
                elif cell is not None and groups:
                    kind, name = groups[-1]
                    found = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if found:
                        key, value = found.groups()
                        value = value.strip()
                        if key == "direction" and kind in ("pin", "bus"):
                            cell.directions[name] = value
                        elif key == "clock" and value == "true" and kind == "pin":
                            cell.clocks.add(name)
                        elif key == "function" and kind == "pin":
                            cell.functions[name] = value
                        elif key == "clock_gating_integrated_cell" and kind == "cell":
                            cell.sequential = True
                for _ in range(text.count("}")):
                    depth -= 1
                    if groups and groups.pop()[0] == "cell":
                        cell = None
    return cells


# ------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
)""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    end = len(text)
    while True:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise SystemExit(f"eco_plan: cannot read the netlist at {text[position:position + 60]!r}")
            return
        position = found.end()
        kind = found.lastgroup
        if kind == "comment":
            continue
        value = found.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
        if position >= end:
            return


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SystemExit(f"eco_plan: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                span = self.range()
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def instance(self, module, kind):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections.append((pin, expression))
        self.take(")")
        self.take(";")
        module.instances.append((kind, name, connections))

    def skip_group(self):
        level = 0
        while True:
            value = self.take()
            level += value == "("
            level -= value == ")"
            if level == 0:
                return

    def expression(self):
        """A list of terms, most significant first: (name, select) or ('const', bit)."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take() == "}":
                    return terms
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return [(name, None)]


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if any(ch in "xXzZ" for ch in digits):
        raise SystemExit(f"eco_plan: constant {text} is not 0 or 1")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(width) if width else 32
    return [("const", (number >> bit) & 1) for bit in range(width - 1, -1, -1)]


# ------------------------------------------------------------------
# Flattening
# ------------------------------------------------------------------


class Design:
    def __init__(self, modules, cells, top, layout=False):
        # A layout's netlist also holds cells without a Liberty view (taps,
        # fill) and assigns that copy nets onto output ports: both are
        # left out, since neither computes a signal.
        self.layout = layout
        self.modules = modules
        self.cells = cells
        self.net_names = []
        self.instances = {}
        self.masters = {}
        self.ports = {}
        self.port_directions = {}
        if top not in modules:
            raise SystemExit(f"eco_plan: no module {top}")
        module = modules[top]
        scope = {}
        for name in module.ports:
            for bit in self.bits(module, name):
                net = self.new_net(port_name(name, bit))
                scope[(name, bit)] = net
                self.ports[port_name(name, bit)] = net
                self.port_directions[port_name(name, bit)] = module.directions.get(name, "input")
        self.expand(module, "", scope)

    def new_net(self, name):
        self.net_names.append(name)
        return len(self.net_names) - 1

    @staticmethod
    def bits(module, name):
        span = module.ranges.get(name)
        if span is None:
            return [None]
        high, low = span
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def resolve(self, module, path, scope, terms):
        nets = []
        for name, select in terms:
            if name == "const":
                nets.append(("const", select))
                continue
            keys = [(name, select)] if select is not None else [(name, bit) for bit in self.bits(module, name)]
            for key in keys:
                if key not in scope:
                    scope[key] = self.new_net(path + port_name(*key))
                nets.append(scope[key])
        return nets

    def expand(self, module, path, scope):
        if module.assigns and not self.layout:
            raise SystemExit(f"eco_plan: {module.name} has assign statements, which a mapped netlist lacks")
        for kind, name, connections in module.instances:
            full = path + name
            if kind in self.modules:
                child = self.modules[kind]
                child_scope = {}
                for pin, expression in connections:
                    if not expression:
                        continue
                    nets = self.resolve(module, path, scope, expression)
                    bits = self.bits(child, pin)
                    if len(bits) != len(nets):
                        raise SystemExit(f"eco_plan: {full}.{pin} takes {len(bits)} bits, given {len(nets)}")
                    for bit, net in zip(bits, nets):
                        child_scope[(pin, bit)] = net
                self.expand(child, full + "/", child_scope)
                continue
            if kind not in self.cells and self.layout:
                continue
            if kind not in self.cells:
                raise SystemExit(f"eco_plan: {full} is a {kind}, which no Liberty file holds")
            pins = {}
            for pin, expression in connections:
                nets = self.resolve(module, path, scope, expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.instances[full] = pins
            self.masters[full] = kind


def port_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------


def direction(cells, master, pin):
    cell = cells[master]
    if pin in cell.directions:
        return cell.directions[pin]
    return cell.directions.get(pin.split("[")[0], "input")


def is_output(cells, master, pin):
    return direction(cells, master, pin) == "output"


def sequential(cells, master):
    return cells[master].sequential


def drivers_of(design, cells):
    drivers = {}
    for name, pins in design.instances.items():
        master = design.masters[name]
        for pin, net in pins.items():
            if is_output(cells, master, pin) and not isinstance(net, tuple):
                if net in drivers:
                    raise SystemExit(f"eco_plan: net {design.net_names[net]} has two drivers")
                drivers[net] = (name, pin)
    return drivers


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# Every net gets a signature: its value under the same random values of
# the register outputs, macro outputs and input ports in both netlists,
# which are paired by name. Five sets of values are simulated side by
# side, at one-bit densities of 1/2, 1/8, 7/8, 1/32 and 31/32, so that
# signals that are rarely 1 or rarely 0 still differ from each other.
# Equal signatures only propose a match: the ECO's netlist is proven
# equal to the patched synthesis by the sign-off command's equivalence.
SET_BITS = 2048
DENSITIES = ((1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or"))
ALL_BITS = SET_BITS * len(DENSITIES)
ONES = (1 << ALL_BITS) - 1


def leaf_value(key):
    generator = random.Random("eco_plan " + repr(key))
    value = 0
    for index, (words, kind) in enumerate(DENSITIES):
        part = generator.getrandbits(SET_BITS)
        for _ in range(words - 1):
            other = generator.getrandbits(SET_BITS)
            part = part & other if kind == "and" else part | other
        value |= part << (index * SET_BITS)
    return value


def python_function(text):
    """A Liberty function as a Python expression over the dict p."""
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda found: f'p["{found.group(1)}"]', expression)
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"^\s*0\s*$", "0", expression))
    try:
        return compile(expression, text, "eval")
    except SyntaxError:
        raise SystemExit(f"eco_plan: cannot read the Liberty function {text!r}")


class Simulation:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.drivers = drivers_of(design, cells)
        self.values = {}
        self.compiled = {}

    def key(self, net):
        if net in self.drivers:
            inst, pin = self.drivers[net]
            return ("output", inst, pin)
        return ("port", self.design.net_names[net])

    def value(self, net):
        if isinstance(net, tuple):
            return ONES if net[1] else 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.drivers:
                self.values[top] = leaf_value(self.key(top))
                stack.pop()
                continue
            inst, pin = self.drivers[top]
            master = self.design.masters[inst]
            function = self.cells[master].functions.get(pin)
            if sequential(self.cells, master) or function is None:
                self.values[top] = leaf_value(self.key(top))
                stack.pop()
                continue
            pins = self.design.instances[inst]
            waiting = [pins[name] for name in pins
                       if not is_output(self.cells, master, name) and not isinstance(pins[name], tuple)
                       and pins[name] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = python_function(function)
            inputs = {name: (ONES if net[1] else 0) if isinstance(net, tuple) else self.values[net]
                      for name, net in pins.items() if not is_output(self.cells, master, name)}
            for name in re.findall(r"[A-Za-z_]\w*", function):
                if name not in inputs:
                    raise SystemExit(f"eco_plan: {inst} ({master}) leaves pin {name} open")
            self.values[top] = eval(self.compiled[(master, pin)], {"p": inputs, "ONES": ONES}) & ONES
            stack.pop()
        return self.values[net]


# ------------------------------------------------------------------
# The written change
# ------------------------------------------------------------------

# A change file holds lines of two kinds:
#   remove INSTANCE
#   cell NAME MASTER PIN=SIGNAL ... [for VAR in FIRST..LAST]
# A signal is net:NAME (a base net as it is), d:REGISTER (the base net on
# a register's data pin), q:REGISTER (a register's output, base or new),
# pin:REGISTER/PIN (an output that takes over that register pin), or a
# plain name, which is a net of the change itself. {VAR} in a line is
# replaced by each value of its range.


class Change:
    def __init__(self, path):
        self.removed = []
        self.cells = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                values = [None]
                if "for" in words:
                    at = words.index("for")
                    found = re.fullmatch(r"(\w+)", words[at + 1]) if len(words) == at + 4 else None
                    span = re.fullmatch(r"(\d+)\.\.(\d+)", words[at + 3]) if found else None
                    if not span or words[at + 2] != "in":
                        raise SystemExit(f"eco_plan: {path}:{number}: cannot read the range")
                    variable = words[at + 1]
                    values = [(variable, value) for value in range(int(span.group(1)), int(span.group(2)) + 1)]
                    words = words[:at]
                for value in values:
                    text = words if value is None else [word.replace("{" + value[0] + "}", str(value[1])) for word in words]
                    self.line(path, number, text)

    def line(self, path, number, words):
        if words[0] == "remove" and len(words) == 2:
            self.removed.append(words[1])
        elif words[0] == "cell" and len(words) >= 4:
            pins = {}
            for word in words[3:]:
                pin, _, signal = word.partition("=")
                if not signal:
                    raise SystemExit(f"eco_plan: {path}:{number}: {word} is not PIN=SIGNAL")
                pins[pin] = signal
            self.cells.append((words[1], words[2], pins))
        else:
            raise SystemExit(f"eco_plan: {path}:{number}: unread line {' '.join(words)}")


def register_named(design, cells, name):
    """The register instance called name, with or without the suffix that
    synthesis gives a flip-flop's name."""
    if name in design.instances:
        return name
    found = [inst for inst in design.instances
             if inst.startswith(name + "$") and sequential(cells, design.masters[inst])]
    return found[0] if len(found) == 1 else None


# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

DELAY_CELLS = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")


def braced(text):
    return "{" + str(text) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the patched synthesis")
    parser.add_argument("--base", required=True, help="the base layout's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--change", required=True, help="the written change")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    with open(args.netlist) as stream:
        patched = Design(Parser(stream.read()).modules(), cells, args.top)
    with open(args.base) as stream:
        base = Design(Parser(stream.read()).modules(), cells, args.top, layout=True)
    change = Change(args.change)
    base_nets = {}
    for net, name in enumerate(base.net_names):
        base_nets.setdefault(name, net)
    base_ports = set(base.ports.values())

    def registers(design):
        return {name for name, master in design.masters.items() if sequential(cells, master)}

    patched_registers = registers(patched)
    base_registers = registers(base)
    new = sorted(name for name in patched_registers if name not in base.instances)
    lost = sorted(name for name in base_registers if name not in patched.instances
                  and not cells[base.masters[name]].clocks.isdisjoint(base.instances[name]))

    # The change applied to the base netlist, which is then simulated
    # with it. A net of the change is labelled change:NAME, a base net
    # that the change names base:NAME.
    labels = {}
    rewired = {}
    exact = set()
    for name in change.removed:
        if name not in base.instances:
            raise SystemExit(f"eco_plan: removed cell {name} is not in the base layout")
        del base.instances[name]
        del base.masters[name]
    local = {}

    def signal(text, cell):
        kind, _, rest = text.partition(":")
        if not rest:
            if text not in local:
                local[text] = base.new_net("change:" + text)
                labels[local[text]] = "change:" + text
            return local[text]
        if kind == "net":
            if rest not in base_nets:
                raise SystemExit(f"eco_plan: change cell {cell}: no base net {rest}")
            exact.add(base_nets[rest])
            labels[base_nets[rest]] = "base:" + rest
            return base_nets[rest]
        if kind == "d":
            register = register_named(base, cells, rest)
            if register is None:
                raise SystemExit(f"eco_plan: change cell {cell}: no base register {rest}")
            net = base.instances[register]["D"]
            exact.add(net)
            labels[net] = "base:" + base.net_names[net]
            return net
        if kind == "q":
            register = register_named(patched, cells, rest)
            if register is None:
                raise SystemExit(f"eco_plan: change cell {cell}: no register {rest} in the patched netlist")
            if register in base.instances:
                return base.instances[register]["Q"]
            net = base.new_net("new:" + register)
            labels[net] = patched.net_names[patched.instances[register]["Q"]]
            new_outputs[net] = register
            return net
        raise SystemExit(f"eco_plan: change cell {cell}: cannot read signal {text}")

    new_outputs = {}
    for name, master, pins in change.cells:
        if master not in cells:
            raise SystemExit(f"eco_plan: change cell {name}: no Liberty cell {master}")
        connected = {}
        for pin, text in pins.items():
            if text.startswith("pin:"):
                register, _, register_pin = text[4:].rpartition("/")
                found = register_named(base, cells, register)
                if found is None or register_pin not in base.instances[found]:
                    raise SystemExit(f"eco_plan: change cell {name}: no base pin {text[4:]}")
                net = base.new_net(f"change:{name}/{pin}")
                labels[net] = f"change:{name}/{pin}"
                base.instances[found][register_pin] = net
                rewired[(found, register_pin)] = labels[net]
                connected[pin] = net
            else:
                connected[pin] = signal(text, name)
        base.instances["change/" + name] = connected
        base.masters["change/" + name] = master

    # A new register's output stands for its patched twin in simulation
    base_sim = Simulation(base, cells)
    patched_sim = Simulation(patched, cells)
    for net, register in new_outputs.items():
        base_sim.values[net] = patched_sim.value(patched.instances[register]["Q"])

    # Every register, macro and output port of both netlists must see the
    # same inputs once the change is in
    misses = []
    for name in sorted(patched.instances):
        master = patched.masters[name]
        if not sequential(cells, master) or name not in base.instances:
            continue
        for pin, net in sorted(patched.instances[name].items()):
            if is_output(cells, master, pin) or pin in cells[master].clocks:
                continue
            if pin not in base.instances[name]:
                misses.append(f"{name}/{pin} is not connected in the base layout")
            elif base_sim.value(base.instances[name][pin]) != patched_sim.value(net):
                misses.append(f"{name}/{pin}")
    for name, net in sorted(patched.ports.items()):
        # A port that the layout drives by an assign (the scan outputs) is
        # left out
        if patched.port_directions[name] == "output" and base.ports.get(name) in base_sim.drivers:
            if base_sim.value(base.ports[name]) != patched_sim.value(net):
                misses.append(f"port {name}")
    for miss in misses[:40]:
        print(f"plan: differs after the change: {miss}")
    if misses:
        raise SystemExit(f"eco_plan: {len(misses)} inputs of registers, macros and ports differ between the "
                         f"changed base and the patched netlist")

    # Signatures of the changed base. A base net joins only where it is a
    # cell's output, not a port's own net, and a delay cell's output only
    # where no other copy exists.
    by_value = defaultdict(list)
    for net in range(len(base.net_names)):
        if net in base_sim.drivers and net not in base_ports:
            by_value[base_sim.value(net)].append(net)

    def base_candidates(value):
        nets = by_value.get(value, [])
        plain = [net for net in nets if net in labels and labels[net].startswith("change:")]
        if plain:
            return plain[:1]
        direct = [net for net in nets if not DELAY_CELLS.search(base.masters[base_sim.drivers[net][0]])]
        return direct or nets

    # Fan-in of the new registers, back to nets that the changed base
    # already computes, registers, macros, ports and constants
    patched_drivers = patched_sim.drivers
    new_set = set(new)
    cone, in_cone, leaves, pending, seen = [], set(), {}, [], set()

    def visit(net):
        if isinstance(net, tuple):
            leaves[net] = ("constant", str(net[1]))
            return
        if net in leaves or net in seen:
            return
        seen.add(net)
        if net in patched_drivers and patched_drivers[net][0] in new_set:
            return
        value = patched_sim.value(net)
        if value in (0, ONES):
            leaves[net] = ("constant", "1" if value else "0")
            return
        nets = base_candidates(value)
        if nets:
            if labels.get(nets[0], "").startswith("change:"):
                leaves[net] = ("change", labels[nets[0]])
            else:
                leaves[net] = ("net",) + tuple(base.net_names[item] for item in nets)
            return
        if net not in patched_drivers:
            raise SystemExit(f"eco_plan: {patched.net_names[net]} has no driver and no equal in the base")
        cell, pin = patched_drivers[net]
        if sequential(cells, patched.masters[cell]):
            raise SystemExit(f"eco_plan: output {cell}/{pin} has no equal in the base layout")
        if cell not in in_cone:
            in_cone.add(cell)
            cone.append(cell)
            pending.append(cell)

    clock_pins = []
    for name in new:
        master = patched.masters[name]
        for pin, net in patched.instances[name].items():
            if is_output(cells, master, pin):
                continue
            if pin in cells[master].clocks:
                clock_pins.append((name, pin, net))
                port = patched.net_names[net]
                if net in patched_drivers and patched_drivers[net][0] in new_set:
                    continue
                if patched.ports.get(port) != net:
                    raise SystemExit(f"eco_plan: clock of {name} is not a port")
                leaves[net] = ("port", port)
                continue
            visit(net)
    while pending:
        cell = pending.pop()
        master = patched.masters[cell]
        for pin, net in patched.instances[cell].items():
            if not is_output(cells, master, pin):
                visit(net)

    # The input ports that each new register reads through logic alone,
    # in the patched synthesis, for the stage's placement
    reads = []
    for name in new:
        master = patched.masters[name]
        stack = [net for pin, net in patched.instances[name].items()
                 if not is_output(cells, master, pin) and pin not in cells[master].clocks]
        visited, ports = set(), set()
        while stack:
            net = stack.pop()
            if isinstance(net, tuple) or net in visited:
                continue
            visited.add(net)
            if net in patched_drivers:
                cell, _pin = patched_drivers[net]
                cell_master = patched.masters[cell]
                if not sequential(cells, cell_master):
                    stack.extend(item for pin, item in patched.instances[cell].items()
                                 if not is_output(cells, cell_master, pin))
            elif patched.ports.get(patched.net_names[net]) == net:
                ports.add(patched.net_names[net])
        reads.extend((name, port) for port in sorted(ports))

    # A net is named by its label in the changed base where the change
    # made it, and by its patched name otherwise
    def net_label(net):
        if isinstance(net, tuple):
            return f"const{net[1]}"
        leaf = leaves.get(net)
        if leaf and leaf[0] == "change":
            return leaf[1]
        return patched.net_names[net]

    lines = [f"# generated by flow/eco_plan.py from {args.netlist}, {args.base} and {args.change}"]
    for name in new:
        lines.append(f"target {braced(name)} {patched.masters[name]} new")
    for name in sorted({register for register, _pin in rewired}):
        lines.append(f"target {braced(name)} {base.masters[name]} changed")
    for name, port in reads:
        lines.append(f"reads {braced(name)} {braced(port)}")
    for name in change.removed:
        lines.append(f"remove {braced(name)}")
    for name in cone:
        lines.append(f"cell {braced(name)} {patched.masters[name]}")
    for name, master, _pins in change.cells:
        lines.append(f"cell {braced('change/' + name)} {master} {braced(name)}")
    clock_set = {(name, pin) for name, pin, _net in clock_pins}
    for name in new + cone:
        for pin, net in sorted(patched.instances[name].items()):
            kind = "clock" if (name, pin) in clock_set else "pin"
            lines.append(f"{kind} {braced(name)} {pin} {braced(net_label(net))}")
    base_leaves = {}
    for name, _master, _pins in change.cells:
        for pin, net in sorted(base.instances["change/" + name].items()):
            if net in labels:
                label = labels[net]
                if label.startswith("base:"):
                    base_leaves[label] = ("exact", label[5:])
            else:
                label = "q:" + base.net_names[net]
                base_leaves[label] = ("net",) + tuple(base.net_names[item]
                                                      for item in base_candidates(base_sim.value(net)))
            lines.append(f"pin {braced('change/' + name)} {pin} {braced(label)}")
    for (register, pin), label in sorted(rewired.items()):
        lines.append(f"pin {braced(register)} {pin} {braced(label)}")
    for net, leaf in leaves.items():
        if leaf[0] != "change":
            lines.append(f"leaf {braced(net_label(net))} {leaf[0]} " + " ".join(braced(item) for item in leaf[1:]))
    for label, leaf in sorted(base_leaves.items()):
        lines.append(f"leaf {braced(label)} {leaf[0]} " + " ".join(braced(item) for item in leaf[1:]))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    counts = defaultdict(int)
    for leaf in list(leaves.values()) + list(base_leaves.values()):
        counts[leaf[0]] += 1
    print(f"plan: {len(new)} new registers, {len(rewired)} register pins rewired, {len(change.removed)} base cells "
          f"removed, {len(cone)} cone cells, {len(change.cells)} change cells, leaves {dict(counts)}")
    for name in lost:
        print(f"plan: base register {name} is not in the patched netlist")
    if not new and not rewired:
        raise SystemExit("eco_plan: no new register and no rewired pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
