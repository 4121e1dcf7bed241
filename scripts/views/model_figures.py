#!/usr/bin/env python3
# ==================================================================
# model_figures.py    clock latency and port arcs of the timing models
# ==================================================================

import argparse
import bisect
import fnmatch
import re

LOAD_AXIS = "total_output_net_capacitance"
CONSTRAINTS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
OUTPUTS = ("rising_edge", "falling_edge")


def read_tables(path):
    """Templates, and every table as (pin, kind, related, table, template, rows)."""
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+);", match.group(2)))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r"index_(\d)\(\"([^\"]*)\"\)", match.group(2))}
        templates[match.group(1)] = (variables, indices)
    tables = []
    pin = related = kind = table = template = None
    for line in text.splitlines():
        if match := re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
            pin = match.group(1)
        elif re.match(r"\s*timing\s*\(", line):
            related = kind = None
        elif match := re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", line):
            related = match.group(1)
        elif match := re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", line):
            kind = match.group(1).strip()
        elif match := re.match(r"\s*([a-z_]+)\s*\((\w*)\)\s*\{", line):
            table, template = match.groups()
        elif match := re.match(r"\s*values\s*\((.*)\)", line):
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
            tables.append((pin, kind, related, table, template, rows))
    return templates, tables


def at_load(templates, template, rows, load):
    """The table's value at its first transition index and the given load."""
    variables, indices = templates.get(template, ({}, {}))
    axis = next((number for number, name in variables.items() if name == LOAD_AXIS), None)
    if axis is None:
        return rows[0][0]
    loads = indices[axis]
    values = rows[0] if axis == "2" else [row[0] for row in rows]
    at = max(1, min(len(loads) - 1, bisect.bisect_left(loads, load)))
    low, high = loads[at - 1], loads[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "LIB"))
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN,PATTERN",
                        help="ports reported together")
    parser.add_argument("--each-port", action="store_true", help="one group for every port but the clocks")
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF")
    args = parser.parse_args()

    groups = [(label, patterns.split(",")) for label, patterns in (group.split("=", 1) for group in args.group)]
    for mode, corner, path in args.model:
        templates, tables = read_tables(path)
        if args.each_port:
            with open(path) as source:
                declared = re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", source.read(), re.M)
            ports = sorted(set(declared) - set(args.clock))
            groups = [(port, [port.replace("[", "[[]")]) for port in ports]

        # Clock latency at zero transition, rising edge, and minimum period
        for clock in args.clock:
            early = [rows[0][0] for pin, kind, _, table, _, rows in tables
                     if pin == clock and kind == "min_clock_tree_path" and table == "cell_rise"]
            late = [rows[0][0] for pin, kind, _, table, _, rows in tables
                    if pin == clock and kind == "max_clock_tree_path" and table == "cell_rise"]
            period = [rows[0][0] for pin, kind, _, _, _, rows in tables if pin == clock and kind == "minimum_period"]
            if not early or not late:
                raise SystemExit(f"{path}: no clock tree latency of {clock}")
            minimum = f", minimum period {max(period):.3f} ns" if period else ", no minimum period"
            print(f"{mode:6} {corner:13} {clock:22} latency {min(early):.3f} to {max(late):.3f} ns{minimum}")

        # Worst setup and hold, and the clock-to-output range, of each group
        for label, patterns in groups:
            setup = hold = None
            outputs = []
            for pin, kind, related, table, template, rows in tables:
                if not any(fnmatch.fnmatchcase(pin or "", pattern) for pattern in patterns):
                    continue
                if kind in CONSTRAINTS:
                    value = rows[0][0]
                    if kind.startswith("setup"):
                        setup = value if setup is None else max(setup, value)
                    else:
                        hold = value if hold is None else max(hold, value)
                elif kind in OUTPUTS and table in ("cell_rise", "cell_fall"):
                    outputs.append(at_load(templates, template, rows, args.load))
            words = []
            if setup is not None:
                words.append(f"setup {setup:.3f} ns")
            if hold is not None:
                words.append(f"hold {hold:.3f} ns")
            if outputs:
                words.append(f"clock-to-output {min(outputs):.3f} to {max(outputs):.3f} ns")
            print(f"{mode:6} {corner:13} {label:22} " + ("; ".join(words) or "no arc"))


if __name__ == "__main__":
    main()
