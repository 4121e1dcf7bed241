#!/usr/bin/env python3
# ==================================================================
# check_liberty.py    timing models of every mode and corner
# ==================================================================

import argparse
import math
import os
import re
import subprocess

from viewlib import Verdicts, plain, read_netlist, sample

OUTPUT_ARCS = ("rising_edge", "falling_edge")
CONSTRAINT_ARCS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_model(path):
    """Pins of the cell and, for each arc, (pin, kind, related) -> table values."""
    pins = set()
    arcs = {}
    pin = related = kind = table = None
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = plain(match.group(1))
            pins.add(pin)
            continue
        if re.match(r"\s*timing\s*\(", line):
            related = kind = None
        elif match := re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", line):
            related = plain(match.group(1))
        elif match := re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", line):
            kind = match.group(1).strip()
        elif match := re.match(r"\s*([a-z_]+)\s*\([^)]*\)\s*\{", line):
            table = match.group(1)
        elif match := re.match(r"\s*values\s*\((.*)\)", line):
            if table in TABLES and pin and kind:
                values = [float(value) for value in re.findall(r"[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?", match.group(1))]
                arcs.setdefault((pin, kind, related), []).extend(values)
    return pins, arcs


def periods(sdc):
    with open(sdc) as source:
        found = re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", source.read())
    if not found:
        raise SystemExit(f"{sdc}: no clock")
    return {name: float(period) for name, period in found}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", nargs="+", action="append", required=True, metavar="MODE SDC LIB",
                        help="a mode, its SDC and its models from the slowest corner to the fastest")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    verdicts = Verdicts()
    ports = set(read_netlist(args.netlist)["ports"])

    # Each model reads alone in OpenSTA without a complaint
    os.makedirs(args.work, exist_ok=True)
    for lib in (lib for model in args.model for lib in model[2:]):
        session = os.path.join(args.work, f"read_{os.path.basename(lib)}.tcl")
        with open(session, "w") as target:
            target.write(f"read_liberty {os.path.abspath(lib)}\nputs \"read: done\"\n")
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", session],
                             capture_output=True, text=True, timeout=600)
        log = run.stdout + run.stderr
        complaints = [line for line in log.splitlines() if re.match(r"\s*(Warning|Error)", line)]
        verdicts.check(run.returncode == 0 and not complaints and "read: done" in log,
                       f"OpenSTA reads {os.path.basename(lib)}", f"exit {run.returncode}, "
                       f"{len(complaints)} warnings or errors" + (f", first: {complaints[0].strip()}" if complaints else ""))

    for model in args.model:
        if len(model) < 3:
            raise SystemExit(f"--model {' '.join(model)}: give a mode, its SDC and at least one model")
        mode, sdc, paths = model[0], model[1], model[2:]
        clocks = periods(sdc)
        worst = []
        for path in paths:
            pins, arcs = read_model(path)
            name = os.path.basename(path)

            missing = ports - pins
            verdicts.check(not missing, f"ports {name}", f"{len(pins)} pins, {len(missing)} ports missing"
                           + (f": {sample(missing)}" if missing else ""))

            # Every clock has its tree latency; arcs are finite and inside the period
            bad = []
            outputs = [value for (pin, kind, related), values in arcs.items() if kind in OUTPUT_ARCS
                       for value in values]
            kinds = {kind for _, kind, _ in arcs}
            for clock, period in clocks.items():
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if not any(pin == clock and arc_kind == kind for pin, arc_kind, _ in arcs):
                        bad.append(f"{clock} has no {kind}")
            for (pin, kind, related), values in arcs.items():
                limit = clocks.get(related, max(clocks.values()))
                if any(not math.isfinite(value) or abs(value) >= limit for value in values):
                    bad.append(f"{pin} {kind} to {related} reaches {max(values, key=abs):.3f} ns")
                elif kind in OUTPUT_ARCS and min(values) <= 0:
                    bad.append(f"{pin} {kind} to {related} at {min(values):.3f} ns")
            for needed in ("setup_rising", "hold_rising", "rising_edge"):
                if needed not in kinds:
                    bad.append(f"no {needed} arc")
            verdicts.check(not bad, f"arcs {name}",
                           f"{len(arcs)} arcs, clocks {', '.join(f'{c} {p:g} ns' for c, p in sorted(clocks.items()))}"
                           + (f", {len(bad)} insane: {sample(bad, 3)}" if bad else ""))
            worst.append(max(outputs) if outputs else math.nan)
            if outputs:
                verdicts.figure(f"{name} clock-to-output {min(outputs):.3f} to {max(outputs):.3f} ns")

        # Slower corners give longer clock-to-output
        ordered = all(fast < slow for slow, fast in zip(worst, worst[1:])) and len(worst) > 1
        verdicts.check(ordered, f"corner order {mode}",
                       "worst clock-to-output " + " > ".join(f"{value:.3f}" for value in worst)
                       + " ns from the slowest corner" + ("" if ordered else ", not falling"))
    verdicts.exit()


if __name__ == "__main__":
    main()
