#!/usr/bin/env python3
# ==================================================================
# wire_trim.py    base wiring that only reached lost pins taken off
# ==================================================================

import argparse
import re
import sys
from collections import defaultdict

from def_splice import SpliceError, section, statements

STACK = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_PREFIXES = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
                "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"


class TrimError(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------


def read_pins(path):
    """Changed nets of the join step: kind and pin shapes by role."""
    nets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TrimError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "net" and len(fields) == 3 and fields[2] in ("new", "base"):
            nets[fields[1]] = {"kind": fields[2], "pins": []}
        elif fields[0] == "pin" and len(fields) == 9 and fields[1] in nets \
                and fields[3] in ("kept", "lost", "gained"):
            box = tuple(int(value) for value in fields[5:9])
            nets[fields[1]]["pins"].append((fields[2], fields[3], fields[4], box))
        else:
            raise TrimError(f"{path}:{number}: cannot read '{line}'")
    if not nets:
        raise TrimError(f"{path}: no changed net")
    return nets


def via_layers(lines):
    """Bottom and top routing layers of the DEF's own vias."""
    layers = {}
    inside = False
    name = None
    for line in lines:
        if re.match(r"VIAS\s+\d+\s*;", line):
            inside = True
            continue
        if inside and line.strip() == "END VIAS":
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", line)
        if match and name:
            layers[name] = (match.group(1), match.group(2))
    return layers


def layers_of(via, own):
    if via in own:
        return own[via]
    for prefix, pair in VIA_PREFIXES.items():
        if via.startswith(prefix):
            return pair
    raise TrimError(f"via {via} has no known layers")


# ------------------------------------------------------------------
# Wiring as elements
# ------------------------------------------------------------------


def elements(text, own):
    """Head of a net statement, and its routing as elements: a segment
    (layer and two points), a via (two layer nodes) or a patch (one node)."""
    parts = re.split(r"(\+\s*ROUTED\b|\bNEW\b)", text)
    head = parts[0]
    found = []
    for index in range(1, len(parts), 2):
        body = parts[index + 1].rstrip().rstrip(";").strip()
        tokens = body.split()
        if not tokens:
            raise TrimError(f"empty routing element in '{text[:60]}'")
        layer = tokens[0]
        points = []
        previous = None
        for match in re.finditer(POINT, body):
            x, y = match.group(1), match.group(2)
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append(previous)
        after = re.sub(POINT, " ", body).split()[1:]
        if len(points) == 2 and not after:
            nodes = [(layer, points[0]), (layer, points[1])]
            kind = "segment"
        elif len(points) == 1 and len(after) == 1:
            bottom, top = layers_of(after[0], own)
            nodes = [(bottom, points[0]), (top, points[0])]
            kind = "via"
        elif len(points) == 1 and after and after[0] == "RECT":
            nodes = [(layer, points[0])]
            kind = "patch"
        else:
            raise TrimError(f"cannot read routing element '{body}'")
        found.append({"text": body, "kind": kind, "nodes": nodes})
    return head, found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def trim(net, routing, pins):
    """Takes off, leaf by leaf, the elements that lead only to lost pins."""
    kept_boxes = [(layer, box) for _, role, layer, box in pins if role != "lost"]
    lost_boxes = [(layer, box) for _, role, layer, box in pins if role == "lost"]

    def at_kept(node):
        return any(layer == node[0] and inside(node[1], box) for layer, box in kept_boxes)

    def touching(node, alive):
        result = []
        for index in alive:
            element = routing[index]
            if node in element["nodes"]:
                result.append(index)
            elif element["kind"] == "segment" and element["nodes"][0][0] == node[0]:
                (x1, y1), (x2, y2) = element["nodes"][0][1], element["nodes"][1][1]
                x, y = node[1]
                if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    result.append(index)
        return result

    alive = set(range(len(routing)))
    starts = [node for element in routing for node in element["nodes"]
              if any(layer == node[0] and inside(node[1], box) for layer, box in lost_boxes)]
    for node in starts:
        while not at_kept(node):
            touched = touching(node, alive)
            if len(touched) != 1:
                break
            element = routing[touched[0]]
            if node not in element["nodes"] or any(at_kept(other) for other in element["nodes"]):
                break
            alive.discard(touched[0])
            others = [other for other in element["nodes"] if other != node]
            if not others:
                break
            node = others[0]

    # A patch whose node no other element reaches goes with it
    for index in list(alive):
        if routing[index]["kind"] == "patch":
            node = routing[index]["nodes"][0]
            if all(other == index or node not in routing[other]["nodes"] for other in alive):
                alive.discard(index)
    return sorted(alive)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Take off the wiring of changed base nets that only reached lost pins.")
    parser.add_argument("--def", dest="layout", required=True, help="joined DEF")
    parser.add_argument("--pins", required=True, help="changed pins of the join step")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        nets = read_pins(arguments.pins)
        try:
            lines = open(arguments.layout).read().split("\n")
        except OSError as error:
            raise TrimError(f"{arguments.layout}: {error.strerror}")
        own = via_layers(lines)
        nets_at = {name: (first, last) for name, first, last
                   in statements(lines, *section(lines, "NETS", arguments.layout), arguments.layout)}
        replaced = {}
        removed_total = defaultdict(int)
        for net, entry in nets.items():
            if net not in nets_at:
                raise TrimError(f"{arguments.layout}: no net {net}")
            first, last = nets_at[net]
            text = "\n".join(lines[first:last + 1])
            head, routing = elements(text, own)
            if entry["kind"] == "new":
                if routing:
                    raise TrimError(f"new net {net} is routed already")
                continue
            if not routing:
                raise TrimError(f"base net {net} has no routing")
            # A net left with one pin keeps no wiring, and is routed whole
            kept = {name for name, role, _, _ in entry["pins"] if role == "kept"}
            alive = trim(net, routing, entry["pins"]) if len(kept) > 1 else []
            removed = defaultdict(int)
            for index in set(range(len(routing))) - set(alive):
                element = routing[index]
                layer = element["nodes"][0][0] if element["kind"] != "via" else element["text"].split()[-1]
                removed[layer] += 1
                removed_total[layer] += 1
            body = []
            for position, index in enumerate(alive):
                prefix = "+ ROUTED" if position == 0 else "  NEW"
                body.append(f"      {prefix} {routing[index]['text']}")
            statement = head.rstrip()
            if body:
                statement += "\n" + "\n".join(body)
            replaced[first] = (last, statement + " ;")
            print(f"net   {net:40s} {len(routing) - len(alive):4d} of {len(routing):4d} elements taken off  "
                  + " ".join(f"{layer} {count}" for layer, count in sorted(removed.items())))

        output = []
        index = 0
        while index < len(lines):
            if index in replaced:
                last, statement = replaced[index]
                output.append(statement)
                index = last + 1
                continue
            output.append(lines[index])
            index += 1
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(output))
    except (TrimError, SpliceError) as error:
        print(f"FAIL  trim          {error}")
        return 1
    print(f"PASS  trim          {len(replaced)} base nets trimmed, elements taken off: "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(removed_total.items())) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
