#!/usr/bin/env python3
# ==================================================================
# stage_drift.py    stage setup drift split by cause
# ==================================================================

import argparse
import re
import sys
from collections import defaultdict

from stage_margins import percentile, read_margins

# Times that must agree, such as the parts and the drift, in ns
TOLERANCE = 0.001

# Hold repair names each buffer it inserts holdN
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

PARTS = [
    ("clock", "clock (capture - launch, CRPR)"),
    ("hold", "inserted hold cells"),
    ("inserted", "other inserted cells"),
    ("resized", "resized cells"),
    ("same", "same cells and nets"),
    ("check", "check time"),
]
GROUPED = [
    ("clock_part", "part 1: clock", ["clock"]),
    ("cells_part", "part 2: inserted and resized cells", ["hold", "inserted", "resized"]),
    ("same_part", "part 3: same cells and check time", ["same", "check"]),
]
TABLE_ROWS = 12

# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------


class Path:
    pass


class Stage:
    def __init__(self, name, paths, cells):
        self.name = name
        self.paths = paths
        self.cells = cells
        self.delays = cell_delays(paths)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is not a number") from None


def name(text):
    # Timers differ in how they escape brackets in a name
    return text.replace("\\", "")


# Line kinds, their word counts and the kinds that may follow each
WORDS = {"end": 7, "start": 5, "capture": 5, "point": 5, "cell": 3, "endpoints": 2}
FOLLOWS = {
    None: {"end"},
    "end": {"start"},
    "start": {"capture"},
    "capture": {"point"},
    "point": {"point", "end", "cell", "endpoints"},
    "cell": {"cell", "endpoints"},
    "endpoints": set(),
}


def read_stage(stage, path_name):
    """Reads one stage's paths and cells. Every line must be understood,
    and the count at the end must match the paths read."""
    paths = {}
    cells = {}
    previous = None
    closing = None
    for count, line in enumerate(open(path_name), 1):
        where = f"{path_name}:{count}"
        words = line.split()
        if words and words[0].startswith("#") and previous is None:
            continue
        kind = words[0] if words else ""
        if WORDS.get(kind) != len(words):
            raise ValueError(f"{where}: unread line '{line.strip()}'")
        if kind not in FOLLOWS[previous]:
            raise ValueError(f"{where}: '{kind}' line after '{previous}'")
        previous = kind

        if kind == "end":
            path = Path()
            path.endpoint = name(words[1])
            path.role = words[2]
            if not re.fullmatch(r"[a-z_]+", path.role) or re.search("hold|removal", path.role):
                raise ValueError(f"{where}: '{path.role}' is no setup-type check")
            path.slack, path.arrival, path.required, path.check = (number(word, where) for word in words[3:7])
            path.points = []
            if path.endpoint in paths:
                raise ValueError(f"{where}: endpoint {path.endpoint} read twice")
            if abs(path.required - path.arrival - path.slack) > TOLERANCE:
                raise ValueError(f"{where}: slack is not required time less arrival")
            paths[path.endpoint] = path
        elif kind == "start":
            path.start = name(words[1])
            path.launch_kind = words[2]
            if path.launch_kind not in ("clock", "port", "zero"):
                raise ValueError(f"{where}: unknown launch '{words[2]}'")
            path.launch, path.source_latency = (number(word, where) for word in words[3:5])
        elif kind == "capture":
            path.capture_pin = name(words[1])
            path.capture_arrival = None if words[2] == "-" else number(words[2], where)
            path.target_delay, path.crpr = (number(word, where) for word in words[3:5])
        elif kind == "point":
            pin, instance, master = (name(word) for word in words[1:4])
            path.points.append((pin, instance, master, number(words[4], where)))
        elif kind == "cell":
            cells[name(words[1])] = name(words[2])
        else:
            if not words[1].isdigit():
                raise ValueError(f"{where}: '{words[1]}' is no endpoint count")
            closing = int(words[1])

    if closing is None:
        raise ValueError(f"{path_name}: no endpoint count at the end, the file is cut short")
    if closing != len(paths):
        raise ValueError(f"{path_name}: {len(paths)} paths read, the file counts {closing}")
    if not cells:
        raise ValueError(f"{path_name}: no cell list")
    for path in paths.values():
        finish(path, path_name)
    return Stage(stage, paths, cells)


def finish(path, path_name):
    """Derives the clock and data terms of a path in the frame of its
    points, which a path delay that ignores clock latency can shift."""
    where = f"{path_name}: path to {path.endpoint}"
    if path.points[-1][0] != path.endpoint or path.points[0][0] != path.start:
        raise ValueError(f"{where} does not run from its startpoint to its endpoint")
    path.data = sum(point[3] for point in path.points)
    if path.data < -TOLERANCE:
        raise ValueError(f"{where} has a negative data path delay {path.data:.4f} ns")
    offset = path.launch + path.data - path.arrival
    path.capture = path.required + path.check + offset
    path.clock = path.capture - path.launch
    path.shifted = abs(offset) > TOLERANCE
    path.delays = defaultdict(float)
    path.pins = defaultdict(list)
    for pin, instance, master, delay in path.points:
        if instance != "-":
            path.delays[instance] += delay
            path.pins[instance].append(pin)


def cell_delays(paths):
    """The largest delay of each cell through the same pins on any path,
    for a resized cell that is not on the other stage's path."""
    delays = {}
    for path in paths.values():
        for instance, delay in path.delays.items():
            key = (instance, tuple(path.pins[instance]))
            delays[key] = max(delay, delays.get(key, delay))
    return delays


# ------------------------------------------------------------------
# Drift split
# ------------------------------------------------------------------


def split(stage_path, stage, routed_path, routed_cells):
    """Splits the slack an endpoint loses from a stage to routed
    extraction, each part positive where slack is lost. Also returns the
    number of resized cells that the stage never timed on those pins."""
    parts = dict.fromkeys((part for part, _ in PARTS), 0.0)
    parts["clock"] = stage_path.clock - routed_path.clock
    parts["check"] = routed_path.check - stage_path.check

    # A cell on the routed path that the stage lacked counts whole. One
    # with another master counts by its change: against the stage path,
    # else against another stage path through the same pins, else whole.
    untimed = 0
    for instance, delay in routed_path.delays.items():
        before = stage.cells.get(instance)
        if before is None:
            parts["hold" if HOLD_NAME.search(instance) else "inserted"] += delay
        elif before != routed_cells.get(instance):
            if instance in stage_path.delays:
                delay -= stage_path.delays[instance]
            elif (instance, tuple(routed_path.pins[instance])) in stage.delays:
                delay -= stage.delays[(instance, tuple(routed_path.pins[instance]))]
            else:
                untimed += 1
            parts["resized"] += delay
    changed = parts["hold"] + parts["inserted"] + parts["resized"]
    parts["same"] = routed_path.data - stage_path.data - changed

    drift = stage_path.slack - routed_path.slack
    if abs(sum(parts.values()) - drift) > TOLERANCE:
        raise ValueError(f"parts of {routed_path.endpoint} sum to {sum(parts.values()):+.4f} ns, "
                         f"its drift is {drift:+.4f} ns")
    return drift, parts, untimed


def endpoint_class(path, cells):
    pin = path.endpoint.rsplit("/", 1)[-1] if "/" in path.endpoint else path.endpoint
    instance = path.points[-1][1]
    if instance == "-":
        return "output port"
    if "sram" in cells.get(instance, ""):
        return "macro " + re.sub(r"\[\d+\]$", "", pin)
    if path.role == "recovery":
        return "recovery " + pin
    if pin == "GATE":
        return "clock gate GATE"
    return pin


def block(path):
    instance = path.points[-1][1]
    if instance == "-":
        return "(ports)"
    levels = instance.split("/")[:-1]
    return "/".join(levels[:2]) if levels else "(top)"


# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------


def summary(stage, margin, rows):
    """Worst, 99.9th percentile and count over the margin of each part,
    of the three parts and of the drift."""
    print(f"drift  {stage:<6} {'part':<34} {'worst':>8} {'99.9th':>8} {'over':>6}")
    series = [(label, part, [row[1][part] for row in rows.values()]) for part, label in PARTS]
    series += [(label, group, [sum(row[1][part] for part in parts) for row in rows.values()])
               for group, label, parts in GROUPED]
    series.append(("total drift", "total", [row[0] for row in rows.values()]))
    for label, key, values in series:
        print(f"drift  {stage:<6} {label:<34} {max(values):+8.3f} {percentile(values, 0.999):+8.3f} "
              f"{sum(value > margin for value in values):>6}")
    for _, key, values in series[len(PARTS):]:
        print(f"FIGURE drift_{stage}_{key}_worst_ns {max(values):.3f}")
        print(f"FIGURE drift_{stage}_{key}_over_margin {sum(value > margin for value in values)}")


def contributors(stage, title, groups, rows):
    """Endpoints over the margin in groups, with the mean of each part
    and the part that dominates, most endpoints first."""
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), -max(rows[e][0] for e in item[1])))
    print(f"drift  {stage:<6} {title:<22} {'over':>5} {'worst':>7} "
          + " ".join(f"{part:>8}" for part, _ in PARTS) + "  dominant")
    for label, members in ranked[:TABLE_ROWS]:
        means = {part: sum(rows[e][1][part] for e in members) / len(members) for part, _ in PARTS}
        worst = max(rows[e][0] for e in members)
        print(f"drift  {stage:<6} {label:<22} {len(members):>5} {worst:+7.3f} "
              + " ".join(f"{means[part]:+8.3f}" for part, _ in PARTS) + f"  {max(means, key=means.get)}")
    if len(ranked) > TABLE_ROWS:
        rest = sum(len(members) for _, members in ranked[TABLE_ROWS:])
        print(f"drift  {stage:<6} and {len(ranked) - TABLE_ROWS} more with {rest} endpoints")


def report_stage(stage, margin, routed, table):
    common = [endpoint for endpoint in stage.paths if endpoint in routed.paths]
    if not common:
        print(f"FAIL  {stage.name:<6} no endpoint in common with the routed layout")
        return 1
    only = len(set(stage.paths) - set(routed.paths)), len(set(routed.paths) - set(stage.paths))

    rows = {}
    untimed = 0
    for endpoint in common:
        drift, parts, missing = split(stage.paths[endpoint], stage, routed.paths[endpoint], routed.cells)
        moved = stage.paths[endpoint].start != routed.paths[endpoint].start
        rows[endpoint] = (drift, parts, moved)
        untimed += missing
        table.write(f"{stage.name} {endpoint} {drift:.4f} " + " ".join(f"{parts[part]:.4f}" for part, _ in PARTS)
                    + f" {int(moved)}\n")

    over = [endpoint for endpoint in common if rows[endpoint][0] > margin]
    moved = [endpoint for endpoint in common if rows[endpoint][2]]
    print(f"drift  {stage.name:<6} {len(common)} endpoints, {only[0]} timed only at {stage.name} and {only[1]} only "
          f"routed, {len(over)} over the {margin:.3f} ns margin")
    print(f"drift  {stage.name:<6} {len(moved)} start elsewhere routed, {sum(rows[e][2] for e in over)} of them over "
          f"the margin; {untimed} resized cells on routed paths were not timed at {stage.name} on the same pins")
    summary(stage.name, margin, rows)

    # CRPR alone, which the clock part holds
    crpr = {endpoint: stage.paths[endpoint].crpr - routed.paths[endpoint].crpr for endpoint in common}
    mean = sum(crpr[endpoint] for endpoint in over) / len(over) if over else 0.0
    print(f"drift  {stage.name:<6} CRPR change in the clock part: worst {max(crpr.values()):+.3f} ns, "
          f"99.9th percentile {percentile(crpr.values(), 0.999):+.3f} ns, mean over the margin {mean:+.3f} ns")
    print(f"FIGURE drift_{stage.name}_moved_over_margin {sum(rows[e][2] for e in over)}")

    by_class = defaultdict(list)
    by_block = defaultdict(list)
    for endpoint in over:
        by_class[endpoint_class(routed.paths[endpoint], routed.cells)].append(endpoint)
        by_block[block(routed.paths[endpoint])].append(endpoint)
    if over:
        contributors(stage.name, "endpoint class", by_class, rows)
        contributors(stage.name, "block", by_block, rows)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=PATHS",
                        help="worst paths of a stage, in flow order")
    parser.add_argument("--routed", required=True, help="worst paths after routed extraction")
    parser.add_argument("--table", required=True, help="every endpoint's drift split, to a file")
    args = parser.parse_args()

    # Every input is read, so that each fault is reported
    faults = []
    stages = []
    routed = None
    for item in args.stage + [f"routed={args.routed}"]:
        name, _, path = item.partition("=")
        try:
            if not path:
                raise ValueError(f"--stage {item} is not NAME=FILE")
            stage = read_stage(name, path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if name == "routed":
            routed = stage
        else:
            stages.append(stage)
    try:
        margins = read_margins(args.settings, [stage.name for stage in stages])
        missing = [stage.name for stage in stages if stage.name not in margins]
        if missing:
            faults.append(f"no setup margin for {', '.join(missing)} in {args.settings}")
    except OSError as error:
        faults.append(str(error))
    for fault in faults:
        print(f"FAIL  stage drift cannot be measured: {fault}")
    if faults:
        return 1

    shifted = sum(path.shifted for path in routed.paths.values())
    print(f"routed {len(routed.paths)} endpoints, {len(routed.cells)} cells, "
          f"{shifted} paths timed off their clock latency")
    status = 0
    try:
        with open(args.table, "w") as table:
            table.write("# Drift of every endpoint by part, ns, positive where slack is lost.\n")
            table.write("# Generated by scripts/stage_drift.py; do not edit.\n")
            table.write("stage endpoint drift " + " ".join(part for part, _ in PARTS) + " moved\n")
            for stage in stages:
                status |= report_stage(stage, margins[stage.name], routed, table)
    except (OSError, ValueError) as error:
        print(f"FAIL  stage drift cannot be measured: {error}")
        return 1
    return status

if __name__ == "__main__":
    sys.exit(main())
