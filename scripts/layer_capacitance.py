#!/usr/bin/env python3
# ====================================================================
# layer_capacitance.py    per-layer wire capacitance fitted to extraction
# ====================================================================
"""Fits the capacitance per um of each signal layer, for each extraction
rules set, by least squares of every net's extracted capacitance on its
global-route length per layer, as the estimate counts it. Writes the
table, or compares a fit with a table that is already written."""

import argparse
import sys
import textwrap
from pathlib import Path

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
RULES = ["min", "nom", "max"]

# A table passes against a refit when every value lies within this many
# fF/um. Refits of successive layouts of this block, each built with the
# table of the one before, moved a value by up to 0.0046 fF/um, and the
# standard error of a value within one fit is 0.0010 fF/um at most.
PRECISION = 0.0050

GENERATOR = "scripts/layer_capacitance.py"


def plain(name):
    """The layout escapes brackets in names, the SPEF and the timer do not."""
    return name.replace("\\", "")


def read_lengths(prefix):
    """{net: [um on met1..met4]} from the estimate's SPEF of each layer at 1 fF/um."""
    layers = [read_spef(f"{prefix}_{layer}.spef") for layer in LAYERS]
    names = set().union(*layers)
    return {name: [layer.get(name, 0.0) for layer in layers] for name in names}


def read_clock_nets(path):
    clocks = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 8 or words[7] not in ("0", "1"):
            raise SystemExit(f"{path}:{number}: expected 8 fields ending in the clock flag: {line}")
        if words[7] == "1":
            clocks.add(plain(words[0]))
    return clocks


def read_spef(path):
    """{net: total capacitance in fF}."""
    names = {}
    totals = {}
    unit = None
    in_names = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_names = False
                words = line.split()
                if len(words) != 3:
                    raise SystemExit(f"{path}: bad line {line.strip()}")
                totals[names.get(words[1], plain(words[1]))] = float(words[2])
    if unit is None or not totals:
        raise SystemExit(f"{path}: no capacitance unit or no net")
    return {name: value * unit for name, value in totals.items()}


def fit(lengths, capacitance, clocks):
    """Values (fF/um), their standard errors, the net count and the rms residual (fF)."""
    names = [name for name in lengths
             if name in capacitance and name not in clocks and sum(lengths[name]) > 0]
    missing = [name for name in lengths if name not in capacitance and sum(lengths[name]) > 0]
    if missing:
        raise SystemExit(f"{len(missing)} routed nets have no extracted capacitance, first {missing[0]}")
    if len(names) < 100:
        raise SystemExit(f"only {len(names)} nets to fit")
    design = numpy.array([lengths[name] for name in names])
    target = numpy.array([capacitance[name] for name in names])
    values, _, rank, _ = numpy.linalg.lstsq(design, target, rcond=None)
    if rank < len(LAYERS):
        raise SystemExit("a layer carries no global route")
    residual = target - design @ values
    variance = residual @ residual / (len(names) - len(LAYERS))
    errors = numpy.sqrt(numpy.diag(variance * numpy.linalg.inv(design.T @ design)))
    return values, errors, len(names), float(numpy.sqrt(variance))


def read_table(path):
    """{rules: [fF/um on met1..met4]} from a written table."""
    table = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "rules":
            header = words
            continue
        if header is None or words[0] not in RULES or len(words) != len(header):
            raise SystemExit(f"{path}:{number}: not a row of the table: {line}")
        row = dict(zip(header, words))
        table[words[0]] = [float(row[layer]) for layer in LAYERS]
    if sorted(table) != sorted(RULES):
        raise SystemExit(f"{path}: rows for {', '.join(RULES)} expected, found {', '.join(table) or 'none'}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lengths", required=True, action="append",
                        help="prefix of the estimate's SPEF files, one a layer at 1 fF/um; "
                             "given once for each layout whose nets are fitted together")
    parser.add_argument("--kinds", required=True, action="append", help="kind of each net, for the clock nets")
    for rules in RULES:
        parser.add_argument(f"--spef-{rules}", required=True, action="append",
                            help=f"extraction with the {rules} rules")
    parser.add_argument("--source", required=True, help="the layout, as the table names it")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--compare", help="written table that the fit must reproduce")
    parser.add_argument("--mean-with", help="the table in force, to be averaged with the fit")
    parser.add_argument("--built-with", help="the table that the layout was built with, whose distance "
                                             "from the fit the new table's header gives")
    args = parser.parse_args()

    # Several layouts are fitted as one set of nets, each name kept apart
    layouts = len(args.lengths)
    if any(len(getattr(args, name)) != layouts for name in ["kinds"] + [f"spef_{rules}" for rules in RULES]):
        raise SystemExit("each layout needs its lengths, kinds and three extractions")
    lengths = {}
    clocks = set()
    capacitance = {rules: {} for rules in RULES}
    for index in range(layouts):
        lengths.update({(index, name): value for name, value in read_lengths(args.lengths[index]).items()})
        clocks.update((index, name) for name in read_clock_nets(args.kinds[index]))
        for rules in RULES:
            capacitance[rules].update({(index, name): value for name, value
                                       in read_spef(getattr(args, f"spef_{rules}")[index]).items()})
    results = {rules: fit(lengths, capacitance[rules], clocks) for rules in RULES}

    # Successive refits can swing about the table that their layouts were
    # built with. The mean of that table and the fit is then written, a
    # damped step towards the table that its own layout reproduces.
    values_of = {rules: results[rules][0] for rules in RULES}
    summary = (f"counts it, over {results['max'][2]} nets without clock nets"
               + (f" of {layouts} layouts." if layouts > 1 else "."))
    if args.mean_with:
        before = read_table(args.mean_with)
        values_of = {rules: (numpy.array(before[rules]) + results[rules][0]) / 2 for rules in RULES}
        summary = (f"counts it, over {results['max'][2]} nets without clock nets, averaged with "
                   "the table that the layout was built with.")
        if layouts > 1:
            raise SystemExit("the damped step takes one layout")

    # What the source layout measured, and no claim about other layouts
    if args.built_with:
        built = read_table(args.built_with)
        distance, rules, layer = max((abs(new - old), rules, layer) for rules in RULES
                                     for layer, old, new in zip(LAYERS, built[rules], results[rules][0]))
        summary += (f" {'Each layout was' if layouts > 1 else 'The layout was'} built with the table "
                    f"before this one, which lay {distance:.4f} fF/um from this fit at most "
                    f"({layer}, {rules} rules).")

    # Table
    lines = [
        "# " + "=" * 68,
        "# layer_capacitance.txt    signal layer capacitance fitted to extraction",
        "# " + "=" * 68,
        *textwrap.wrap(f"Generated by {GENERATOR} (make layer-capacitance) from {args.source}; do not edit.",
                       width=70, initial_indent="# ", subsequent_indent="# "),
        "#",
        *textwrap.wrap("Capacitance per um of global route in fF/um, least squares of each net's extracted "
                       "capacitance on its length per layer as the estimate " + summary,
                       width=70, initial_indent="# ", subsequent_indent="# "),
        "",
        f"{'rules':<6} " + " ".join(f"{layer:>7}" for layer in LAYERS) + f" {'nets':>6} {'rms_fF':>7}",
    ]
    for rules in RULES:
        _, _, count, rms = results[rules]
        lines.append(f"{rules:<6} " + " ".join(f"{value:7.4f}" for value in values_of[rules])
                     + f" {count:6d} {rms:7.2f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")
    for rules in RULES:
        values, errors, count, rms = results[rules]
        print(f"FIGURE {rules}: " + "  ".join(f"{layer} {value:.4f} +- {error:.4f}"
                                            for layer, value, error in zip(LAYERS, values, errors))
              + f"  ({count} nets, rms {rms:.2f} fF)")

    # Reproduction
    if not args.compare:
        return 0
    written = read_table(args.compare)
    failed = 0
    for rules in RULES:
        for layer, old, new in zip(LAYERS, written[rules], results[rules][0]):
            if abs(new - old) > PRECISION:
                print(f"FAIL  {layer} {rules}: table {old:.4f}, refit {new:.4f} fF/um")
                failed += 1
    worst = max(abs(new - old) for rules in RULES for old, new in zip(written[rules], results[rules][0]))
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  {args.compare} against the refit: {failed} of {len(RULES) * len(LAYERS)} values "
          f"beyond {PRECISION:.4f} fF/um, largest difference {worst:.4f} fF/um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
