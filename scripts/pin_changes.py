#!/usr/bin/env python3
# ==================================================================
# pin_changes.py    pins moved by the pin plan since a release
# ==================================================================

import argparse
import os
import re
import subprocess
import sys

from pin_plan import PlanError, pin_places, read_plan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.0005
EDGE_AXIS = {"west": "y", "east": "y", "south": "x", "north": "x"}


class InputError(ValueError):
    pass


def read_die(path):
    units = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                match = re.fullmatch(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", " ".join(words))
                if not match or not units:
                    raise InputError(f"{path}: no UNITS ahead of a die from the origin")
                return int(match.group(1)) / units, int(match.group(2)) / units
    raise InputError(f"{path}: no DIEAREA")


def read_old_places(commit, path):
    try:
        shown = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"],
                               capture_output=True, text=True)
    except OSError as error:
        raise InputError(f"git cannot run: {error}")
    if shown.returncode != 0 or not shown.stdout.strip():
        raise InputError(f"git show {commit}:{path}: {shown.stderr.strip() or 'empty'}")

    places = {}
    for number, line in enumerate(shown.stdout.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[:2] == ["pin", "layer"]:
            continue
        where = f"{commit}:{path}:{number}"
        if len(words) != 6 or not all(re.fullmatch(r"-?\d+(\.\d+)?", word) for word in words[2:]):
            raise InputError(f"{where}: unread line '{line.strip()}'")
        if words[0] in places:
            raise InputError(f"{where}: {words[0]} twice")
        places[words[0]] = {"layer": words[1], "box": tuple(float(word) for word in words[2:])}
    if not places:
        raise InputError(f"{commit}:{path}: no pin")
    return places


def edge_of(name, box, die):
    edges = [edge for edge, touches in (("west", box[0] == 0), ("east", abs(box[2] - die[0]) < TOLERANCE),
                                        ("south", box[1] == 0), ("north", abs(box[3] - die[1]) < TOLERANCE))
             if touches]
    if len(edges) != 1:
        raise InputError(f"old place of {name} lies on {len(edges)} edges of the die")
    return edges[0]


def centre(box, edge):
    low, high = (box[1], box[3]) if EDGE_AXIS[edge] == "y" else (box[0], box[2])
    return (low + high) / 2


def main():
    parser = argparse.ArgumentParser(description="list the pins that the pin plan moves since a release")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="a layout of the block, for its die")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--places", required=True, help="the pin table at that commit")
    parser.add_argument("--releases", required=True, help="the releases whose pins the table holds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        die = read_die(arguments.def_path)
        plan = read_plan(arguments.plan)
        new = pin_places(plan, die)
        old = read_old_places(arguments.commit, arguments.places)
        old_edges = {name: edge_of(name, place["box"], die) for name, place in old.items()}
    except (OSError, InputError, PlanError) as error:
        print(f"FAIL  pin changes cannot be listed: {error}")
        return 1

    # Pins in plan order, then any that only the old table holds
    order = [pin for span in plan[2] for pin in span["pins"]] + sorted(set(old) - set(new))
    rows = []
    spans = {}
    for name in order:
        before, after = old.get(name), new.get(name)
        if before and after and before["layer"] == after["layer"] and \
                all(abs(a - b) <= TOLERANCE for a, b in zip(before["box"], after["box"])):
            moved = None
        elif before and after and old_edges[name] == after["edge"]:
            moved = centre(after["box"], after["edge"]) - centre(before["box"], old_edges[name])
        else:
            moved = "edge"
        span = spans.setdefault(after["span"] if after else "(none)", {"pins": 0, "moved": 0, "largest": None})
        span["pins"] += 1
        if moved is None:
            continue
        span["moved"] += 1
        if moved != "edge" and (span["largest"] is None or abs(moved) > abs(span["largest"][0])):
            span["largest"] = (moved, name)
        cells = []
        for place, edge in ((before, old_edges.get(name)), (after, after and after["edge"])):
            cells.append(f"{edge:<6} {place['layer']:<5} {EDGE_AXIS[edge]} {centre(place['box'], edge):9.3f}"
                         if place else f"{'--':<6} {'':<5} {'':<1} {'':>9}")
        rows.append(f"{name:<16}  {cells[0]}    {cells[1]}    "
                    + (f"{moved:+9.3f}" if moved != "edge" else f"{'edge':>9}"))

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/pin_changes.py from {arguments.plan} against the pins of\n"
                  f"# releases {arguments.releases} ({arguments.places} of commit {arguments.commit}); do not edit.\n"
                  f"# Centres lie along the edge in um (y on the west and east edges, x on the\n"
                  f"# south and north edges), and a move is the new centre less the old one.\n\n")
        out.write(f"{'':<16}  {'old':<24}    new\n")
        out.write(f"{'pin':<16}  {'edge':<6} {'layer':<5} {'centre':>11}    {'edge':<6} {'layer':<5} "
                  f"{'centre':>11}    {'move':>9}\n")
        out.writelines(row + "\n" for row in rows)
        out.write(f"\n{'span':<10}  {'pins':>4}  {'moved':>5}  {'largest move':>12}  pin\n")
        for name, span in spans.items():
            largest = span["largest"]
            out.write(f"{name:<10}  {span['pins']:>4}  {span['moved']:>5}  "
                      + (f"{largest[0]:+12.3f}  {largest[1]}" if largest else f"{'--':>12}") + "\n")
        total = sum(span["pins"] for span in spans.values())
        out.write(f"{'all':<10}  {total:>4}  {len(rows):>5}\n")
    print(f"pin changes: {len(rows)} of {total} pins moved since {arguments.commit}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
