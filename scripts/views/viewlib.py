# ==================================================================
# viewlib.py    readers and verdicts shared by the view checks
# ==================================================================

import re
import sys


class Verdicts:
    def __init__(self):
        self.failed = 0

    def check(self, ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item}  {detail}")
        if not ok:
            self.failed += 1

    def figure(self, text):
        print(f"FIGURE  {text}")

    def exit(self):
        sys.exit(1 if self.failed else 0)


def plain(name):
    """A name without Verilog, SPEF or Liberty escapes."""
    return name.replace("\\", "").strip()


def sample(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef_macro(path):
    """Size, pins and obstructions of the one macro of an abstract."""
    macro = {"name": None, "size": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    in_obs = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = (layer, *map(float, words[1:5]))
                if in_obs:
                    macro["obs"].append(rect)
                elif pin is not None:
                    pin["rects"].append(rect)
            elif key == "END":
                if len(words) == 1:
                    in_obs = False
                elif words[1] in macro["pins"]:
                    pin = None
    if macro["name"] is None:
        raise SystemExit(f"{path}: no MACRO")
    return macro


def read_cell_pins(paths):
    """Master -> {pin: use}, from cell and macro LEFs."""
    masters = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    masters[macro][pin] = "SIGNAL"
                elif words[0] == "USE" and pin:
                    masters[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


# ------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------

def expand_bits(declaration):
    """Bit names of the ports or wires in one declaration."""
    match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", declaration, re.S)
    if not match:
        return None, []
    kind, high, low, names = match.groups()
    names = [plain(name) for name in names.split(",") if name.strip()]
    if high is None:
        return kind, names
    step = 1 if int(high) >= int(low) else -1
    bits = range(int(low), int(high) + step, step) if step == 1 else range(int(low), int(high) - 1, -1)
    return kind, [f"{name}[{bit}]" for name in names for bit in bits]


def connections(text):
    """Pin -> list of nets of one instance's connection list."""
    result = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return result
        open_at = text.find("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 1
        index = open_at + 1
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        body = text[open_at + 1:index - 1].strip()
        if body.startswith("{"):
            nets = [plain(net) for net in body.strip("{}").split(",") if net.strip()]
        else:
            nets = [plain(body)] if body else []
        result[pin] = nets
        position = index


def read_netlist(path):
    """Ports by direction, instances as (cell, name, pins) and assigns."""
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module")
    netlist = {"name": module.group(1), "ports": {}, "instances": [], "assigns": []}
    statements = []
    body = module.group(3)
    start = 0
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    for statement in statements:
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            kind, bits = expand_bits(statement)
            for bit in bits:
                netlist["ports"][bit] = kind
        elif word == "wire":
            continue
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist["assigns"].append((plain(left), plain(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
            cell, name, pins = match.groups()
            netlist["instances"].append((cell, plain(name), connections(pins)))
    return netlist


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def read_def_summary(path, layer=None):
    """Die area, component masters and the special-net stripes of one layer."""
    summary = {"die": None, "masters": {}, "components": 0, "stripes": []}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                summary["die"] = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                summary["components"] += 1
                summary["masters"][words[2]] = summary["masters"].get(words[2], 0) + 1
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and layer and match.group(1) == layer:
                    width = int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if y1 == y2:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    summary["stripes"].append((net, rect))
    return summary
