#!/usr/bin/env python3
"""Cells and registers by unit from a synthesis cell report by module."""

import re
import sys

UNITS = (
    ("Lookup and select", ("btb_lookup",)),
    ("Full-target table", ("btb_full_target",)),
    ("Return stack", ("btb_return_stack",)),
    ("Update path", ("btb_update",)),
    ("Fetch target queue", ("btb_fetch_queue",)),
    ("Prefetcher and filter", ("btb_prefetch",)),
    ("Ring node", ("btb_ring_node",)),
    ("MBIST and macro wrappers", ("btb_mbist", "btb_sram_256x32", "btb_sram_256x64", "btb_regfile_64x64")),
    ("Top level: clock gates, isolation cells, synchronizers", ("melanite_btb",)),
)
MACRO = re.compile(r"^fake")
REGISTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"CELLS BY UNIT FAIL {message}")
    sys.exit(1)


def read_report(path):
    modules = {}
    module = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        header = re.match(r"^=== (\S+) ===$", line)
        if line.strip() == "=== design hierarchy ===":
            break
        if header:
            module = header.group(1).replace("\\", "")
            modules[module] = {"cells": 0, "registers": 0, "macros": 0}
            continue
        row = re.match(r"^\s+(\d+)\s+[0-9.]+\s+(\S+)$", line)
        if module and row and row.group(2) != "cells":
            count, cell = int(row.group(1)), row.group(2)
            if MACRO.match(cell):
                modules[module]["macros"] += count
            else:
                modules[module]["cells"] += count
                if REGISTER.match(cell):
                    modules[module]["registers"] += count
    if not modules:
        fail(f"no module in {path}")
    return modules


# Variants of one module are written as name$1, name$2 and so on, and a module
# with parameters other than its defaults as name__ and a hash of them.
def base_name(module):
    return re.sub(r"__[0-9a-f]+$", "", module.split("$")[0])


def main():
    if len(sys.argv) != 2:
        fail("usage: cells_by_unit.py CELLS_BY_MODULE.txt")
    modules = read_report(sys.argv[1])
    counted = set()
    rows = []
    for unit, names in UNITS:
        found = [module for module in modules if base_name(module) in names]
        if {base_name(module) for module in found} != set(names):
            fail(f"{unit}: modules {sorted(set(names) - {base_name(m) for m in found})} missing from the report")
        counted.update(found)
        cells = sum(modules[module]["cells"] for module in found)
        registers = sum(modules[module]["registers"] for module in found)
        rows.append((unit, cells, registers))
    left = sorted(set(modules) - counted)
    if left:
        fail(f"modules of no unit: {left}")
    total = sum(row[1] for row in rows)
    width = max(len(row[0]) for row in rows)
    print(f"{'unit':{width}} {'cells':>7} {'registers':>9}")
    for unit, cells, registers in rows:
        print(f"{unit:{width}} {cells:7d} {registers:9d}")
    print(f"{'total':{width}} {total:7d} {sum(row[2] for row in rows):9d}")
    print(f"FIGURE synthesis_cells_by_unit_total {total}")


if __name__ == "__main__":
    main()
