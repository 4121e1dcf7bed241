#!/usr/bin/env python3
# ==================================================================
# eco_plan.py    register cones of a patched netlist
# ==================================================================
"""Reads a hierarchical gate-level netlist, flattens it with the names
that linking gives, and writes the fan-in cones of the new and changed
registers as a list of cells, connections and leaves for the ECO stage.
Registers are matched by name with the base layout; gates never are."""

import argparse
import fnmatch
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
    def __init__(self, modules, cells, top):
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
        if module.assigns:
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
# Cones
# ------------------------------------------------------------------


def direction(cells, master, pin):
    cell = cells[master]
    if pin in cell.directions:
        return cell.directions[pin]
    return cell.directions.get(pin.split("[")[0], "input")


def sequential(cells, master):
    return cells[master].sequential


def read_patterns(path):
    patterns = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.extend(line.split())
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base-names", required=True,
                        help="instance names of the base layout, one a line, registers marked 'register'")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    with open(args.netlist) as stream:
        modules = Parser(stream.read()).modules()
    design = Design(modules, cells, args.top)
    base = set()
    base_registers = set()
    with open(args.base_names) as stream:
        for line in stream:
            fields = line.split()
            if fields:
                base.add(fields[0])
                if fields[1:] == ["register"]:
                    base_registers.add(fields[0])

    # Drivers and registers
    drivers = {}
    for name, pins in design.instances.items():
        master = design.masters[name]
        for pin, net in pins.items():
            if direction(cells, master, pin) == "output" and net != ("const", 0) and net != ("const", 1):
                if net in drivers:
                    raise SystemExit(f"eco_plan: net {design.net_names[net]} has two drivers")
                drivers[net] = (name, pin)
    registers = sorted(name for name, master in design.masters.items() if sequential(cells, master))
    new = [name for name in registers if name not in base]
    patterns = read_patterns(args.registers)
    changed = []
    for pattern in patterns:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern) and name in base]
        if not matched:
            raise SystemExit(f"eco_plan: no base register matches {pattern}")
        changed.extend(name for name in matched if name not in changed)
    targets = new + changed
    missing = sorted(name for name in base_registers if name not in design.instances)

    # Fan-in, back to registers, macros, ports and constants
    new_set = set(new)
    cone = []
    in_cone = set()
    leaves = {}
    pending = []
    seen = set()

    def visit(net):
        if isinstance(net, tuple):
            leaves[net] = ("constant", str(net[1]))
            return
        if net in leaves or net in seen:
            return
        seen.add(net)
        if net in drivers:
            cell, pin = drivers[net]
            if cell in new_set:
                return
            if sequential(cells, design.masters[cell]):
                leaves[net] = ("instance", cell, pin)
                return
            if cell not in in_cone:
                in_cone.add(cell)
                cone.append(cell)
                pending.append(cell)
            return
        name = design.net_names[net]
        if design.port_directions.get(name) == "input" and design.ports.get(name) == net:
            leaves[net] = ("port", name)
            return
        raise SystemExit(f"eco_plan: net {name} has no driver")

    clock_pins = []
    for name in targets:
        master = design.masters[name]
        for pin, net in design.instances[name].items():
            if direction(cells, master, pin) != "input":
                continue
            if pin in cells[master].clocks:
                if name in new:
                    clock_pins.append((name, pin, net))
                    visit(net)
                continue
            visit(net)
    while pending:
        cell = pending.pop()
        master = design.masters[cell]
        for pin, net in design.instances[cell].items():
            if direction(cells, master, pin) == "input":
                visit(net)

    # Plan
    def net_label(net):
        if isinstance(net, tuple):
            return f"const{net[1]}"
        return design.net_names[net]

    def braced(text):
        return "{" + text + "}"

    lines = [f"# generated by flow/eco_plan.py from {args.netlist}"]
    for name in targets:
        kind = "new" if name in new else "changed"
        lines.append(f"target {braced(name)} {design.masters[name]} {kind}")
    for name in cone:
        lines.append(f"cell {braced(name)} {design.masters[name]}")
    clock_set = {(name, pin) for name, pin, _net in clock_pins}
    for name in targets + cone:
        master = design.masters[name]
        for pin, net in sorted(design.instances[name].items()):
            if (name, pin) in clock_set:
                lines.append(f"clock {braced(name)} {pin} {braced(net_label(net))}")
                continue
            if name in changed and (direction(cells, master, pin) != "input" or pin in cells[master].clocks):
                continue
            lines.append(f"pin {braced(name)} {pin} {braced(net_label(net))}")
    for net, leaf in leaves.items():
        lines.append(f"leaf {braced(net_label(net))} {leaf[0]} " + " ".join(braced(item) for item in leaf[1:]))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    counts = defaultdict(int)
    for leaf in leaves.values():
        counts[leaf[0]] += 1
    print(f"plan: {len(new)} new registers, {len(changed)} changed, {len(cone)} cone cells, "
          f"leaves {dict(counts)}")
    for name in missing:
        print(f"plan: base register {name} is not in the new netlist")
    if not targets:
        raise SystemExit("eco_plan: no new or changed register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
