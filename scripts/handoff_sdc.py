#!/usr/bin/env python3
# ==================================================================
# handoff_sdc.py    stand-alone SDC copy for the hand-off views
# ==================================================================

import argparse
import os
import re
import sys

BUDGET_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$")
ENV_READ = re.compile(r"^(\s*set\s+\w+\s+)\$::env\((\w+)\)\s*$")


def commands(lines):
    """Join continued lines into whole commands, keeping comments."""
    command = []
    for line in lines:
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield command
            command = []
    if command:
        yield command


def read_budgets(path):
    """Clock -> (reference pin, {corner: mean arrival in ns})."""
    with open(path) as source:
        rows = [line.split() for line in source if line.strip()]
    if not rows or rows[0][:2] != ["clock", "reference_pin"]:
        sys.exit(f"{path}: no header line 'clock reference_pin CORNER...'")
    corners = rows[0][2:]
    budgets = {}
    for row in rows[1:]:
        if len(row) != 2 + len(corners):
            sys.exit(f"{path}: line not understood: {' '.join(row)}")
        budgets[row[0]] = (row[1], dict(zip(corners, row[2:])))
    return corners, budgets


def budget_note(corners, budgets, used):
    widths = [max(len(corner), 6) for corner in corners]
    lines = [
        "# The port budgets count from the mean clock arrival at the block's\n",
        "# registers. Each is referred here to the clock pin of the register\n",
        "# whose arrival is nearest that mean at every corner. The mean\n",
        "# arrivals below are in ns from the clock's edge at its source, with\n",
        "# the port's driving cell and the derates set above. A tool that takes\n",
        "# no reference pin can add the mean arrival of its corner to each delay.\n",
        "#\n",
        "#   " + "  ".join(["Clock".ljust(10)] + [c.ljust(w) for c, w in zip(corners, widths)]
                         + ["Reference pin"]).rstrip() + "\n",
    ]
    for clock in used:
        pin, means = budgets[clock]
        lines.append("#   " + "  ".join([clock.ljust(10)] + [means[c].ljust(w) for c, w in zip(corners, widths)]
                                         + [pin]) + "\n")
    lines += [
        "#\n",
        "# The clock trees are built, so the clocks are propagated.\n",
        "set_propagated_clock [all_clocks]\n",
    ]
    return lines


def expand(path, root, dropped, seen, counts, state):
    if path in seen:
        raise SystemExit(f"{path} sources itself")
    seen = seen | {path}
    with open(path) as source:
        lines = source.readlines()

    result = []
    for command in commands(lines):
        text = "".join(command)
        words = text.split()
        name = words[0] if words else ""

        # Project files are inlined
        if name == "source" and len(words) == 2 and not os.path.isabs(words[1]):
            included = os.path.join(root, words[1])
            if not os.path.isfile(included):
                raise SystemExit(f"{path}: {words[1]} is missing under {root}")
            result.append(f"# {words[1]}, inlined\n")
            result.extend(expand(included, root, dropped, seen, counts, state))
            result.append(f"# end of {words[1]}\n")
            continue

        # A file from outside the repository may only bring the budget
        # procedures, whose calls are resolved below
        if name == "source":
            state["outside"].append(words[1] if len(words) > 1 else "")
            result.append(state["marker"])
            continue

        # The grade's values come from the environment, and the copy
        # holds them as numbers wherever they are used
        read = ENV_READ.match(text)
        if read:
            prefix, variable = read.groups()
            if variable not in os.environ:
                raise SystemExit(f"{path}: {variable} is not set")
            state["values"][prefix.split()[1]] = os.environ[variable]
            result.append(f"{prefix}{os.environ[variable]}\n")
            continue
        if "::env" in text:
            raise SystemExit(f"{path}: environment read not understood: {text.strip()}")
        for known, value in state["values"].items():
            command = [re.sub(r"\$" + known + r"\b", value, line) for line in command]
        text = "".join(command)

        call = BUDGET_CALL.match(text)
        if call:
            variable, clock = call.groups()
            if clock not in state["budgets"]:
                raise SystemExit(f"{path}: no reference pin for clock {clock}")
            state["variables"][variable] = clock
            if clock not in state["used"]:
                state["used"].append(clock)
            continue
        if "at_mean_arrival" in text or "mean_clock_arrival" in text:
            raise SystemExit(f"{path}: budget call not understood: {text.strip()}")

        if name in dropped:
            counts[name] += 1
            continue

        for variable, clock in state["variables"].items():
            pin = state["budgets"][clock][0]
            words_for = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
            command = [line.replace("{*}$" + variable, words_for) for line in command]
        result.extend(command)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="repository root, where the SDC's sources are found")
    parser.add_argument("--budgets", required=True, help="reference pin and mean arrival of each clock")
    parser.add_argument("--drop", action="append", default=[], help="command to leave out")
    parser.add_argument("--out", required=True)
    parser.add_argument("sdc")
    args = parser.parse_args()

    corners, budgets = read_budgets(args.budgets)
    marker = "\0budgets\n"
    state = {"budgets": budgets, "variables": {}, "values": {}, "used": [], "outside": [], "marker": marker}
    counts = {name: 0 for name in args.drop}
    body = expand(os.path.abspath(args.sdc), os.path.abspath(args.root), set(args.drop), set(), counts, state)

    # A command asked to be dropped that never occurs means the constraints moved
    for name, count in counts.items():
        if not count:
            sys.exit(f"{args.sdc} holds no {name}")
    if len(state["outside"]) != 1 or not state["used"]:
        sys.exit(f"{args.sdc}: expected one outside file with budget calls, found "
                 f"{len(state['outside'])} outside files and {len(state['used'])} budget clocks")
    leftover = [line.strip() for line in body if re.search(r"\{\*\}\$", line)]
    if leftover:
        sys.exit(f"{args.sdc}: expansions left unresolved: {leftover[0]}")

    at = body.index(marker)
    body[at:at + 1] = budget_note(corners, budgets, state["used"])

    rule = "# " + "=" * 68 + "\n"
    name = os.path.basename(args.out)
    header = [rule, f"# {name}    hand-off constraints with resolved port budgets\n", rule,
              f"# Generated by scripts/handoff_sdc.py from {os.path.relpath(args.sdc, args.root)}\n",
              "# and the clock arrivals of the layout.\n"]
    for dropped_name, count in counts.items():
        header.append(f"# Every {dropped_name} command is left out ({count} found).\n")

    # Drop the source file's own banner, which names the original
    while body and re.match(r"#\s*(=+|\S+\.sdc\s)", body[0]):
        body.pop(0)

    with open(args.out + ".partial", "w") as target:
        target.writelines(header + body)
    os.replace(args.out + ".partial", args.out)
    print(f"views: {name}: budgets of {', '.join(state['used'])} resolved"
          + "".join(f", {count} {dropped} left out" for dropped, count in counts.items()))


if __name__ == "__main__":
    main()
