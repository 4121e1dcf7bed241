#!/usr/bin/env python3
# ==================================================================
# stage_margins.py    stage setup margins against routed slack
# ==================================================================

import argparse
import re
import statistics
import sys

LISTED = 20

# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------


def read_margins(path, stages):
    margins = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)_setup_margin\s+(\S+)\s*$", line)
        if match and match.group(1) in stages:
            margins[match.group(1)] = float(match.group(2))
    return margins


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
        # Timers differ in how they escape brackets in a name
        slacks[words[0].replace("\\", "")] = float(words[1])
    if not slacks:
        raise ValueError(f"{path}: no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=SLACKS",
                        help="endpoint slacks of a stage, in flow order")
    parser.add_argument("--routed", required=True, help="endpoint slacks after routed extraction")
    args = parser.parse_args()

    try:
        stages = []
        for item in args.stage:
            name, _, path = item.partition("=")
            if not path:
                raise ValueError(f"--stage {item} is not NAME=FILE")
            stages.append((name, read_slacks(path)))
        routed = read_slacks(args.routed)
        margins = read_margins(args.settings, [name for name, _ in stages])
    except (OSError, ValueError) as error:
        print(f"FAIL  stage margins cannot be judged: {error}")
        return 1

    failed = 0
    failing = {pin for pin, slack in routed.items() if slack < 0.0}
    print(f"routed   {len(routed)} endpoints, {len(failing)} with negative setup slack, "
          f"worst {min(routed.values()):.3f} ns")

    for name, slacks in stages:
        common = [pin for pin in slacks if pin in routed]
        if not common:
            print(f"FAIL  {name:<6} no endpoint in common with the routed layout")
            failed += 1
            continue

        # Drift is what the stage's slack loses by routed extraction
        drift = [slacks[pin] - routed[pin] for pin in common]
        needed = max((slacks[pin] for pin in common if pin in failing), default=None)
        print(f"drift  {name:<6} {len(common)} endpoints, worst {max(drift):+.3f} ns, "
              f"99th percentile {percentile(drift, 0.99):+.3f} ns, mean {statistics.mean(drift):+.3f} ns")
        print(f"FIGURE setup_drift_{name}_ns {max(drift):.3f}")

        if name not in margins:
            print(f"FAIL  {name:<6} no {name}_setup_margin in {args.settings}")
            failed += 1
            continue
        margin = margins[name]
        escaped = sorted((routed[pin], slacks[pin], pin) for pin in common
                         if pin in failing and slacks[pin] >= margin)
        for routed_slack, stage_slack, pin in escaped[:LISTED]:
            print(f"escape {name:<6} {pin}  {stage_slack:+.3f} ns at {name}, {routed_slack:+.3f} ns routed")
        floor = f", a margin above {needed:.3f} ns would hold them" if needed is not None else ""
        print(f"{'FAIL' if escaped else 'PASS'}  {name:<6} margin {margin:.3f} ns: {len(escaped)} "
              f"endpoints met it and fail after routed extraction{floor}")
        print(f"FIGURE setup_margin_escapes_{name} {len(escaped)}")
        failed += bool(escaped)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
