#!/usr/bin/env python3
# ==================================================================
# check_floorplan.py    placed layout against floorplan and scan targets
# ==================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

# One-input buffers and inverters of the kit, repair's double buffers and
# delay cells among them
REPEATER = r"__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION = 45.0
UTILIZATION_BELOW = 1.0
UTILIZATION_GROWTH = 6.0
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.002
MACRO_EDGE_SPACE = 20.0
COLUMN_GAP = 60.0
SRAM_ORIENT = {"NW": "FN", "NE": "N", "SW": "S", "SE": "FS"}
SCAN_CHAINS = 8
SCAN_BALANCE = 1.0
PIN_EDGES = {
    "west": ["clk_core", "hclk", "rst_n", "hresetn", "hsel", "haddr*", "htrans*", "hwrite",
             "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "scan_*"],
    "south": ["trc0_*", "trc1_*"],
    "north": ["rec_*"],
}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------


def text(value):
    return " ".join(value) if isinstance(value, list) else value


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        layout["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        layout["components"][name] = (master, location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block
        location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        layout["pins"][name] = (layers, location, special)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            soft = "SOFT" in match.group(1)
            component = re.search(r"COMPONENT (\S+)", match.group(1))
            box = [float(v) / units for v in match.groups()[1:]]
            layout["blockages"].append((soft, component.group(1) if component else None, box))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return layout


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {text}")
        if not ok:
            self.failed += 1


def box_of(component, sizes):
    master, location = component
    width, height = sizes[master]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [location[0], location[1], location[0] + width, location[1] + height]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_outline(layout, sizes, settings, report):
    die = layout["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {ratio:.4f} to 1")

    rows = layout["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), 0.0]
    row_height = sizes[settings["tap_cell"]][1]
    core[3] = max(r[1] for r in rows) + row_height
    layout["core"] = core
    used = 0.0
    missing = set()
    for master, location in layout["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    low = UTILIZATION - UTILIZATION_BELOW
    high = UTILIZATION + UTILIZATION_GROWTH
    report.item("utilization", not missing and low <= utilization <= high,
                f"{utilization:.2f} % of {core_area:.0f} um2, {low:.0f} to {high:.0f} % allowed"
                + (f"; no size for {sorted(missing)[:3]}" if missing else ""))
    report.item("settings outline",
                float(settings["utilization"]) == UTILIZATION
                and float(settings["aspect_ratio"]) == ASPECT_RATIO,
                f"utilization {settings['utilization']} %, aspect ratio {settings['aspect_ratio']}")


def check_macros(layout, sizes, settings, report):
    core = layout["core"]
    sram = settings["sram_cell"]
    macros = {name: c for name, c in layout["components"].items() if c[0] == sram}
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    boxes = {name: box_of(c, sizes) for name, c in macros.items() if c[1]}
    report.item("macros placed", len(boxes) == 8 and len(macros) == 8,
                f"{len(boxes)} of {len(macros)} placed, 8 expected")
    if not boxes:
        return

    wrong = []
    for name, box in boxes.items():
        channel = re.search(r"u_ch([01])", name)
        west_half = (box[0] + box[2]) / 2 < middle_x
        if not channel or (channel.group(1) == "0") != west_half:
            wrong.append(f"{name} in the wrong half")
            continue
        cluster = [b for b in boxes.values() if ((b[0] + b[2]) / 2 < middle_x) == west_half]
        cluster_middle = (min(b[0] for b in cluster) + max(b[2] for b in cluster)) / 2
        slot = ("N" if (box[1] + box[3]) / 2 > middle_y else "S") + \
               ("W" if (box[0] + box[2]) / 2 < cluster_middle else "E")
        orient = macros[name][1][2]
        if SRAM_ORIENT[slot] != orient:
            wrong.append(f"{name} at {slot} is {orient}, not {SRAM_ORIENT[slot]}")
    report.item("macro orientation", not wrong, "; ".join(wrong) or "FN N S FS by slot")
    settings_orient = dict(zip(settings["sram_orient"][0::2], settings["sram_orient"][1::2]))
    report.item("settings orientation", settings_orient == SRAM_ORIENT,
                " ".join(settings["sram_orient"]))

    north = min(core[3] - b[3] for b in boxes.values() if (b[1] + b[3]) / 2 > middle_y)
    south = min(b[1] - core[1] for b in boxes.values() if (b[1] + b[3]) / 2 < middle_y)
    east = core[2] - max(b[2] for b in boxes.values())
    report.item("macro edge space", min(north, south, east) >= MACRO_EDGE_SPACE,
                f"north {north:.2f}, south {south:.2f}, east {east:.2f} um from the core edge")

    gaps = []
    for half in (True, False):
        cluster = sorted((b for b in boxes.values() if ((b[0] + b[2]) / 2 < middle_x) == half),
                         key=lambda b: b[0])
        lefts = sorted({round(b[0], 3) for b in cluster})
        if len(lefts) == 2:
            west_right = max(b[2] for b in cluster if round(b[0], 3) == lefts[0])
            gaps.append(lefts[1] - west_right)
    report.item("column gap", len(gaps) == 2 and min(gaps) >= COLUMN_GAP,
                ", ".join(f"{g:.2f}" for g in gaps) + f" um, {COLUMN_GAP:.0f} um at least")

    grid = 0.005
    off_grid = [n for n, b in boxes.items()
                if abs(b[0] / grid - round(b[0] / grid)) > 1e-6 or abs(b[1] / grid - round(b[1] / grid)) > 1e-6]
    report.item("macro grid", not off_grid, ", ".join(off_grid) or "every macro on the 5 nm grid")
    layout["macro_boxes"] = boxes


def check_keepouts(layout, sizes, settings, report):
    boxes = layout.get("macro_boxes", {})
    halo = float(settings["macro_halo"])
    hard = {component: box for soft, component, box in layout["blockages"] if not soft and component}
    missing = [name for name, box in boxes.items()
               if name not in hard or any(abs(hard[name][i] - (box[i] + (halo if i > 1 else -halo))) > 0.01
                                          for i in range(4))]
    report.item("macro halos", not missing,
                ", ".join(missing) or f"{len(hard)} blockages of {halo} um around the macros")

    soft = [box for is_soft, component, box in layout["blockages"] if is_soft]
    report.item("channel blockages", len(soft) >= 4, f"{len(soft)} soft blockages between columns")

    intruders = []
    for name, component in layout["components"].items():
        master, location = component
        if master == settings["sram_cell"] or not location or master not in sizes:
            continue
        box = box_of(component, sizes)
        for macro, macro_box in boxes.items():
            if (box[0] < macro_box[2] + halo and box[2] > macro_box[0] - halo
                    and box[1] < macro_box[3] + halo and box[3] > macro_box[1] - halo):
                intruders.append(f"{name} in the halo of {macro}")
    report.item("keep-outs", not intruders, "; ".join(intruders[:5]) or "no cell in a macro halo")


def check_pins(layout, settings, limits, report):
    die = layout["die"]
    boxes = layout.get("macro_boxes", {})
    middle_x = (die[0] + die[2]) / 2
    centre = [0.0, die[2]]
    if boxes:
        centre = [max(b[2] for b in boxes.values() if b[2] < middle_x),
                  min(b[0] for b in boxes.values() if b[0] > middle_x)]
    wrong = []
    top = limits["routing"]["top_layer"]
    for name, (layers, location, special) in layout["pins"].items():
        if special:
            continue
        base = name.split("[")[0]
        edge = next((e for e, patterns in PIN_EDGES.items() if matches(base, patterns)), None)
        if edge is None or location is None:
            wrong.append(f"{name} has no edge")
            continue
        x, y = location
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        if side != edge:
            wrong.append(f"{name} on the {side} edge, not {edge}")
        elif edge != "west" and not centre[0] <= x <= centre[1]:
            wrong.append(f"{name} at x {x:.1f} outside the centre")
        if any(LAYERS.index(layer) > LAYERS.index(top) for layer in layers):
            wrong.append(f"{name} on {'/'.join(layers)}")
    report.item("pin sides", not wrong, "; ".join(wrong[:5]) or
                f"{sum(1 for p in layout['pins'].values() if not p[2])} pins by interface")


def check_layers(layout, settings, limits, report):
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    layers = [settings["pin_layer_h"], settings["pin_layer_v"], signal_top]
    report.item("settings layers", all(LAYERS.index(layer) <= LAYERS.index(top) for layer in layers),
                f"signals {settings['signal_layers']}, pins {settings['pin_layer_h']} and "
                f"{settings['pin_layer_v']}, {top} at most")
    supply = [layers for layers, location, special in layout["pins"].values() if special]
    report.item("supply pins", bool(supply) and all(set(s) == {supply_top} for s in supply),
                f"{len(supply)} supply pins on {supply_top}")


def check_chains(layout, settings, report):
    components = layout["components"]
    pin_net = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    pattern = text(settings["scan_flop_pattern"])
    twin = re.compile(pattern.replace("__(", "__s("))
    plain = re.compile(pattern)
    scan_out = text(settings["scan_out_port"])
    scan_cells = {n for n, c in components.items() if twin.match(c[0])}
    plain_cells = [n for n, c in components.items() if plain.match(c[0])]
    report.item("scan cells", bool(scan_cells) and not plain_cells,
                f"{len(scan_cells)} scan flip-flops, {len(plain_cells)} plain ones")

    def driver(net):
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN" or pin in OUTPUT_PINS:
                return owner, pin
        return None

    def clock_root(name):
        net = pin_net.get((name, "CLK")) or pin_net.get((name, "CLK_N")) or pin_net.get((name, "GATE_N"))
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return ""
            owner, pin = source
            if owner == "PIN":
                return pin
            net = pin_net.get((owner, "A")) or pin_net.get((owner, "CLK"))
        return ""

    def same_cell(master, wanted):
        return re.sub(r"_\d+$", "", master) == re.sub(r"_\d+$", "", wanted)

    def following(net):
        # scan inputs reachable from a net through buffers and inverters
        found = []
        level = [net]
        for _ in range(12):
            upcoming = []
            for current in level:
                for owner, pin in layout["nets"].get(current, []):
                    if owner == "PIN":
                        if pin.startswith(scan_out + "["):
                            found.append(("PIN", pin))
                        continue
                    master = components[owner][0]
                    # repair may size the lockup latch, which keeps it one
                    if pin == "SCD" or (pin == "D" and same_cell(master, settings["lockup_cell"])):
                        found.append((owner, pin))
                    elif pin == "A" and re.search(REPEATER, master):
                        output = pin_net.get((owner, "X")) or pin_net.get((owner, "Y"))
                        if output:
                            upcoming.append(output)
                    elif pin == "A" and master == text(settings["scan_out_gate_cell"]):
                        # the gate that holds a scan output low outside scan mode
                        output = pin_net.get((owner, "X"))
                        if output:
                            upcoming.append(output)
            level = upcoming
        return found

    chains = []
    problems = []
    seen = set()
    lockups = 0
    for index in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        cells = []
        net = start
        previous_clock = None
        while net:
            targets = [t for t in following(net) if t != ("PIN", f"scan_in[{index}]")]
            if len(targets) != 1:
                problems.append(f"chain {index} forks or stops after {len(cells)} cells")
                break
            owner, pin = targets[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if pin == "D":
                lockups += 1
                previous_clock = None
                net = pin_net.get((owner, "Q"))
                continue
            if owner in seen:
                problems.append(f"{owner} is in two chains")
                break
            clock = clock_root(owner)
            if previous_clock and clock != previous_clock:
                problems.append(f"chain {index} passes from {previous_clock} to {clock} without a lockup latch")
            previous_clock = clock
            seen.add(owner)
            cells.append(owner)
            net = pin_net.get((owner, "Q"))
        chains.append(cells)

    lengths = [len(c) for c in chains]
    missing = len(scan_cells - seen)
    balanced = max(lengths) - min(lengths) <= max(1, SCAN_BALANCE / 100.0 * max(lengths))
    report.item("scan chains", not problems and not missing and balanced and min(lengths) > 0,
                "; ".join(problems[:3]) or
                f"{len(chains)} chains of {min(lengths)} to {max(lengths)}, {lockups} lockup latches, "
                f"{missing} cells left out")

    # A chain must not end on a synchronizer's first stage: data from
    # another clock or from an asynchronous port
    async_ports = text(settings["async_ports"]).split()
    names = settings["sync_first_names"]
    first = []
    for cells in chains:
        if not cells:
            continue
        last = cells[-1]
        # the data's source, back through buffers, inverters and delay
        # cells, which placement puts in and takes out again
        source = driver(pin_net.get((last, "D"), ""))
        for _ in range(32):
            if not source or source[0] == "PIN" or not re.search(REPEATER, components[source[0]][0]):
                break
            source = driver(pin_net.get((source[0], "A"), ""))
        reason = None
        if matches(last, names):
            reason = "named as a first stage"
        elif source and source[0] == "PIN" and source[1] in async_ports:
            reason = f"data from {source[1]}"
        elif source and source[0] in scan_cells and clock_root(source[0]) != clock_root(last):
            reason = "data from another clock"
        if reason:
            first.append(f"{last} ({reason})")
    report.item("chain ends", not first, "; ".join(first) or "no chain ends on a synchronizer's first stage")
    report.item("settings scan", int(settings["scan_chains"]) == SCAN_CHAINS
                and float(settings["scan_balance"]) <= SCAN_BALANCE,
                f"{settings['scan_chains']} chains within {settings['scan_balance']} %")


def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    report = Report()

    check_outline(layout, sizes, settings, report)
    check_macros(layout, sizes, settings, report)
    check_keepouts(layout, sizes, settings, report)
    check_pins(layout, settings, limits, report)
    check_layers(layout, settings, limits, report)
    check_chains(layout, settings, report)

    if report.failed:
        print(f"check_floorplan: {report.failed} items failed")
        return 1
    print("check_floorplan: every item passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
