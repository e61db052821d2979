#!/usr/bin/env python3
"""Copy of a routed GDS with one instance moved or one top-level wire removed, for the mask change list's tests."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (100, 0)


def def_location(path, instance):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    placed = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not placed:
        raise SystemExit(f"mask_changes_copy: {instance} is not placed in {path}")
    scale = float(units.group(1))
    return placed.group(1), int(placed.group(2)) / scale, int(placed.group(3)) / scale


def move_instance(layout, top, def_file, instance, dx):
    master, x, y = def_location(def_file, instance)
    boundary = layout.find_layer(*BOUNDARY)
    matches = []
    for placed in top.each_inst():
        if placed.cell.name != master:
            continue
        box = placed.cell.dbbox_per_layer(boundary).transformed(placed.dcplx_trans)
        if abs(box.left - x) < 1e-4 and abs(box.bottom - y) < 1e-4:
            matches.append(placed)
    if len(matches) != 1:
        raise SystemExit(f"mask_changes_copy: {len(matches)} instances of {master} at ({x}, {y}), not one")
    matches[0].transform(db.DTrans(dx, 0.0))
    print(f"moved {instance} ({master}) from ({x:.3f}, {y:.3f}) by {dx} um in x")


def remove_widest_wire(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"mask_changes_copy: no layer {layer}/{datatype}")
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        raise SystemExit(f"mask_changes_copy: no shapes on {layer}/{datatype} in {top.name}")
    largest = max(shapes, key=lambda shape: shape.polygon.area())
    print(f"removed {largest.dbbox()} on {layer}/{datatype}, {largest.polygon.area() * layout.dbu ** 2:.4f} um2")
    top.shapes(index).erase(largest)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--move", help="instance to move, found at its DEF location")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--dx", type=float, default=0.054)
    parser.add_argument("--remove-wire", help="layer/datatype whose largest top-level shape is removed")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    if arguments.move:
        move_instance(layout, top, arguments.def_file, arguments.move, arguments.dx)
    if arguments.remove_wire:
        layer, datatype = (int(value) for value in arguments.remove_wire.split("/"))
        remove_widest_wire(layout, top, layer, datatype)
    layout.write(arguments.copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
