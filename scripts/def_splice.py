#!/usr/bin/env python3
# ==================================================================
# def_splice.py    routed nets of one DEF spliced into another
# ==================================================================

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise SpliceError(f"{path}: {error.strerror}")


def section(lines, name, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"{path}: no {name} section")
    return start, end


def statements(lines, start, end, path):
    """Statements of a section as (name, first line, last line)."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if not match:
            raise SpliceError(f"{path}:{index + 1}: cannot read '{line.strip()}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1}: statement of {match.group(1)} has no end")
        found.append((match.group(1), first, index))
        index += 1
    return found


def connections(text):
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE)\b", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


# Wire length by layer and via count of one net's routing
def routing_figures(text, dbu):
    lengths = {}
    vias = 0
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        after = part.split(")")[-1].split()
        if after and not after[0].startswith(("+", "RECT", "VIRTUAL")):
            vias += 1
    return {layer: value / dbu for layer, value in lengths.items()}, vias


def wiring_lines(text):
    """One net's routing as paths of points, vias and patches."""
    lines = []
    for part in re.split(r"\+\s*ROUTED\b|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", part.replace(";", " "))
        if not tokens:
            raise SpliceError("an empty routing statement")
        lines.append(f"path {tokens[0]}")
        index = 1
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise SpliceError(f"a point of {len(values)} values in '{part.strip()}'")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                lines.append(f"point {x} {y}" + (f" {int(values[2])}" if len(values) == 3 else ""))
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise SpliceError(f"a patch that cannot be read in '{part.strip()}'")
                lines.append("rect " + " ".join(tokens[index + 2:index + 6]))
                index += 7
            elif re.match(r"^[A-Za-z_][\w\[\]\\.]*$", token) and previous is not None:
                lines.append(f"via {token}")
                index += 1
            else:
                raise SpliceError(f"'{token}' cannot be read in '{part.strip()}'")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Splice the routing of listed nets from one DEF into another.")
    parser.add_argument("--def", dest="target", required=True, help="DEF whose listed nets are unrouted")
    parser.add_argument("--routed", required=True, help="DEF that holds the listed nets' routing")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--branches", help="file of routed nets, each with the net whose wiring it extends")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wired", help="file to list the nets that gained wiring, one a line")
    parser.add_argument("--wiring", help="file to write the listed nets' whole wiring to, path by path")
    arguments = parser.parse_args()

    try:
        names = [line.strip() for line in read_lines(arguments.nets) if line.strip()]
        if not names:
            raise SpliceError(f"{arguments.nets}: no net listed")
        target = read_lines(arguments.target)
        routed = read_lines(arguments.routed)
        units = [re.match(r"UNITS DISTANCE MICRONS (\d+)", line) for line in target]
        units = [match for match in units if match]
        if not units:
            raise SpliceError(f"{arguments.target}: no UNITS line")
        dbu = int(units[0].group(1))

        # Vias that the routing uses and the target lacks are added
        target_vias = section(target, "VIAS", arguments.target)
        routed_vias = section(routed, "VIAS", arguments.routed)
        have = {name: "\n".join(target[first:last + 1])
                for name, first, last in statements(target, *target_vias, arguments.target)}
        extra = []
        for name, first, last in statements(routed, *routed_vias, arguments.routed):
            text = "\n".join(routed[first:last + 1])
            if name in have and have[name] != text:
                raise SpliceError(f"via {name} differs between the two DEFs")
            if name not in have:
                extra.append(text)

        target_nets = section(target, "NETS", arguments.target)
        routed_nets = section(routed, "NETS", arguments.routed)
        routed_found = {name: "\n".join(routed[first:last + 1])
                        for name, first, last in statements(routed, *routed_nets, arguments.routed)}
        branches = {}
        if arguments.branches:
            for line in read_lines(arguments.branches):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or fields[1] not in names:
                    raise SpliceError(f"{arguments.branches}: cannot read '{line}'")
                branches[fields[1]] = fields[0]

        replace = {}
        for name, first, last in statements(target, *target_nets, arguments.target):
            if name in names:
                if name in replace:
                    raise SpliceError(f"{arguments.target}: net {name} is given twice")
                replace[name] = (first, last)
        spliced = {}
        added = {}
        for name in names:
            if name not in replace:
                raise SpliceError(f"{arguments.target}: no net {name}")
            first, last = replace[name]
            old = "\n".join(target[first:last + 1])
            source = branches.get(name, name)
            if name not in branches and re.search(r"\+\s*ROUTED\b", old):
                continue
            if source not in routed_found:
                raise SpliceError(f"{arguments.routed}: no net {source}")
            new = routed_found[source]
            if not re.search(r"\+\s*ROUTED\b", new):
                raise SpliceError(f"{arguments.routed}: net {source} has no routing")
            added[name] = new
            if name in branches:
                # The branch's wiring follows the base net's own
                if not set(connections(new)) <= set(connections(old)):
                    raise SpliceError(f"branch {source} joins pins that {name} lacks")
                wiring = re.split(r"\+\s*ROUTED\b", new, maxsplit=1)[1].rstrip().rstrip(";").rstrip()
                body = old.rstrip().rstrip(";").rstrip()
                joiner = "\n      NEW" if re.search(r"\+\s*ROUTED\b", old) else "\n      + ROUTED"
                spliced[name] = body + joiner + wiring + " ;"
            else:
                if connections(old) != connections(new):
                    raise SpliceError(f"net {name} joins other pins in the two DEFs")
                if re.search(r"\+\s*ROUTED\b", old):
                    raise SpliceError(f"{arguments.target}: net {name} is routed already")
                spliced[name] = new
        replace_all = dict(replace)
        replace = {name: place for name, place in replace.items() if name in spliced}

        output = []
        index = 0
        starts = {first: (name, last) for name, (first, last) in replace.items()}
        while index < len(target):
            if index == target_vias[0] and extra:
                count = int(re.match(r"VIAS\s+(\d+)", target[index]).group(1)) + len(extra)
                output.append(f"VIAS {count} ;")
                output.extend(target[index + 1:target_vias[1]])
                output.extend(extra)
                index = target_vias[1]
                continue
            if index in starts:
                name, last = starts[index]
                output.append(spliced[name])
                index = last + 1
                continue
            output.append(target[index])
            index += 1
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(output))
    except SpliceError as error:
        print(f"FAIL  splice        {error}")
        return 1

    totals = {}
    for name in names:
        if name not in added:
            print(f"net   {name:40s} base wiring kept, nothing added")
            continue
        lengths, vias = routing_figures(added[name], dbu)
        for layer, value in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + value
        how = f"branch {branches[name]}" if name in branches else "whole"
        print(f"net   {name:40s} {sum(lengths.values()):8.1f} um  {vias:3d} vias  {how:22s} "
              + " ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items())))
    if arguments.wiring:
        try:
            with open(arguments.wiring, "w") as handle:
                for name in names:
                    handle.write(f"net {name}\n")
                    text = spliced.get(name, "\n".join(target[replace_all[name][0]:replace_all[name][1] + 1]))
                    for line in wiring_lines(text):
                        handle.write(line + "\n")
        except SpliceError as error:
            print(f"FAIL  splice        {error}")
            return 1
    if arguments.wired:
        with open(arguments.wired, "w") as handle:
            handle.write("".join(f"{name}\n" for name in names if name in added))
    print(f"PASS  splice        {len(names)} nets, {len(added)} with new wiring, {sum(totals.values()):.1f} um, "
          + ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(totals.items()))
          + f"; {len(extra)} vias defined anew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
