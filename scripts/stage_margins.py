#!/usr/bin/env python3
# ==================================================================
# stage_margins.py    stage setup margins against routed drift
# ==================================================================

import argparse
import math
import re
import statistics
import sys

LISTED = 20

# Endpoints that only one side times, as a share of the routed ones
UNMATCHED_LIMIT = 0.01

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
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------


def judge(name, slacks, routed, margin, listing):
    """Prints the stage's drift figures, lists every endpoint over its
    margin, and returns the stage's number of faults."""
    common = [pin for pin in slacks if pin in routed]
    if not common:
        print(f"FAIL  {name:<6} no endpoint in common with the routed layout")
        return 1
    faults = 0
    unmatched = len(set(slacks) ^ set(routed))
    print(f"only   {name:<6} {len(set(slacks) - set(routed))} endpoints timed at {name} alone, "
          f"{len(set(routed) - set(slacks))} routed alone")
    print(f"FIGURE setup_endpoints_one_side_{name} {unmatched}")
    if unmatched > UNMATCHED_LIMIT * len(routed):
        print(f"FAIL  {name:<6} {unmatched} endpoints are timed at only one of {name} and routed")
        faults += 1

    # Drift is what an endpoint's slack loses from the stage to routed
    # extraction. One that drifts by more than the margin would fail
    # after routing had it met the margin exactly.
    drift = {pin: slacks[pin] - routed[pin] for pin in common}
    worst_pin = max(drift, key=drift.get)
    tail = percentile(drift.values(), 0.999)
    over = sorted(((value, pin) for pin, value in drift.items() if value > margin), reverse=True)
    escaped = [pin for pin in common if routed[pin] < 0.0 and slacks[pin] >= margin]

    print(f"drift  {name:<6} {len(common)} endpoints, worst {drift[worst_pin]:+.3f} ns at {worst_pin}, "
          f"99.9th percentile {tail:+.3f} ns, 99th {percentile(drift.values(), 0.99):+.3f} ns, "
          f"mean {statistics.mean(drift.values()):+.3f} ns")
    for value, pin in over:
        listing.write(f"{name} {pin} {value:.4f} {slacks[pin]:.4f} {routed[pin]:.4f}\n")
    for value, pin in over[:LISTED]:
        print(f"over   {name:<6} {pin}  drift {value:+.3f} ns: {slacks[pin]:+.3f} ns at {name}, "
              f"{routed[pin]:+.3f} ns routed")
    if len(over) > LISTED:
        print(f"over   {name:<6} and {len(over) - LISTED} more in {listing.name}")
    if over:
        print(f"drift  {name:<6} endpoints over the margin have at least "
              f"{min(slacks[pin] for _, pin in over):+.3f} ns at {name} and "
              f"{min(routed[pin] for _, pin in over):+.3f} ns routed")
    for pin in sorted(escaped, key=routed.get)[:LISTED]:
        print(f"escape {name:<6} {pin}  {slacks[pin]:+.3f} ns at {name}, {routed[pin]:+.3f} ns routed")

    faults += bool(over) + bool(escaped)
    print(f"{'FAIL' if over or escaped else 'PASS'}  {name:<6} margin {margin:.3f} ns: "
          f"{len(over)} endpoints drift by more, {len(escaped)} met it and fail after routed extraction")
    print(f"FIGURE setup_margin_{name}_ns {margin:.3f}")
    print(f"FIGURE setup_drift_{name}_worst_ns {drift[worst_pin]:.3f}")
    print(f"FIGURE setup_drift_{name}_p999_ns {tail:.3f}")
    print(f"FIGURE setup_drift_{name}_over_margin {len(over)}")
    print(f"FIGURE setup_margin_escapes_{name} {len(escaped)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=SLACKS",
                        help="endpoint slacks of a stage, in flow order")
    parser.add_argument("--routed", required=True, help="endpoint slacks after routed extraction")
    parser.add_argument("--list", required=True, help="every endpoint over its margin, to a file")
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

    failing = sum(slack < 0.0 for slack in routed.values())
    print(f"routed   {len(routed)} endpoints, {failing} with negative setup slack, "
          f"worst {min(routed.values()):+.3f} ns")

    faults = 0
    with open(args.list, "w") as listing:
        listing.write("stage endpoint drift stage_slack routed_slack\n")
        for name, slacks in stages:
            if name not in margins:
                print(f"FAIL  {name:<6} no {name}_setup_margin in {args.settings}")
                faults += 1
                continue
            faults += judge(name, slacks, routed, margins[name], listing)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
