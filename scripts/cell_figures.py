#!/usr/bin/env python3
"""Placed cell count, threshold-voltage mix, utilization and spare cells of a placed or routed DEF."""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT_PCT = 35.0
PLANNED_CELLS = 50000
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)", re.I)
SPARE_KINDS = ("TIE", "INV", "NAND2", "NOR2", "AOI21", "OAI21", "SDFH")


def lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_spares(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["name", "cell", "region", "group"]:
        raise ValueError(f"{path} does not begin with the columns name, cell, region and group")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] in spares:
            raise ValueError(f"{path} line {number} is not a new name with a cell, a region and a group")
        spares[fields[0]] = (fields[1], fields[2])
    return spares


def read_def(path):
    units, core, parts = 1000, None, []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                core = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                parts.append((words[1], words[2]))
    if core is None or not parts:
        raise ValueError(f"{path} has no DIEAREA or no COMPONENTS")
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    return parts, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--spares", required=True, help="spare cell list: name, cell, region, group")
    args = parser.parse_args()

    try:
        components, die_width, die_height = read_def(args.def_file)
        spares = read_spares(args.spares)
        sizes = lef_sizes(args.lef_dir)
    except (OSError, ValueError) as error:
        print(f"cell_figures: cannot read the inputs: {error}")
        return 2
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        print(f"cell_figures: no LEF size for {len(unknown)} masters, first {unknown[:3]}")
        return 2

    # spares apart from the cells that serve the function
    spare_parts = [(name, master) for name, master in components if name in spares]
    parts = [master for name, master in components if name not in spares]
    macros = [master for master in parts if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM"))]
    cells = [master for master in parts if master not in macros and not PHYSICAL.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    lvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_L"))
    rvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_R"))
    cell_area = sum(sizes[master] for master in cells)
    macro_area = sum(sizes[master] for master in macros)
    slvt_pct = 100.0 * slvt / len(cells)

    table = {}
    for name, master in spare_parts:
        kind = next((kind for kind in SPARE_KINDS if master.startswith(kind)), master)
        count, area = table.get((spares[name][1], kind), (0, 0.0))
        table[(spares[name][1], kind)] = (count + 1, area + sizes[master])
    spare_cells = sum(count for (_, kind), (count, _) in table.items() if kind != "TIE")
    spare_ties = sum(count for (_, kind), (count, _) in table.items() if kind == "TIE")
    spare_area = sum(area for count, area in table.values())

    print(f"FIGURE placed_cells {len(cells)}")
    print(f"FIGURE placed_cells_of_plan_pct {100.0 * len(cells) / PLANNED_CELLS:.1f}")
    print(f"FIGURE macros {len(macros)}")
    print(f"FIGURE rvt_cells {rvt}")
    print(f"FIGURE lvt_cells {lvt}")
    print(f"FIGURE slvt_cells {slvt}")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE cell_area_um2 {cell_area:.1f}")
    print(f"FIGURE macro_area_um2 {macro_area:.1f}")
    print(f"FIGURE die_aspect {die_width / die_height:.3f}")
    print(f"FIGURE spare_cells {spare_cells}")
    print(f"FIGURE spare_tie_cells {spare_ties}")
    print(f"FIGURE spare_cells_pct {100.0 * spare_cells / len(cells):.2f}")
    print(f"FIGURE spare_area_um2 {spare_area:.1f}")
    for region, kind in sorted(table):
        count, area = table[(region, kind)]
        print(f"spares {region:10s} {kind:6s} {count:4d} {area:7.2f} um2")

    failures = []
    placed_spares = {name: master for name, master in spare_parts}
    missing = [name for name in spares if name not in placed_spares]
    swapped = [name for name, master in placed_spares.items() if master != spares[name][0]]
    unlisted = [name for name, _ in components if name.startswith("spare_") and name not in spares]
    for names, what in ((missing, "listed but not in the layout"), (swapped, "not of their listed cell"),
                        (unlisted, "in the layout but not listed")):
        if names:
            failures.append(f"spares: {len(names)} {what}, such as {names[0]}")
    if len(macros) != 11:
        failures.append(f"macros: {len(macros)}, the plan has 11")
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"slvt_pct: {slvt_pct:.2f}% of cells, at most {SLVT_LIMIT_PCT}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS spares: the {len(spares)} listed cells are in the layout")
    print(f"PASS slvt_pct: {slvt_pct:.2f}% of cells, at most {SLVT_LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
