#!/usr/bin/env python3
# ==================================================================
# compare_lef.py    an ECO's abstract against its base release's
# ==================================================================

import argparse
import sys


# Comment lines may carry a tool's version or a date, and are left out
def statements(path):
    lines = []
    for line in open(path):
        text = line.split("#")[0].strip()
        if text:
            lines.append(" ".join(text.split()))
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare two LEF abstracts line by line")
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    try:
        base = statements(arguments.base)
        lef = statements(arguments.lef)
    except OSError as error:
        print(f"FAIL  abstract unread: {error}")
        return 1
    if not base or not lef:
        print(f"FAIL  abstract empty: {len(base)} and {len(lef)} statements")
        return 1
    differ = [index for index, (old, new) in enumerate(zip(base, lef)) if old != new]
    if len(base) != len(lef) or differ:
        first = differ[0] if differ else min(len(base), len(lef))
        old = base[first] if first < len(base) else "(end)"
        new = lef[first] if first < len(lef) else "(end)"
        print(f"FAIL  abstract differs from the base: {len(differ)} of {min(len(base), len(lef))} statements, "
              f"{len(base)} against {len(lef)} in all; first at statement {first + 1}: '{old}' against '{new}'")
        return 1
    print(f"PASS  abstract equals the base: {len(lef)} statements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
