#!/usr/bin/env python3
# ====================================================================
# setup.py    technology set-up on the installed sky130A kit
# ====================================================================
"""Writes the run-time technology files of the flow into one folder.

The kit is only tightened or trimmed: cells are barred, clock cells are
listed, limits are set and per-layer RC values are taken from the kit's
extraction rules and fitted to extraction. Nothing under PDK_ROOT is changed.
"""

import argparse
import bisect
import os
import re
import sys
from pathlib import Path

# --------------------------------------------------------------------
# Kit and targets
# --------------------------------------------------------------------

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELL_LIB = PDK / "libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
TECH_LEF = PDK / "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__{}.tlef"
RCX_RULES = PDK / "libs.tech/openlane/rules.openrcx.sky130A.{}.calibre"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LEF = PDK / f"libs.ref/sky130_sram_macros/lef/{SRAM}.lef"
SRAM_LIB = PDK / f"libs.ref/sky130_sram_macros/lib/{SRAM}_TT_1p8V_25C.lib"
CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
CELL_GDS = PDK / "libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"
MCON_GDS = (67, 44)

MAX_SLEW_DATA = 1.2
MAX_SLEW_CLOCK = 0.6
SRAM_ANTENNA_GATE_AREA = 0.06

# Driver against each macro address and mask pin, and its stub of wire
PIN_DRIVER = "sky130_fd_sc_hd__buf_2"
PIN_DRIVER_INPUT_SLEW = 0.6
PIN_STUB_UM = 25.0
PIN_SLEW_MARGIN = 1.5

# --------------------------------------------------------------------
# Routing context of a wire
# --------------------------------------------------------------------

# Layers as the extraction rules number them (1 is li1), and each cut
# with the layer it lands on
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIAS = {"mcon": "li1", "via": "met1", "via2": "met2", "via3": "met3", "via4": "met4"}

# Share of each layer covered by other wires, as a placed and routed block
# with macros is seen by a wire that crosses it: cell internals on li1,
# signal routing on met1 to met4, and supply straps on met4 and met5.
COVER = {"li1": 0.35, "met1": 0.35, "met2": 0.45, "met3": 0.40, "met4": 0.35, "met5": 0.25}

# Chance that a neighbour on the same layer lies on the next track, on the
# track after it, or further off, for each side of the wire.
NEIGHBOUR = [(1, 0.40), (2, 0.30), (None, 0.30)]

# --------------------------------------------------------------------
# Capacitance fitted to extraction
# --------------------------------------------------------------------

# Capacitance of the signal layers per um of global route (fF/um), fitted
# to extraction by scripts/layer_capacitance.py (make layer-capacitance)
# and committed beside this file. The values replace the cover and
# neighbour model above on those layers, which overstated crowding
# against extraction. li1 and met5 carry no signal wire, so they keep
# the model.
CAPACITANCE_TABLE = Path(__file__).resolve().parent / "layer_capacitance.txt"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]


def read_capacitance(path):
    """{rules: {layer: fF/um}} from the fitted table."""
    table, header = {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "rules":
            header = words
            continue
        if header is None or len(words) != len(header):
            raise SystemExit(f"{path}: not a row of the table: {line}")
        row = dict(zip(header, words))
        table[words[0]] = {layer: float(row[layer]) for layer in SIGNAL_LAYERS}
    if sorted(table) != ["max", "min", "nom"]:
        raise SystemExit(f"{path}: rows min, nom and max expected")
    return table


CORNERS = {"slow": "max", "fast": "min", "typical": "nom"}


def parse_rules(path):
    """{(layer, kind, over, under): [(distance, coupling, fringe, resistance)]}, pF and kohm per um."""
    tables, key, rows = {}, None, None
    for line in path.read_text().splitlines():
        words = line.split()
        head = re.match(r"^Metal (\d) (RESOVER|OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?$", line)
        if head:
            level, kind, first, second = head.groups()
            if first is None:
                continue
            over = int(first) if kind in ("RESOVER", "OVER") else 0
            under = int(second) if second else (int(first) if kind in ("UNDER", "DIAGUNDER") else 0)
            if kind == "OVER" and second:
                kind = "OVERUNDER"
            key, rows = (int(level), kind, over, under), []
        elif words[:1] == ["DIST"]:
            rows = []
        elif words[:2] == ["END", "DIST"] and key:
            tables[key] = rows
            key = None
        elif key and len(words) == 4:
            rows.append(tuple(float(word) for word in words))
    return tables


def side(table, distance):
    """Coupling plus fringe of one side, at a neighbour distance (None: no neighbour)."""
    if distance is None:
        return table[-1][2]
    distances = [row[0] for row in table]
    at = min(bisect.bisect_left(distances, distance), len(table) - 1)
    if at == 0 or distances[at] == distance:
        return table[at][1] + table[at][2]
    low, high = table[at - 1], table[at]
    share = (distance - low[0]) / (high[0] - low[0])
    return sum(low[i] + share * (high[i] - low[i]) for i in (1, 2))


def layer_rc(tables, level, pitch, width):
    """Mean capacitance per um over neighbour and cover contexts, and the resistance per um."""
    below = level - 1 if level > 1 else 0
    above = level + 1 if level < len(LAYERS) else 0
    cover_below = COVER[LAYERS[below - 1]] if below else 0.0
    cover_above = COVER[LAYERS[above - 1]] if above else 0.0
    contexts = [((level, "OVER", 0, 0), (1 - cover_below) * (1 - cover_above))]
    if below:
        contexts.append(((level, "OVER", below, 0), cover_below * (1 - cover_above)))
    if above:
        contexts.append(((level, "UNDER", 0, above), (1 - cover_below) * cover_above))
    if below and above:
        contexts.append(((level, "OVERUNDER", below, above), cover_below * cover_above))
    capacitance = 0.0
    for key, weight in contexts:
        table = tables[key]
        one_side = sum(chance * side(table, None if tracks is None else tracks * pitch - width)
                       for tracks, chance in NEIGHBOUR)
        capacitance += weight * 2 * one_side
    resistance = tables[(level, "RESOVER", 0, 0)][0][3]
    return capacitance, resistance


def cut_resistance(layers, geometry, landing):
    """One square of the landing layer, which is all that extraction counts at a cut."""
    return layers[landing][1] * geometry[landing][1]


def parse_tech_lef(path):
    """Routing layers {name: (pitch, width)}."""
    layers, name, kind = {}, None, None
    pitch = width = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name, kind, pitch, width = words[1], None, None, None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and kind == "ROUTING" and words[:1] == ["PITCH"]:
            pitch = float(words[1])
        elif name and kind == "ROUTING" and words[:1] == ["WIDTH"] and width is None:
            width = float(words[1])
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING":
                layers[name] = (pitch, width)
            name = None
    return layers


# --------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------

def cell_groups(path):
    """{cell: set of group kinds inside it} for the cells of a Liberty file."""
    groups, cell, depth = {}, None, 0
    for line in path.read_text().splitlines():
        if depth == 1:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                groups[cell] = set()
        elif cell:
            kind = re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line)
            if kind:
                groups[cell].add(kind.group(1))
            if "clock_gating_integrated_cell" in line:
                groups[cell].add("clock_gate")
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            cell = None
    return groups


def dont_use(groups):
    barred = []
    for cell, kinds in sorted(groups.items()):
        short = cell.split("__")[-1]
        if short.startswith("lpflow_") or short.startswith("probe"):
            barred.append(cell)
        elif kinds & {"ff", "latch"} and "clock_gate" not in kinds and short.endswith("_1"):
            barred.append(cell)
    return barred


def clock_cells(groups, prefix):
    cells = [cell for cell in groups if re.fullmatch(rf"sky130_fd_sc_hd__{prefix}_\d+", cell)]
    return sorted(cells, key=lambda cell: int(cell.rsplit("_", 1)[1]))


def driver_slew(path, cell, input_slew, load_pf):
    """Worst output transition of a cell's timing tables at one input slew and load."""
    text = path.read_text()
    start = text.index(f'cell ("{cell}")')
    body = text[start:text.index("\n    cell (", start + 10)]
    worst = 0.0
    for table in re.finditer(r'(?:rise|fall)_transition \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(((?:[^)])*)\)', body):
        slews = [float(value) for value in table.group(1).split(",")]
        loads = [float(value) for value in table.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(3))]
        worst = max(worst, bilinear(slews, loads, rows, input_slew, load_pf))
    return worst


def bilinear(xs, ys, rows, x, y):
    def bracket(axis, value):
        at = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return at - 1, at, (value - axis[at - 1]) / (axis[at] - axis[at - 1])
    i, j, s = bracket(xs, x)
    k, m, t = bracket(ys, y)
    low = rows[i][k] + t * (rows[i][m] - rows[i][k])
    high = rows[j][k] + t * (rows[j][m] - rows[j][k])
    return low + s * (high - low)


# --------------------------------------------------------------------
# Macro views
# --------------------------------------------------------------------

def sram_lef(text):
    """Adds the antenna gate area to every input pin, after its direction."""
    out, in_pin = [], False
    for line in text.splitlines():
        out.append(line)
        if re.match(r"\s*PIN\s", line):
            in_pin = True
        elif in_pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {SRAM_ANTENNA_GATE_AREA} ;")
            in_pin = False
        elif re.match(r"\s*DIRECTION\s", line):
            in_pin = False
    return "\n".join(out) + "\n"


def cell_lef(text, gds_path):
    """Adds to each cell's obstructions the mcon shapes that its layout
    holds and its abstract leaves out. The router otherwise drops its own
    via onto a pin beside such a contact, and the two merge into one
    contact longer than ct.1_b allows."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(gds_path))
    layer = layout.layer(*MCON_GDS)

    def missing(name, body):
        declared, current = [], None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == "mcon":
                declared.append([float(word) for word in words[1:5]])
        if not layout.has_cell(name):
            return []
        found = []
        for shape in layout.cell(layout.cell_by_name(name)).shapes(layer).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if not any(x0 < box.right and box.left < x1 and y0 < box.top and box.bottom < y1
                       for x0, y0, x1, y1 in declared):
                found.append(box)
        return found

    added = 0

    def patch(macro):
        nonlocal added
        name, body = macro.group(1), macro.group(2)
        boxes = missing(name, body)
        if not boxes:
            return macro.group(0)
        added += len(boxes)
        rects = "".join(f"      RECT {box.left:.6f} {box.bottom:.6f} {box.right:.6f} {box.top:.6f} ;\n"
                        for box in boxes)
        block = f"    LAYER mcon ;\n{rects}"
        if re.search(r"^  OBS\s*$", body, re.M):
            body = re.sub(r"^(  OBS\s*\n)", lambda found: found.group(1) + block, body, count=1, flags=re.M)
        else:
            body += f"  OBS\n{block}  END\n"
        return f"MACRO {name}\n{body}END {name}"

    text = re.sub(r"^MACRO (\S+)\n(.*?)^END \1", patch, text, flags=re.M | re.S)
    if not added:
        raise SystemExit(f"{gds_path}: no contact missing from {CELL_LEF}, so the check itself is suspect")
    print(f"cell abstract: {added} contacts added to the obstructions")
    return text


def sram_lib(text):
    """Removes the 0.04 ns pin limit, which no cell meets. The set-up may only
    tighten or remove a kit limit, so the limit is not replaced: the
    project's macro-pin slew check holds these pins to what a driver placed
    against the pin reaches (macro_pin_slew.txt)."""
    limited = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    if not limited.search(text):
        raise SystemExit(f"{SRAM_LIB}: no 0.04 ns max_transition found")
    return limited.sub("", text)


# --------------------------------------------------------------------
# Writers
# --------------------------------------------------------------------

def banner(name, text, mark="#"):
    rule = mark + " " + "=" * 68
    return f"{rule}\n{mark} {name}    {text}\n{rule}\n{mark} Generated by tech/setup.py from the installed kit; do not edit.\n\n"


def write(path, text):
    path.write_text(text)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tech", help="output folder")
    parser.add_argument("--capacitance", default=CAPACITANCE_TABLE, type=Path,
                        help="fitted capacitance table")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    groups = cell_groups(CELL_LIB)
    barred = dont_use(groups)
    buffers, inverters = clock_cells(groups, "clkbuf"), clock_cells(groups, "clkinv")
    if not barred or not buffers or not inverters:
        raise SystemExit(f"{CELL_LIB}: cell lists came out empty")

    # Cell lists
    lines = banner("tech.mk", "cell lists and limits for the flow")
    lines += f"TDEC_DONT_USE_CELLS    = {' '.join(barred)}\n"
    lines += f"TDEC_CLOCK_BUFFERS     = {' '.join(buffers)}\n"
    lines += f"TDEC_CLOCK_INVERTERS   = {' '.join(inverters)}\n"
    lines += f"TDEC_MAX_SLEW_DATA     = {MAX_SLEW_DATA}\n"
    lines += f"TDEC_MAX_SLEW_CLOCK    = {MAX_SLEW_CLOCK}\n"
    lines += f"TDEC_SRAM_LEF          = {out.resolve()}/{SRAM}.lef\n"
    lines += f"TDEC_SRAM_LIB          = {out.resolve()}/{SRAM}.lib\n"
    lines += f"TDEC_LAYER_RC          = {out.resolve()}/layer_rc.tcl\n"
    write(out / "tech.mk", lines)
    write(out / "dont_use.txt", "\n".join(barred) + "\n")
    write(out / "clock_cells.txt", "\n".join(buffers + inverters) + "\n")

    # Limits
    text = banner("limits.tcl", "transition limits for flow sessions")
    text += f"set_max_transition {MAX_SLEW_DATA} [current_design]\n"
    text += f"set_max_transition -clock_path {MAX_SLEW_CLOCK} [all_clocks]\n"
    write(out / "limits.tcl", text)

    # Per-layer RC
    # Cuts take one square of their landing layer instead of the kit's cut
    # resistance (up to 23 ohm at max), because extraction reads a
    # technology LEF without cut resistance and counts only that metal.
    geometry = parse_tech_lef(Path(str(TECH_LEF).format("nom")))
    fitted_capacitance = read_capacitance(args.capacitance)
    values, modelled = {}, {}
    for rules in ("min", "nom", "max"):
        tables = parse_rules(Path(str(RCX_RULES).format(rules)))
        values[rules] = {"layers": {}, "vias": {}}
        modelled[rules] = {}
        for level, name in enumerate(LAYERS, start=1):
            pitch, width = geometry[name]
            capacitance, resistance = layer_rc(tables, level, pitch, width)
            modelled[rules][name] = capacitance
            fitted = fitted_capacitance[rules].get(name)
            if fitted is not None:
                capacitance = fitted / 1000.0
            values[rules]["layers"][name] = (capacitance, resistance)
        for name, landing in VIAS.items():
            values[rules]["vias"][name] = cut_resistance(values[rules]["layers"], geometry, landing)

    def commands(rules, corner):
        where = f"-corner {corner} " if corner else ""
        rows = []
        for name, (capacitance, resistance) in values[rules]["layers"].items():
            rows.append(f"set_layer_rc {where}-layer {name:<4} -capacitance {capacitance:.5e} -resistance {resistance:.5e}")
        for name, resistance in values[rules]["vias"].items():
            rows.append(f"set_layer_rc {where}-via   {name:<4} -resistance {resistance:.5e}")
        rows.append(f"set_wire_rc {where}-signal -layers {{met2 met3}}")
        rows.append(f"set_wire_rc {where}-clock  -layers {{met3 met4}}")
        return "\n".join(rows) + "\n"

    text = banner("layer_rc.tcl", "per-layer RC for the slow and fast corners")
    text += "# Capacitance in pF/um, resistance in kohm/um and kohm per cut\n\n"
    for corner, rules in (("slow", "max"), ("fast", "min")):
        text += f"# {corner.capitalize()} corner, {rules} rules\n" + commands(rules, corner) + "\n"
    write(out / "layer_rc.tcl", text)
    for rules in ("min", "nom", "max"):
        text = banner(f"layer_rc_{rules}.tcl", f"per-layer RC, {rules} rules, one corner")
        write(out / f"layer_rc_{rules}.tcl", text + commands(rules, None))

    table = ["layer  rules  C (fF/um)  C model (fF/um)  R (ohm/um)"]
    for rules in ("min", "nom", "max"):
        for name, (capacitance, resistance) in values[rules]["layers"].items():
            table.append(f"{name:<6} {rules:<6} {capacitance * 1000:9.4f}  {modelled[rules][name] * 1000:15.4f}"
                         f"  {resistance * 1000:10.4f}")
    write(out / "layer_rc.txt", "\n".join(table) + "\n")

    # Macro views
    # The stub is drawn wire beside the pin, so it takes the kit's value
    # and not the fit, which is per um of global route
    wire = modelled["max"]["met2"] * PIN_STUB_UM
    pin_cap = float(re.search(r"capacitance\s*:\s*([\d.]+)", SRAM_LIB.read_text().split("bus(addr0)")[1]).group(1))
    reached = driver_slew(CELL_LIB, PIN_DRIVER, PIN_DRIVER_INPUT_SLEW, pin_cap + wire)
    pin_slew = round(reached * PIN_SLEW_MARGIN + 0.005, 2)
    write(out / CELL_LEF.name, cell_lef(CELL_LEF.read_text(), CELL_GDS))
    write(out / f"{SRAM}.lef", sram_lef(SRAM_LEF.read_text()))
    write(out / f"{SRAM}.lib", sram_lib(SRAM_LIB.read_text()))
    write(out / "macro_pin_slew.txt",
          f"driver {PIN_DRIVER} at {PIN_DRIVER_INPUT_SLEW} ns input slew, load {(pin_cap + wire) * 1000:.2f} fF: "
          f"{reached:.3f} ns; pin limit {pin_slew:.2f} ns\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
