#!/usr/bin/env python3
# ====================================================================
# net_layers.py    global-route layer against drawn layer of long nets
# ====================================================================
"""Compares, net by net, the layers of the global route with the layers
of the drawn wires, over the nets longer than a given length, and the
per-layer shares of the wire on the RC check's worst paths."""

import argparse
import sys
from pathlib import Path

from layer_capacitance import read_spef

LAYERS = ["met1", "met2", "met3", "met4"]
LOW = ("met1", "met2")

# A net counts as moved when this share of its length leaves met1 and met2
MOVED_SHARE = 0.5


def plain(name):
    """The layout escapes brackets in names and the timer does not."""
    return name.replace("\\", "")


def read_lengths(path, tag):
    """{net: {layer: um}} from a wire length file of the router."""
    lengths = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "tool":
            header = words
            continue
        if header is None or words[0] != tag + ":" or len(words) != len(header):
            raise SystemExit(f"{path}:{number}: not a '{tag}' line of the header's width: {line}")
        row = dict(zip(header[2:], words[2:]))
        lengths[plain(words[1])] = {layer: float(row[layer + "_wl"]) for layer in ["li1"] + LAYERS + ["met5"]}
    if not lengths:
        raise SystemExit(f"{path}: no net")
    return lengths


def read_counted(prefix):
    """{net: {layer: um}} that the estimate counts, from its SPEF of each
    layer at 1 fF/um and none on the others."""
    counted = {}
    for layer in LAYERS:
        for name, length in read_spef(f"{prefix}_{layer}.spef").items():
            counted.setdefault(name, {other: 0.0 for other in LAYERS})[layer] = length
    return counted


def ratio_lines(label, names, counted, drawn):
    """Counted over drawn length on each layer and in all, over the nets named."""
    cells = []
    for layer in LAYERS + ["all"]:
        layers = LAYERS if layer == "all" else [layer]
        length = sum(drawn[name][item] for name in names for item in layers)
        count = sum(counted.get(name, {}).get(item, 0.0) for name in names for item in layers)
        cells.append(f"{layer} {count / length:.3f}" if length else f"{layer} -")
    return f"{label:<24} {len(names):5d} nets  " + "  ".join(cells)


def read_kinds(path):
    kinds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 8:
            raise SystemExit(f"{path}:{number}: expected 8 fields: {line}")
        name, driver, cell, ports, loads, scan_loads, repeater, clock = words
        kinds[plain(name)] = dict(driver=driver, cell=cell, ports=int(ports), loads=int(loads),
                           scan_loads=int(scan_loads), repeater=repeater == "1", clock=clock == "1")
    return kinds


def kind_of(name, info):
    """One label for each net, the first that applies."""
    if info["clock"]:
        return "clock"
    if info["ports"]:
        return "scan port" if name.startswith("scan_") else "port"
    if info["loads"] and info["scan_loads"] == info["loads"]:
        return "scan only"
    if info["repeater"]:
        return "repeater chain"
    for prefix, label in (("rebuffer", "timing buffer"), ("input", "port buffer"),
                          ("output", "port buffer"), ("hold", "hold buffer")):
        if info["driver"].startswith(prefix):
            return label
    return "logic"


def share(row, layers):
    total = sum(row[layer] for layer in LAYERS)
    return sum(row[layer] for layer in layers) / total if total else 0.0


def shares_line(label, rows):
    totals = {layer: sum(row[layer] for row in rows) for layer in LAYERS}
    whole = sum(totals.values())
    if not whole:
        return f"{label:<12} no wire"
    parts = "  ".join(f"{layer} {100 * totals[layer] / whole:5.1f} %" for layer in LAYERS)
    return f"{label:<12} {whole / 1000:9.1f} mm  {parts}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drawn", required=True, help="wire lengths of the drawn layout")
    parser.add_argument("--global-route", required=True, help="wire lengths of the global routes")
    parser.add_argument("--kinds", required=True, help="kind of each net")
    parser.add_argument("--path-nets", help="nets of the RC check's worst paths, a line each")
    parser.add_argument("--min-length", type=float, default=300.0, help="um, drawn or global")
    parser.add_argument("--out", required=True, help="table of the long nets")
    parser.add_argument("--counted", help="prefix of the estimate's SPEF of each layer at 1 fF/um")
    parser.add_argument("--ratio-length", type=float, default=200.0,
                        help="um drawn from which a signal net enters the counted/drawn ratio")
    args = parser.parse_args()

    drawn = read_lengths(args.drawn, "drt")
    routed = read_lengths(args.global_route, "grt")
    kinds = read_kinds(args.kinds)
    missing = [name for name in drawn if name not in routed or name not in kinds]
    if missing:
        raise SystemExit(f"{len(missing)} drawn nets have no global route or kind, first {missing[0]}")

    # Long nets
    long_nets = []
    for name, row in drawn.items():
        length = sum(row[layer] for layer in LAYERS)
        global_length = sum(routed[name][layer] for layer in LAYERS)
        if max(length, global_length) <= args.min_length or kinds[name]["clock"]:
            continue
        moved = (share(routed[name], LOW) - share(row, LOW)) * length
        long_nets.append((moved, name, length, global_length))
    long_nets.sort(reverse=True)

    with open(args.out, "w") as table:
        table.write("# net, kind, drawn um, global um, moved from met1/met2 um, global then drawn um on met1..met4\n")
        for moved, name, length, global_length in long_nets:
            layers = " ".join(f"{routed[name][layer]:.0f}" for layer in LAYERS)
            layers += " " + " ".join(f"{drawn[name][layer]:.0f}" for layer in LAYERS)
            table.write(f"{name} {kind_of(name, kinds[name]).replace(' ', '_')} {length:.0f} "
                        f"{global_length:.0f} {moved:.0f} {layers}\n")

    # Summary
    print(f"nets longer than {args.min_length:.0f} um, clock nets left out: {len(long_nets)}")
    print(shares_line("global", [routed[name] for _, name, _, _ in long_nets]))
    print(shares_line("drawn", [drawn[name] for _, name, _, _ in long_nets]))
    up = sum(moved for moved, *_ in long_nets if moved > 0)
    down = -sum(moved for moved, *_ in long_nets if moved < 0)
    print(f"moved from met1/met2 up {up / 1000:.1f} mm, down {down / 1000:.1f} mm")

    by_kind = {}
    for moved, name, length, _ in long_nets:
        entry = by_kind.setdefault(kind_of(name, kinds[name]), [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[2] += length
        if moved > MOVED_SHARE * length:
            entry[1] += 1
            entry[3] += moved
    print(f"{'kind':<16} {'nets':>5} {'moved':>6} {'drawn mm':>9} {'moved mm':>9}")
    for kind, (count, moved_count, length, moved) in sorted(by_kind.items(), key=lambda item: -item[1][3]):
        print(f"{kind:<16} {count:5d} {moved_count:6d} {length / 1000:9.1f} {moved / 1000:9.1f}")

    print("largest moves:")
    for moved, name, length, global_length in long_nets[:12]:
        print(f"  {moved:6.0f} um of {length:5.0f} um  {kind_of(name, kinds[name]):<14} {name}")

    if args.counted:
        counted = read_counted(args.counted)
        signal = [name for name, row in drawn.items() if not kinds[name]["clock"]
                  and sum(row[layer] for layer in LAYERS) >= args.ratio_length]
        clocks = [name for name in drawn if kinds[name]["clock"]]
        print("length that the estimate counts over drawn length:")
        print(ratio_lines(f"signal, {args.ratio_length:.0f} um or more", signal, counted, drawn))
        print(ratio_lines("clock nets", clocks, counted, drawn))

    if args.path_nets:
        paths = [line.split() for line in Path(args.path_nets).read_text().splitlines()]
        names = sorted({plain(name) for path in paths for name in path})
        known = [name for name in names if name in drawn]
        if not known:
            raise SystemExit(f"{args.path_nets}: no net with wire")
        print(f"wire of {len(paths)} worst paths, {len(known)} of {len(names)} nets with wire:")
        print(shares_line("  global", [routed[name] for name in known]))
        print(shares_line("  drawn", [drawn[name] for name in known]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
