#!/usr/bin/env python3
# ==================================================================
# check_grades.py    the grades' configurations differ only in period
# ==================================================================

# A grade's sign-off configuration and design file are copies of the
# 75 MHz grade's in all but the clk_core period. Each configuration's
# mode variable, its design file and its limits must give one period.

import argparse
import json
import sys
import tomllib

from mode_var import mode_variable

# Keys that follow the grade rather than the block
OWN_KEYS = {"include", "design", "name"}


def load_toml(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"FAIL  {path}: {error}")


def load_json(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        raise SystemExit(f"FAIL  {path}: {error}")


def mode_period(config, path):
    try:
        return float(mode_variable(config, "func", "CLK_CORE_PERIOD"))
    except ValueError as error:
        raise SystemExit(f"FAIL  {path}: {error}")


def design_period(design, path):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        raise SystemExit(f"FAIL  {path}: {len(clocks)} clocks on clk_core, one expected")
    return clocks[0]


def limit_period(limits, path):
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if "clk_core" in clock.get("name", []) and "func" in clock.get("modes", [])]
    if len(periods) != 1 or periods[0] is None:
        raise SystemExit(f"FAIL  {path}: {len(periods)} clk_core periods for mode func, one expected")
    return float(periods[0])


def without_period(config):
    """The configuration without its grade's own keys and period."""
    result = {key: value for key, value in config.items() if key not in OWN_KEYS}
    modes = []
    for mode in result.get("mode", []):
        mode = dict(mode)
        variables = {key: value for key, value in mode.get("vars", {}).items() if key != "CLK_CORE_PERIOD"}
        mode.pop("vars", None)
        if variables:
            mode["vars"] = variables
        modes.append(mode)
    if modes:
        result["mode"] = modes
    return result


def check_config(path):
    """Period of one configuration, once its three sources agree."""
    config = load_toml(path)
    failures = []
    period = mode_period(config, path)
    design_path = config.get("design")
    if not design_path:
        raise SystemExit(f"FAIL  {path}: no design file")
    clock = design_period(load_json(design_path), design_path)
    for key in ("period_ns", "target_ns"):
        if float(clock.get(key, -1)) != period:
            failures.append(f"{path}: CLK_CORE_PERIOD {period} but {design_path} has {key} {clock.get(key)}")
    limits_path = config.get("include")
    if not limits_path:
        raise SystemExit(f"FAIL  {path}: no limits file")
    limit = limit_period(load_toml(limits_path), limits_path)
    if limit != period:
        failures.append(f"{path}: CLK_CORE_PERIOD {period} but {limits_path} sets {limit}")
    return config, period, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("BASE", "GRADE"),
                        help="configuration of the 75 MHz grade and of another grade")
    parser.add_argument("--absent", default="",
                        help="comma-separated keys that the second of a pair may leave out")
    args = parser.parse_args()
    absent = {key for key in args.absent.split(",") if key}

    failures = []
    for base_path, grade_path in args.pair:
        base, base_period, found = check_config(base_path)
        failures += found
        grade, grade_period, found = check_config(grade_path)
        failures += found

        # Every other key, mode and entry is the same
        base_rest = without_period(base)
        grade_rest = without_period(grade)
        for key in sorted(set(base_rest) | set(grade_rest)):
            if key not in grade_rest and key in absent:
                continue
            if base_rest.get(key) != grade_rest.get(key):
                failures.append(f"{grade_path}: table {key} differs from {base_path}")

        # Design files alike but for the clk_core period
        base_design = load_json(base["design"])
        grade_design = load_json(grade["design"])
        for design in (base_design, grade_design):
            for clock in design.get("clocks", []):
                if clock.get("port") == "clk_core":
                    clock.pop("period_ns", None)
                    clock.pop("target_ns", None)
        for key in sorted(set(base_design) | set(grade_design)):
            if base_design.get(key) != grade_design.get(key):
                failures.append(f"{grade['design']}: key {key} differs from {base['design']}")
        print(f"grades: {base_path} at {base_period} ns, {grade_path} at {grade_period} ns")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"grades: {len(args.pair)} pairs alike but for the clk_core period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
