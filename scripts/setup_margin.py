#!/usr/bin/env python3
"""Setup slack of an ECO layout against its base layout, at one speed grade.

Reads two tables of setup timing (grade, mode, corner, setup slack in ps, and
the path), as make writes them for each routed layout from the flow's timer on
the extraction of its final timing, and takes the worst setup slack at the
slow corner over the given modes at the given grade. The layout passes when
its slack is at least the base layout's.

Exit 0: at least the base's slack. Exit 1: below it. Exit 2: a table that is
missing, holds a line that does not read, or lacks a row that is asked for.
"""

import argparse
import sys


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != ["grade", "mode", "corner", "setup", "ps", "path"]:
        raise ValueError(f"{path}: no header 'grade mode corner setup ps path'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 7 or fields[5] != "->":
            raise ValueError(f"{path}:{number}: line does not read: {line!r}")
        grade, mode, corner, setup = fields[:4]
        try:
            rows[(grade, mode, corner)] = float(setup)
        except ValueError:
            raise ValueError(f"{path}:{number}: slack does not read: {line!r}")
    return rows


def worst_setup(rows, path, grade, modes):
    slacks = []
    for mode in modes:
        key = (grade, mode, "slow")
        if key not in rows:
            raise ValueError(f"{path}: no row for grade {grade}, mode {mode}, slow corner")
        slacks.append((rows[key], mode))
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base layout's setup timing table")
    parser.add_argument("--layout", required=True, help="the ECO layout's setup timing table")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--names", nargs=2, default=["base", "layout"], metavar=("BASE", "LAYOUT"))
    arguments = parser.parse_args()
    try:
        base = worst_setup(read_table(arguments.base), arguments.base, arguments.grade, arguments.modes)
        layout = worst_setup(read_table(arguments.layout), arguments.layout, arguments.grade, arguments.modes)
    except ValueError as error:
        print(f"setup_margin: {error}")
        return 2
    base_name, layout_name = arguments.names
    print(f"setup at the slow corner, {arguments.grade} MHz, worst of {', '.join(arguments.modes)}: "
          f"{base_name} {base[0]:+.3f} ps ({base[1]}), {layout_name} {layout[0]:+.3f} ps ({layout[1]})")
    if layout[0] < base[0]:
        print(f"setup_margin: {layout_name} has {base[0] - layout[0]:.3f} ps less setup slack than {base_name}")
        return 1
    print(f"setup_margin: {layout_name} keeps at least {base_name}'s setup slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
