#!/usr/bin/env python3
# ==================================================================
# check_pins.py    layout pins against the block's pin plan
# ==================================================================

import argparse
import re
import sys

from pin_plan import PlanError, pin_places, read_plan

DRC_REACH = 1.0

# Pin shape corners under each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGE_AXIS = {"west": "y", "east": "y", "south": "x", "north": "x"}


class InputError(ValueError):
    pass


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------


def integer(word, where):
    if not re.fullmatch(r"-?\d+", word):
        raise InputError(f"{where}: '{word}' is no integer")
    return int(word)


def point(words, index, where):
    if len(words) < index + 4 or words[index] != "(" or words[index + 3] != ")":
        raise InputError(f"{where}: no point at '{' '.join(words[index:index + 4])}'")
    return integer(words[index + 1], where), integer(words[index + 2], where)


def read_pin(statement, where):
    try:
        return read_pin_words(statement.split(), where)
    except IndexError:
        raise InputError(f"{where}: pin statement cut short '{statement.strip()[:60]}'")


def read_pin_words(words, where):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{where}: unread pin statement '{' '.join(words)[:60]}'")
    pin = {"name": words[1], "special": False, "use": "SIGNAL", "shapes": [], "unplaced": 0}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{where}: pin {pin['name']}: unread word '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION"):
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(words, index, where)
            high = point(words, index + 4, where)
            index += 8
            ports[-1]["shapes"].append((layer, low, high))
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = point(words, index, where)
            orient = words[index + 4] if index + 4 < len(words) else None
            if orient not in ORIENT:
                raise InputError(f"{where}: pin {pin['name']}: orientation '{orient}'")
            ports[-1]["place"] = (origin, orient)
            index += 5
        else:
            raise InputError(f"{where}: pin {pin['name']}: unread keyword '{key}'")

    for port in ports:
        if not port["place"]:
            pin["unplaced"] += len(port["shapes"])
            continue
        (x, y), orient = port["place"]
        for layer, low, high in port["shapes"]:
            corners = [ORIENT[orient](*low), ORIENT[orient](*high)]
            xs = sorted(x + corner[0] for corner in corners)
            ys = sorted(y + corner[1] for corner in corners)
            pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return pin


def read_def(path):
    layout = {"units": None, "die": None, "tracks": {}, "pins": {}}
    pins_declared = None
    section = None
    statement = ""
    start = None
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            where = f"{path}:{line_number}"
            words = line.split()
            if section == "pins":
                if words[:2] == ["END", "PINS"]:
                    if statement.strip():
                        raise InputError(f"{where}: pin statement without its ';'")
                    break
                if not statement.strip():
                    start = line_number
                statement += line
                while ";" in statement:
                    text, statement = statement.split(";", 1)
                    pin = read_pin(text, f"{path}:{start}")
                    if pin["name"] in layout["pins"]:
                        raise InputError(f"{path}:{start}: pin {pin['name']} twice")
                    layout["pins"][pin["name"]] = pin
                    start = line_number
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = integer(words[3], where)
            elif words[:1] == ["DIEAREA"]:
                if len(words) != 10 or words[9] != ";":
                    raise InputError(f"{where}: the die is no rectangle")
                low, high = point(words, 1, where), point(words, 5, where)
                if low != (0, 0):
                    raise InputError(f"{where}: the die does not start at the origin")
                layout["die"] = high
            elif words[:1] == ["TRACKS"]:
                match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? "
                                     r"LAYER ([\w ]+) ;", " ".join(words))
                if not match:
                    raise InputError(f"{where}: unread TRACKS statement")
                axis, first, count, step, layers = match.groups()
                for layer in layers.split():
                    layout["tracks"][(layer, axis.lower())] = (int(first), int(count), int(step))
            elif words[:1] == ["PINS"]:
                pins_declared = integer(words[1], where)
                section = "pins"
        else:
            raise InputError(f"{path}: no PINS section, or no END PINS")

    if not layout["units"] or not layout["die"]:
        raise InputError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    if pins_declared != len(layout["pins"]):
        raise InputError(f"{path}: PINS {pins_declared} declared, {len(layout['pins'])} read")
    return layout


def edges_of(box, die):
    edges = []
    if box[0] == 0:
        edges.append("west")
    if box[2] == die[0]:
        edges.append("east")
    if box[1] == 0:
        edges.append("south")
    if box[3] == die[1]:
        edges.append("north")
    return edges


def along(box, edge):
    """Low and high coordinate of a shape along an edge, in DEF units."""
    return (box[1], box[3]) if EDGE_AXIS[edge] == "y" else (box[0], box[2])


# ------------------------------------------------------------------
# Router DRC report
# ------------------------------------------------------------------

DECIMAL = r"(-?\d+(?:\.\d+)?)"
BBOX = re.compile(rf"bbox = \({DECIMAL}, {DECIMAL}\) - \({DECIMAL}, {DECIMAL}\) on Layer (\S+)")


# The router leaves its report empty when it finds no marker, so an
# empty file reads as none
def read_drc(path):
    markers = []
    marker = None
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            text = line.strip()
            where = f"{path}:{line_number}"
            if not text:
                continue
            if text.startswith("violation type: "):
                if marker:
                    raise InputError(f"{where}: marker of line {marker['line']} has no bbox")
                marker = {"type": text[16:].strip(), "srcs": None, "line": line_number}
            elif text.startswith("srcs:") and marker and marker["srcs"] is None:
                marker["srcs"] = text[5:].strip()
            elif BBOX.fullmatch(text) and marker:
                values = BBOX.fullmatch(text).groups()
                marker["box"] = tuple(float(value) for value in values[:4])
                marker["layer"] = values[4]
                markers.append(marker)
                marker = None
            else:
                raise InputError(f"{where}: unread line '{text[:60]}'")
    if marker:
        raise InputError(f"{path}: marker of line {marker['line']} has no bbox")
    return markers


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, problems, passed, failed):
        print(f"{'FAIL' if problems else 'PASS'}  {name:<12} {failed if problems else passed}")
        for problem in problems:
            print(f"      {problem}")
        if problems:
            self.failed += 1


def check_shapes(layout, places, report):
    units = layout["units"]
    signals = {name: pin for name, pin in layout["pins"].items()
               if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name, place in sorted(places.items()):
        pin = signals.get(name)
        planned = tuple(round(value * units) for value in place["box"])
        if pin is None:
            problems.append(f"{name}: not in the layout")
        elif pin["unplaced"] or len(pin["shapes"]) != 1:
            problems.append(f"{name}: {len(pin['shapes'])} placed shapes, {pin['unplaced']} unplaced")
        elif pin["shapes"][0] != (place["layer"], planned):
            layer, box = pin["shapes"][0]
            problems.append(f"{name}: {layer} {' '.join(f'{v / units:.3f}' for v in box)}, planned "
                            f"{place['layer']} {' '.join(f'{v:.3f}' for v in place['box'])}")
    extra = sorted(set(signals) - set(places))
    problems += [f"{name}: a signal pin that the plan lacks" for name in extra]
    wrong = len(problems) - len(extra)
    text = (f"{len(places) - wrong} of {len(places)} planned pins on their layer at their corners, "
            f"{len(extra)} signal pins outside the plan")
    report.item("pins", problems, text, text)


def check_order(layout, plan, report):
    units = layout["units"]
    grids, _, spans = plan
    die = layout["die"]
    pins = layout["pins"]
    problems = []
    count = 0
    for span in spans:
        step = 2 * span["pitch"] * round(grids[span["layer"]][2] * units)
        previous = None
        for name in span["pins"]:
            pin = pins.get(name)
            if not pin or len(pin["shapes"]) != 1:
                problems.append(f"{span['span']}: {name} has no single shape to judge")
                previous = None
                continue
            box = pin["shapes"][0][1]
            if span["edge"] not in edges_of(box, die):
                problems.append(f"{span['span']}: {name} is off the {span['edge']} edge")
                previous = None
                continue
            low, high = along(box, span["edge"])
            centre = low + high
            if previous and centre - previous[1] != step:
                problems.append(f"{span['span']}: {previous[0]} to {name} "
                                f"{(centre - previous[1]) / 2 / units:+.3f} um, {step / 2 / units:+.3f} um planned")
            previous = (name, centre)
            count += 1
    report.item("order", problems, f"{count} pins of {len(spans)} spans in plan order, "
                                   f"each at its span's pitch along its edge",
                f"{len(problems)} steps between neighbours of a span off its order or pitch")


def check_tracks(layout, plan, report):
    units = layout["units"]
    grids, _, _ = plan
    die = layout["die"]
    problems = []
    for layer, (axis, offset, pitch) in sorted(grids.items()):
        tracks = layout["tracks"].get((layer, axis))
        planned = (round(offset * units), round(pitch * units))
        if not tracks or tracks[0::2] != planned:
            problems.append(f"plan grid {layer} {axis} {offset} {pitch} against TRACKS {tracks}")
    count = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            edges = edges_of(box, die)
            if len(edges) != 1:
                problems.append(f"{name}: on {len(edges)} edges")
                continue
            axis = EDGE_AXIS[edges[0]]
            tracks = layout["tracks"].get((layer, axis))
            if not tracks:
                problems.append(f"{name}: no {layer} {axis} tracks in the layout")
                continue
            first, track_count, step = tracks
            low, high = along(box, edges[0])
            offset = low + high - 2 * first
            if offset % (2 * step) or not 0 <= offset // (2 * step) < track_count:
                problems.append(f"{name}: {layer} centre {axis} {(low + high) / 2 / units:.4f} um is off "
                                f"the tracks {first / units:g} + k x {step / units:g}")
                continue
            count += 1
    used = ", ".join(f"{layer} {axis}" for layer, (axis, _, _) in sorted(grids.items()))
    report.item("tracks", problems, f"{count} signal pin centres on the layout's {used} tracks, "
                                    f"which equal the plan's grid lines",
                f"{len(problems)} pin centres off the layout's tracks or grid lines unlike the plan's")


def check_clock_room(layout, plan, report):
    units = layout["units"]
    grids, _, spans = plan
    die = layout["die"]
    problems = []
    notes = []
    for span in spans:
        if span["free"] <= 0:
            continue
        pitch = round(grids[span["layer"]][2] * units)
        reach = (2 * span["free"] + 1) * pitch
        for clock in span["pins"]:
            pin = layout["pins"].get(clock)
            if not pin or len(pin["shapes"]) != 1:
                problems.append(f"{clock}: no single shape to judge")
                continue
            box = pin["shapes"][0][1]
            if span["edge"] not in edges_of(box, die):
                problems.append(f"{clock}: off the {span['edge']} edge")
                continue
            low, high = along(box, span["edge"])
            centre = low + high
            nearest = {}
            for name, other in layout["pins"].items():
                if name == clock or other["special"] or other["use"] in ("POWER", "GROUND"):
                    continue
                for layer, shape in other["shapes"]:
                    if span["edge"] not in edges_of(shape, die):
                        continue
                    other_low, other_high = along(shape, span["edge"])
                    distance = abs(other_low + other_high - centre) / 2 / pitch
                    side = "below" if other_low + other_high < centre else "above"
                    if side not in nearest or distance < nearest[side][0]:
                        nearest[side] = (distance, name)
                    if 2 * other_high > centre - reach and 2 * other_low < centre + reach:
                        problems.append(f"{clock}: {name} ({layer}) {distance:.1f} tracks away, "
                                        f"within its {span['free']} free tracks")
            notes.append(f"{clock} " + " and ".join(f"{nearest[side][0]:.0f} tracks to {nearest[side][1]} {side}"
                                                     for side in ("below", "above") if side in nearest))
    report.item("clock room", problems, f"{', '.join(notes)}; no signal pin within the free tracks",
                f"{len(problems)} signal pins within the free tracks of a clock pin")


def check_drc(layout, markers, path, report):
    units = layout["units"]
    shapes = [(name, layer, tuple(value / units for value in box)) for name, pin in layout["pins"].items()
              if not pin["special"] and pin["use"] not in ("POWER", "GROUND") for layer, box in pin["shapes"]]
    problems = []
    for marker in markers:
        for name, layer, box in shapes:
            distance = gap(marker["box"], box)
            if distance <= DRC_REACH:
                problems.append(f"{marker['type']} on {marker['layer']} at "
                                f"{' '.join(f'{v:.3f}' for v in marker['box'])}, {distance:.3f} um from "
                                f"{name} ({layer}), report line {marker['line']}")
    report.item("drc", problems, f"{len(markers)} markers in {path}, none within {DRC_REACH:g} um of "
                                 f"the {len(shapes)} signal pin shapes",
                f"{len(problems)} markers of {len(markers)} in {path} within {DRC_REACH:g} um of a pin")


def main():
    parser = argparse.ArgumentParser(description="check a layout's pins against the pin plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--drc", help="the router's DRC report of the layout")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_path)
        units = layout["units"]
        plan = read_plan(arguments.plan)
        places = pin_places(plan, (layout["die"][0] / units, layout["die"][1] / units))
        markers = read_drc(arguments.drc) if arguments.drc else None
    except (OSError, InputError, PlanError) as error:
        print(f"FAIL  input        {error}")
        return 1

    report = Report()
    check_shapes(layout, places, report)
    check_order(layout, plan, report)
    check_tracks(layout, plan, report)
    check_clock_room(layout, plan, report)
    if markers is not None:
        check_drc(layout, markers, arguments.drc, report)

    if report.failed:
        print(f"check_pins: {report.failed} items failed")
        return 1
    print("check_pins: every item passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
