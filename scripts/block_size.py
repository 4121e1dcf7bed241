#!/usr/bin/env python3
# ==================================================================
# block_size.py    outline, utilization and placed cell count
# ==================================================================

import argparse
import re
import sys

# Cells that the placed count leaves out, as the sign-off figure does
UNCOUNTED = re.compile(r"__(tapvpwrvgnd|tap|fill|decap)\w*$|^sky130_ef_sc_hd__decap")
TAP = re.compile(r"__tapvpwrvgnd\w*$")

# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------


def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                macros[match.group(1)] = (float(size.group(1)) * float(size.group(2)),
                                          kind.group(1) if kind else "CORE")
    return sites, macros


def read_def(path, sites):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = [float(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise ValueError(f"{path}: no ROW")
    boxes = []
    steps = set()
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"{path}: site {site} is in no LEF given")
        width, height = sites[site]
        x, y = float(x) / scale, float(y) / scale
        boxes.append((x, y, x + int(across) * max(float(step_x) / scale, width),
                      y + int(up) * max(float(step_y) / scale, height)))
        steps.add(width)
    core = [min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)]

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return die, core, max(steps), components


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------


def areas(components, macros, path, spare_prefix):
    unknown = sorted({master for _, master in components if master not in macros})
    if unknown:
        raise ValueError(f"{path}: no LEF size for {', '.join(unknown[:4])}")
    figures = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "placed": 0, "macro_count": 0,
               "spares": 0, "spare_area": 0.0}
    for name, master in components:
        area, kind = macros[master]
        if kind in ("BLOCK", "RING", "COVER"):
            figures["macros"] += area
            figures["macro_count"] += 1
        elif TAP.search(master):
            figures["taps"] += area
        elif spare_prefix and name.startswith(spare_prefix):
            figures["cells"] += area
            figures["spares"] += 1
            figures["spare_area"] += area
        elif not UNCOUNTED.search(master):
            figures["cells"] += area
            figures["placed"] += 1
    return figures


def utilization(figures, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (figures["cells"] + figures["taps"] + figures["macros"]) / core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--utilization", type=float, default=45.0, help="percent at the floorplan")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--cells", type=int, required=True, help="planned placed logic cells")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare cells and their ties")
    parser.add_argument("--cells-tolerance", type=float, required=True, help="percent")
    args = parser.parse_args()

    try:
        sites, macros = read_lef(args.lef)
        die, core, site_width, components = read_def(args.layout, sites)
        plan_die, plan_core, _, plan_components = read_def(args.floorplan, sites)
        figures = areas(components, macros, args.layout, args.spare_prefix)
        plan_figures = areas(plan_components, macros, args.floorplan, args.spare_prefix)
    except (OSError, ValueError) as error:
        print(f"FAIL  block size cannot be measured: {error}")
        return 1

    failed = 0

    def item(name, ok, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {text}")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    item("die", True, f"{width:.2f} x {height:.2f} um, {width * height / 1e6:.4f} mm2")
    item("core", True, f"{core_width:.2f} x {core_height:.2f} um, {core_width * core_height / 1e6:.4f} mm2")
    off = width - args.aspect * height
    item("aspect ratio", abs(off) <= site_width,
         f"{width / height:.4f} to 1, width {off:+.2f} um from {args.aspect:g} times the height "
         f"({site_width:.2f} um allowed)")
    item("outline kept", die == plan_die and core == plan_core,
         "die and core as at the floorplan" if die == plan_die and core == plan_core
         else f"floorplan die {plan_die[2] - plan_die[0]:.2f} x {plan_die[3] - plan_die[1]:.2f} um")

    # Utilization
    plan_percent = utilization(plan_figures, plan_core)
    percent = utilization(figures, core)
    item("utilization", abs(plan_percent - args.utilization) <= args.utilization_tolerance,
         f"{plan_percent:.2f} % at the floorplan, {args.utilization:g} +/- "
         f"{args.utilization_tolerance:g} points, {percent:.2f} % now "
         f"(cells {figures['cells']:.0f}, taps {figures['taps']:.0f}, "
         f"{figures['macro_count']} macros {figures['macros']:.0f} um2)")

    # Placed logic cells, spares apart
    ratio = figures["placed"] / args.cells
    item("placed cells", abs(ratio - 1.0) * 100.0 <= args.cells_tolerance,
         f"{figures['placed']} logic cells against {args.cells}, ratio {ratio:.3f} "
         f"(+/- {args.cells_tolerance:g} % allowed), {figures['spares']} spare cells apart")

    # Spares and their ties
    share = 100.0 * figures["spares"] / max(figures["placed"], 1)
    print(f"FIGURE placed_cells {figures['placed']}")
    print(f"FIGURE spare_cells {figures['spares']}")
    print(f"FIGURE spare_cells_pct {share:.2f}")
    print(f"FIGURE spare_area_um2 {figures['spare_area']:.1f}")
    print(f"FIGURE placed_cells_ratio {ratio:.3f}")
    print(f"FIGURE utilization_floorplan_pct {plan_percent:.2f}")
    print(f"FIGURE utilization_pct {percent:.2f}")
    print(f"FIGURE aspect_ratio {width / height:.4f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
