#!/usr/bin/env python3
"""GDS layers whose shapes differ between two layouts, from a flat XOR under their top cells."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None


class InputError(Exception):
    pass


def read_layer_map(platform):
    technologies = sorted((platform / "KLayout").glob("*.lyt"))
    if len(technologies) != 1:
        raise InputError(f"no single KLayout technology file in {platform / 'KLayout'}")
    technology = ElementTree.parse(technologies[0]).getroot()

    properties_name = technology.findtext("layer-properties_file")
    lefdef_map = technology.findtext("reader-options/lefdef/layer-map")
    lef_files = technology.findtext("reader-options/lefdef/lef-files")
    if not properties_name or not lefdef_map or not lef_files:
        raise InputError(f"{technologies[0]} names no layer properties, LEF/DEF layer map or technology LEF")
    properties = technologies[0].parent / properties_name
    tech_lef = platform / "lef" / Path(lef_files.split(",")[0].strip()).name
    for path in (properties, tech_lef):
        if not path.is_file():
            raise InputError(f"{path} is missing")

    # names by layer and datatype, from the layer properties
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.*\S)", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1)
    if not names:
        raise InputError(f"{properties} holds no named layers")

    # GDS layer numbers of the LEF layers
    lef_layers = {}
    for name, layer in re.findall(r"'(\w+) : (\d+)/\d+'", lefdef_map):
        lef_layers.setdefault(name, int(layer))

    # A cut layer counts as metal only between two routing layers. V0 lies under M1 and lands
    # on the local interconnect (LISD, LIG) that contacts diffusion and gates, so it is drawn
    # only inside the cells and stays with the base layers.
    stack = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", tech_lef.read_text(), re.M)
    stack = [(name, kind) for name, kind in stack if kind in ("ROUTING", "CUT")]
    metal = {}
    base_cuts = {}
    for index, (name, kind) in enumerate(stack):
        if name not in lef_layers:
            continue
        below = stack[index - 1][1] if index > 0 else None
        above = stack[index + 1][1] if index + 1 < len(stack) else None
        if kind == "CUT" and (below != "ROUTING" or above != "ROUTING"):
            base_cuts[lef_layers[name]] = name
        else:
            metal[lef_layers[name]] = name
    if not metal:
        raise InputError(f"{tech_lef} and {technologies[0]} give no routing layers with GDS numbers")
    return {"names": names, "metal": metal, "base_cuts": base_cuts, "source": properties, "tech_lef": tech_lef}


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    if top.bbox().empty():
        raise InputError(f"{path} has no shapes under its top cell {top.name}")
    return layout, top


def flat_texts(layout, top, layer):
    texts = Counter()
    if layer is None:
        return texts
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def compare(old, new, threads, tile_size):
    old_layout, old_top = old
    new_layout, new_top = new
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise InputError(f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Each tile takes the shapes that touch it and keeps the XOR clipped to its own box, so
    # the pieces add up to the whole XOR exactly.
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(tile_size, tile_size)
    processor.threads = threads
    results = {}
    for index, (layer, datatype) in enumerate(layers):
        for prefix, (layout, top) in (("old", old), ("new", new)):
            found = layout.find_layer(layer, datatype)
            processor.input(f"{prefix}{index}", top.begin_shapes_rec(found) if found is not None else db.Region())
        results[(layer, datatype)] = db.Region()
        processor.output(f"xor{index}", results[(layer, datatype)])
        processor.queue(f"_output(xor{index}, old{index} ^ new{index})")
    processor.execute("mask change XOR")

    changes = []
    for layer, datatype in layers:
        region = results[(layer, datatype)].merged()
        text_changes = flat_texts(old_layout, old_top, old_layout.find_layer(layer, datatype))
        text_changes.subtract(flat_texts(new_layout, new_top, new_layout.find_layer(layer, datatype)))
        texts = sum(abs(count) for count in text_changes.values())
        if region.is_empty() and texts == 0:
            continue
        changes.append({"layer": (layer, datatype), "area": region.area() * old_layout.dbu ** 2,
                        "spots": region.count(), "texts": texts,
                        "extent": None if region.is_empty() else region.bbox().to_dtype(old_layout.dbu)})
    return layers, changes


def area_text(area):
    if 0 < area < 5e-7:
        return f"{area:.2e}"
    return f"{area:.6f}"


def table(rows, header, right):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the base layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--platform", required=True, help="ORFS platform folder holding the KLayout layer map")
    parser.add_argument("--out", help="file for the change list, which is also printed")
    parser.add_argument("--metal-only", action="store_true", help="exit 1 when any base layer differs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    arguments = parser.parse_args()

    if db is None:
        print("mask_changes: the klayout Python module is not installed")
        return 2
    try:
        layer_map = read_layer_map(Path(arguments.platform))
        old = read_layout(arguments.old)
        new = read_layout(arguments.new)
        layers, changes = compare(old, new, arguments.threads, arguments.tile)
    except (InputError, OSError, ElementTree.ParseError) as error:
        print(f"mask_changes: {error}")
        return 2

    names = layer_map["names"]
    metal = layer_map["metal"]
    lines = [
        "Mask change list, written by scripts/mask_changes.py",
        "",
        f"Base layout: {arguments.old} (top cell {old[1].name})",
        f"Changed layout: {arguments.new} (top cell {new[1].name})",
        f"Layer names: {layer_map['source']}",
        "Metal layers: GDS layers " + ", ".join(f"{number} ({name})" for number, name in sorted(metal.items()))
        + f", the routing layers and the cuts between them in {layer_map['tech_lef'].name}, with every datatype.",
        "Base layers: every other layer.",
    ]
    if layer_map["base_cuts"]:
        lines.append("A cut layer that does not lie between two routing layers is drawn only inside the cells and "
                     "counts as base: " + ", ".join(f"GDS layer {number} ({name})"
                                                   for number, name in sorted(layer_map["base_cuts"].items())) + ".")
    lines.append("")

    rows = []
    base_changes = []
    for change in changes:
        layer, datatype = change["layer"]
        kind = "metal" if layer in metal else "base"
        name = names.get((layer, datatype), "not in the layer map")
        extent = change["extent"]
        where = "" if extent is None else (f"({extent.left:.3f}, {extent.bottom:.3f}) to "
                                           f"({extent.right:.3f}, {extent.top:.3f})")
        rows.append([f"{layer}/{datatype}", name, kind, area_text(change["area"]), change["spots"],
                     change["texts"], where])
        if kind == "base":
            base_changes.append(f"{layer}/{datatype} {name}")
    if rows:
        lines += table(rows, ["GDS layer", "Name", "Class", "Changed um2", "Polygons", "Texts", "Extent (um)"],
                       right=(3, 4, 5))
    else:
        lines.append("No layer differs.")
    lines += ["", f"Layers compared: {len(layers)}. Layers that differ: {len(rows)} "
                  f"(metal {len(rows) - len(base_changes)}, base {len(base_changes)})."]

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.out:
        Path(arguments.out).write_text(report)
    if arguments.metal_only and base_changes:
        print("mask_changes: base layers differ: " + "; ".join(base_changes))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
