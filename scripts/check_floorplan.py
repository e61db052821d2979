#!/usr/bin/env python3
"""Floorplan, spare cell and scan checks of the placed or routed design. Exits 1 on a failed check, 2 on unreadable input."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
TARGET_ASPECT = 1.6
MIN_ROW_WIDTH = 14.0
FLUSH_TOLERANCE = 2.2
CLOCK_CHAINS = {"clk": 8, "ring_clk": 1}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
PIN_SIDES = [
    (r"^(redir_|upd_|ovr_)", "west"),
    (r"^(fq_|pf_)", "east"),
    (r"^(ring_|scan_|test_mode$|mbist_mode$|bist_|clk$|rst_n$)", "north"),
]
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync.*first_stage")
ASYNCHRONOUS_INPUTS = {"rst_n", "ring_rst_n", "bist_start", "mbist_mode"}

SPARE_SHARE_PCT = (0.8, 1.5)
SPARE_KINDS = ("INV", "NAND2", "NOR2", "AOI21", "OAI21", "SDFH")
SPARE_REACH = 30.0
SPARE_NEARER = 0.75
SPARE_UNITS = {"prefetch": "u_prefetch.", "update": "u_update.", "queue": "u_fetch_queue."}

# DEF orientations: where the west edge of the master and its top end up
PIN_EDGE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
TOP_GOES_DOWN = {"S", "FS"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale))
        design["site_width"] = step_x / scale

    design["components"] = {}
    for words in def_statements(text, "COMPONENTS") or []:
        name, master = words[1], words[2]
        status, x, y, orientation = None, 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x = int(words[index + 2]) / scale
                y = int(words[index + 3]) / scale
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y,
                                      "orientation": orientation}

    design["pins"] = {}
    for words in def_statements(text, "PINS") or []:
        name = words[1]
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        special = "SPECIAL" in words
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        design["pins"][name] = {"layers": layers, "location": location, "special": special,
                                "direction": direction}

    design["nets"] = {}
    for words in def_statements(text, "NETS") or []:
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        layers = {words[position + 1] for position, word in enumerate(words)
                  if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words)}
        design["nets"][words[1]] = {"connections": connections, "layers": layers}
        strangers = [component for component, _ in connections
                     if component != "PIN" and component not in design["components"]]
        if strangers:
            raise ValueError(f"net {words[1]} connects {strangers[0]}, which is not a component")

    design["special_layers"] = defaultdict(set)
    for words in def_statements(text, "SPECIALNETS") or []:
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                design["special_layers"][words[position + 1]].add(words[1])
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def netlist_cell_area(path, masters):
    area = {"cells": 0.0, "macros": 0.0}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, _ in pattern.findall(Path(path).read_text()):
        if master in masters:
            width, height = masters[master]["size"]
            kind = "macros" if masters[master]["class"] == "BLOCK" else "cells"
            area[kind] += width * height
    return area


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(design, area, failures):
    rows = design["rows"]
    if not failures.check(rows, "outline: the DEF has no rows"):
        return None
    heights = sorted({row[1] for row in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0.0
    core = (min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] for row in rows), heights[-1] + row_height)
    width = core[2] - core[0]
    height = core[3] - core[1]
    utilization = (area["cells"] + area["macros"]) / (width * height)
    print(f"outline: core {width:.3f} x {height:.3f} um, "
          f"utilization at synthesis {100 * utilization:.1f}% "
          f"(cells {area['cells']:.1f} um2, macros {area['macros']:.1f} um2)")
    failures.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"outline: utilization {100 * utilization:.1f}%, not {100 * TARGET_UTILIZATION:.0f}%")

    # The die is the outline handed on, so the ratio holds for the die. Its height is a
    # whole number of rows and its width a whole number of sites, so the width can miss
    # 1.6 times the height by half a site and no more.
    die = design["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    tolerance = design["site_width"] / 2
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.1f} um2), "
          f"aspect {die_width / die_height:.4f}")
    failures.check(abs(die_width - TARGET_ASPECT * die_height) <= tolerance + 1e-6,
                   f"outline: die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}, "
                   f"not {TARGET_ASPECT} long west to east within half a site ({tolerance:.3f} um)")
    insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    failures.check(max(insets) - min(insets) < 1e-3,
                   "outline: core inset not equal on every side (west, south, east, north: "
                   + ", ".join(f"{inset:.3f}" for inset in insets) + " um)")
    short = [row for row in rows if row[2] < MIN_ROW_WIDTH - 1e-6]
    failures.check(not short, f"rows: {len(short)} rows shorter than {MIN_ROW_WIDTH} um, "
                              f"such as one at ({short[0][0]}, {short[0][1]})" if short else "")
    return core


def macro_roles(design, masters, failures):
    by_master = defaultdict(list)
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") == "BLOCK":
            by_master[component["master"]].append(name)
    narrow = sorted(by_master["fakeram7_256x32"])
    lru = [name for name in narrow if "lru" in name.lower()]
    ways = [name for name in narrow if "lru" not in name.lower()] + sorted(by_master["fakeram_256x64"])
    queue = sorted(by_master["fakeregfile_64x64"])
    failures.check(len(ways) == 8 and len(lru) == 1 and len(queue) == 2,
                   f"macros: found {len(ways)} ways, {len(lru)} LRU and {len(queue)} queue macros, "
                   "not 8, 1 and 2")
    return ways, lru, queue


def check_macros(design, masters, settings, core, failures):
    ways, lru, queue = macro_roles(design, masters, failures)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    components = design["components"]
    boxes = {}
    for name in ways + lru + queue:
        component = components[name]
        box = box_of(component, masters)
        boxes[name] = box
        failures.check(component["status"] in ("FIXED", "FIRM", "PLACED"), f"macros: {name} is not placed")
        failures.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
                       and box[3] <= core[3] + 1e-6, f"macros: {name} lies outside the core")
    heights = sorted({row[1] for row in design["rows"]})
    row_height = heights[1] - heights[0]
    for name, box in boxes.items():
        on_sites = abs((box[0] - core[0]) / design["site_width"] - round((box[0] - core[0]) / design["site_width"]))
        on_rows = abs((box[1] - core[1]) / row_height - round((box[1] - core[1]) / row_height))
        failures.check(on_sites < 1e-3 and on_rows < 1e-3, f"macros: {name} is off the placement grid")
    names = list(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            failures.check(not overlaps(boxes[name], boxes[other]), f"macros: {name} overlaps {other}")

    # lookup core: two rows flush with the core's top and bottom, address pins toward the band
    center_x = (core[0] + core[2]) / 2
    lookup = ways + lru
    cluster_x = (min(boxes[name][0] for name in lookup) + max(boxes[name][2] for name in lookup)) / 2
    failures.check(cluster_x < center_x, f"macros: lookup core centre x {cluster_x:.1f} is not west of "
                                         f"the core centre {center_x:.1f}")
    rows = {"top": [], "bottom": []}
    for name in lookup:
        box = boxes[name]
        orientation = components[name]["orientation"]
        if core[3] - box[3] <= FLUSH_TOLERANCE:
            rows["top"].append(name)
            failures.check(orientation in TOP_GOES_DOWN,
                           f"macros: {name} ({orientation}) in the top row turns its address pins away "
                           "from the band")
        elif box[1] - core[1] <= FLUSH_TOLERANCE:
            rows["bottom"].append(name)
            failures.check(orientation not in TOP_GOES_DOWN,
                           f"macros: {name} ({orientation}) in the bottom row turns its address pins away "
                           "from the band")
        else:
            failures.check(False, f"macros: {name} is flush with neither the top nor the bottom of the core")

    # pairs of ways face each other across a pin channel
    for row_name, members in rows.items():
        for name in members:
            if name in lru:
                continue
            side = PIN_EDGE.get(components[name]["orientation"], "rotated")
            edge = boxes[name][0] if side == "west" else boxes[name][2]
            partners = []
            for other in members:
                if other == name or other in lru:
                    continue
                other_side = PIN_EDGE.get(components[other]["orientation"], "rotated")
                if other_side == side:
                    continue
                other_edge = boxes[other][0] if other_side == "west" else boxes[other][2]
                gap = edge - other_edge if side == "west" else other_edge - edge
                if 2 * halo_x - 0.1 <= gap <= 8.0:
                    partners.append(other)
            failures.check(partners, f"macros: the pin edge of {name} ({row_name} row) faces no mirrored way "
                                     "across a channel")

    # queue copies at the east edge, pins facing west
    for name in queue:
        failures.check(core[2] - boxes[name][2] <= FLUSH_TOLERANCE, f"macros: {name} is not at the east edge")
        failures.check(PIN_EDGE.get(components[name]["orientation"], "rotated") == "west",
                       f"macros: {name} turns its pins away from the core")

    # keep-outs: only taps and endcaps inside a halo
    halos = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["master"].startswith("TAPCELL"):
            continue
        box = box_of(component, masters)
        if any(overlaps(box, halo) for halo in halos):
            intruders.append(name)
    failures.check(not intruders, f"keep-outs: {len(intruders)} cells inside macro halos, such as "
                                  f"{intruders[0]}" if intruders else "")
    for name in lookup + queue:
        box = boxes[name]
        print(f"macro {name:40s} {box[0]:8.3f} {box[1]:8.3f} {components[name]['orientation']}")


def check_pins(design, failures):
    left, bottom, right, top = design["die"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        failures.check(set(pin["layers"]) <= SIGNAL_LAYERS,
                       f"pins: {name} on {','.join(pin['layers'])}, outside M1 to M7")
        if pin["location"] is None:
            failures.check(False, f"pins: {name} is not placed")
            continue
        x, y = pin["location"]
        side = ("west" if abs(x - left) < 0.5 else "east" if abs(x - right) < 0.5 else
                "north" if abs(y - top) < 0.5 else "south" if abs(y - bottom) < 0.5 else "inside")
        expected = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None or side != expected:
            misplaced.append(f"{name} on the {side} side, expected {expected}")
    for item in misplaced[:10]:
        failures.check(False, f"pins: {item}")
    if len(misplaced) > 10:
        failures.check(False, f"pins: {len(misplaced) - 10} more on the wrong side")


def check_layers(design, settings, failures):
    failures.check(settings.get("MAX_ROUTING_LAYER") == "M7",
                   f"layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    minimum = settings.get("MIN_ROUTING_LAYER", "M1")
    failures.check(minimum in SIGNAL_LAYERS, f"layers: MIN_ROUTING_LAYER is {minimum}")
    high = [name for name, net in design["nets"].items() if net["layers"] & SUPPLY_ONLY_LAYERS]
    failures.check(not high, f"layers: {len(high)} signal nets wired on M8 or M9, such as "
                             f"{high[0]}" if high else "")
    for layer in sorted(SUPPLY_ONLY_LAYERS):
        nets = design["special_layers"].get(layer, set())
        failures.check(nets and nets <= {"VDD", "VSS"},
                       f"layers: {layer} holds {sorted(nets) or 'nothing'}, not the VDD and VSS mesh")


def read_spares(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["name", "cell", "region", "group"]:
        raise ValueError(f"{path} does not begin with the columns name, cell, region and group")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[3].isdigit() or fields[0] in spares:
            raise ValueError(f"{path} line {number} is not a new name with a cell, a region and a group")
        spares[fields[0]] = {"cell": fields[1], "region": fields[2], "group": (fields[2], int(fields[3]))}
    return spares


def read_spares_used(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["name", "cell", "use"]:
        raise ValueError(f"{path} does not begin with the columns name, cell and use")
    used = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].strip() or fields[0] in used:
            raise ValueError(f"{path} line {number} is not a new name with a cell and a use")
        used[fields[0]] = {"cell": fields[1], "use": fields[2]}
    return used


def read_netlist_instances(path, names):
    # only the named instances, with each pin's net as the DEF spells it
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, body in pattern.findall(Path(path).read_text()):
        name = name.lstrip("\\")
        if name not in names:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\") or None
        instances[name] = {"master": master, "pins": pins}
    return instances


def signal_pins(master):
    return [(pin, data) for pin, data in master["pins"].items() if data["use"] in ("SIGNAL", "CLOCK")]


def spare_kind(master):
    return next((kind for kind in ("TIE",) + SPARE_KINDS if master.startswith(kind)), None)


def check_spares(design, masters, spares, used, failures):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net_name, net in nets.items():
        for component, pin in net["connections"]:
            pin_net[(component, pin)] = net_name

    # list against layout
    missing = [name for name in spares if name not in components]
    failures.check(not missing, f"spares: {len(missing)} listed spares are not in the layout, such as "
                                f"{missing[0]}" if missing else "")
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    for name in unlisted[:10]:
        failures.check(False, f"spares: {name} is in the layout but not in the spare list")
    present = {name: spare for name, spare in spares.items() if name in components}
    for name, spare in present.items():
        component = components[name]
        failures.check(component["master"] == spare["cell"],
                       f"spares: {name} is a {component['master']}, listed as {spare['cell']}")
        failures.check(component["status"] == "FIXED", f"spares: {name} is {component['status']}, not FIXED")

    # groups, ties and free outputs
    kinds = defaultdict(list)
    ties = {}
    for name, spare in present.items():
        kind = spare_kind(spare["cell"])
        kinds[spare["group"]].append(kind)
        if kind == "TIE":
            ties[spare["group"]] = name
    for group, found in sorted(kinds.items()):
        lacking = [kind for kind in ("TIE",) + SPARE_KINDS if kind not in found]
        failures.check(found.count("TIE") <= 1 and not lacking,
                       f"spares: group {group[0]} {group[1]} has {found.count('TIE')} tie cells"
                       + (f" and no {', '.join(lacking)}" if lacking else ""))
    unused = {name: spare for name, spare in present.items() if name not in used}
    badly_tied = []
    for name, spare in unused.items():
        master = masters.get(components[name]["master"])
        if master is None:
            badly_tied.append(f"{name} (no LEF)")
            continue
        tie = ties.get(spare["group"])
        for pin, data in signal_pins(master):
            net_name = pin_net.get((name, pin))
            others = [connection for connection in nets[net_name]["connections"] if connection != (name, pin)] \
                if net_name else []
            if data["direction"] == "INPUT":
                if not any(component == tie for component, _ in others):
                    badly_tied.append(f"{name}/{pin} not on its group's tie cell")
            elif name == tie:
                strangers = [component for component, _ in others
                             if component not in unused or unused[component]["group"] != spare["group"]]
                if strangers:
                    badly_tied.append(f"{name}/{pin} also drives {strangers[0]}")
            elif others:
                badly_tied.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
    failures.check(not badly_tied, f"spares: {len(badly_tied)} pins not in the spare form, such as "
                                   f"{badly_tied[0]}" if badly_tied else "")

    # used spares: listed, wired and off the tie nets
    tie_nets = {}
    for tie in ties.values():
        for pin, data in signal_pins(masters.get(components[tie]["master"], {"pins": {}})):
            if data["direction"] == "OUTPUT" and (tie, pin) in pin_net:
                tie_nets[pin_net[(tie, pin)]] = tie
    for name, entry in used.items():
        if not failures.check(name in spares, f"spares: used spare {name} is not in the spare list"):
            continue
        failures.check(entry["cell"] == spares[name]["cell"],
                       f"spares: used spare {name} is listed as {entry['cell']}, but the spare list has "
                       f"{spares[name]['cell']}")
        if name not in present or components[name]["master"] not in masters:
            continue
        loads = []
        for pin, data in signal_pins(masters[components[name]["master"]]):
            net_name = pin_net.get((name, pin))
            if data["direction"] == "INPUT":
                if not failures.check(net_name is not None, f"spares: used spare {name} has input {pin} unconnected"):
                    continue
                failures.check(net_name not in tie_nets,
                               f"spares: used spare {name} has input {pin} still on the tie net of "
                               f"{tie_nets.get(net_name)}")
            elif net_name is not None:
                loads += [connection for connection in nets[net_name]["connections"]
                          if connection[0] != name and connection[0] not in unused]
        failures.check(loads, f"spares: used spare {name} drives nothing")
    if used:
        kinds_used = defaultdict(int)
        for name in used:
            if name in present:
                kinds_used[spare_kind(present[name]["cell"])] += 1
        print(f"spares: {len(used)} used, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds_used.items()))
              + f"; {sum(1 for name in unused if name not in ties.values())} logic spares left")

    # share of the placed cells
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    placed = [name for name, component in components.items() if name not in spares
              and masters.get(component["master"], {}).get("class") != "BLOCK" and not physical.match(component["master"])]
    usable = [name for name, spare in present.items() if spare_kind(spare["cell"]) != "TIE"]
    share = 100.0 * len(usable) / max(1, len(placed))
    print(f"spares: {len(usable)} spare cells in {len(kinds)} groups with {len(ties)} tie cells, "
          f"{share:.2f}% of {len(placed)} placed cells")
    failures.check(SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
                   f"spares: {len(usable)} spare cells are {share:.2f}% of the placed cells, not "
                   f"{SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]}%")

    # spread over the rows
    # Every fourth row line is sampled each 2 um, and each sample must lie within reach of a
    # spare of every kind.
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0.0
    samples = [(x + step, y) for x, y, width in rows if row_height and round((y - heights[0]) / row_height) % 4 == 0
               for step in range(0, int(width), 2)]
    for kind in SPARE_KINDS:
        places = [(components[name]["x"], components[name]["y"]) for name, spare in present.items()
                  if spare_kind(spare["cell"]) == kind]
        if not failures.check(places and samples, f"spares: no {kind} spares or no rows to judge their spread"):
            continue
        farthest, where = max((min(abs(x - px) + abs(y - py) for px, py in places), (x, y)) for x, y in samples)
        print(f"spares: every row site within {farthest:.1f} um of a {kind} spare (farthest at "
              f"{where[0]:.1f}, {where[1]:.1f})")
        failures.check(farthest <= SPARE_REACH, f"spares: a row site at ({where[0]:.1f}, {where[1]:.1f}) is "
                                                f"{farthest:.1f} um from the nearest {kind} spare, over {SPARE_REACH} um")

    # denser near the named units
    # The median distance from a unit's cells to the nearest group must be at most SPARE_NEARER
    # times that of the rest of the logic. Counts in boxes swung with placement, medians do not.
    groups = [(components[name]["x"], components[name]["y"]) for name in ties.values()]

    def median_distance(names):
        distances = sorted(min(abs(components[name]["x"] - x) + abs(components[name]["y"] - y) for x, y in groups)
                           for name in names)
        return distances[len(distances) // 2] if distances else None

    regions = sorted({spare["region"] for spare in present.values()} - {"core"})
    for region in regions:
        failures.check(region in SPARE_UNITS, f"spares: region {region} names no unit")
    units = {region: [name for name in placed if name.startswith(SPARE_UNITS[region])]
             for region in regions if region in SPARE_UNITS}
    rest = median_distance([name for name in placed if not any(name.startswith(SPARE_UNITS[region])
                                                               for region in units)])
    for region, names in units.items():
        near = median_distance(names)
        if not failures.check(near is not None and rest and groups,
                              f"spares: no placed cells of {SPARE_UNITS[region]}* or no spare groups"):
            continue
        print(f"spares: half the cells of {SPARE_UNITS[region]}* lie within {near:.1f} um of a spare group, "
              f"the rest of the logic within {rest:.1f} um")
        failures.check(near <= SPARE_NEARER * rest,
                       f"spares: the cells of {SPARE_UNITS[region]}* lie {near:.1f} um from a spare group at the "
                       f"median, not {SPARE_NEARER} times the {rest:.1f} um of the rest")


def check_netlist_spares(design, masters, spares, instances, failures):
    components = design["components"]
    pin_net = {}
    for net_name, net in design["nets"].items():
        for component, pin in net["connections"]:
            pin_net[(component, pin)] = net_name.replace("\\", "")
    differences = []
    differing = set()
    for name in spares:
        if name not in components:
            continue
        instance = instances.get(name)
        if instance is None:
            differences.append(f"{name} is not in the netlist")
            differing.add(name)
            continue
        master = components[name]["master"]
        if instance["master"] != master:
            differences.append(f"{name} is a {instance['master']} in the netlist and a {master} in the DEF")
            differing.add(name)
            continue
        for pin, _ in signal_pins(masters.get(master, {"pins": {}})):
            in_def = pin_net.get((name, pin))
            in_netlist = instance["pins"].get(pin)
            if in_def != in_netlist:
                differences.append(f"{name}/{pin} is on {in_netlist or 'no net'} in the netlist and on "
                                   f"{in_def or 'no net'} in the DEF")
                differing.add(name)
    compared = [name for name in spares if name in components]
    print(f"netlist: {len(compared) - len(differing)} of {len(compared)} spares in the DEF wired alike in the netlist")
    for item in differences[:10]:
        failures.check(False, f"netlist: {item}")
    if len(differences) > 10:
        failures.check(False, f"netlist: {len(differences) - 10} more spare pins differ from the DEF")


def check_scan(design, masters, spares, used, failures):
    components = design["components"]
    exempt = {name for name in spares if name not in used}
    nets = design["nets"]
    pin_net = {}
    drivers = {}
    for net_name, net in nets.items():
        for component, pin in net["connections"]:
            pin_net[(component, pin)] = net_name
            if component == "PIN":
                direction = "input_port" if design["pins"].get(pin, {}).get("direction") == "INPUT" else ""
            else:
                master = masters.get(components.get(component, {}).get("master"), {})
                direction = master.get("pins", {}).get(pin, {}).get("direction", "")
            if direction in ("OUTPUT", "input_port"):
                drivers[net_name] = (component, pin)

    def inputs_of(component):
        master = masters[components[component]["master"]]
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK") and (component, pin) in pin_net]

    def source_of(component, pin):
        # back through buffers, inverters and clock gates to a port or a register
        for _ in range(64):
            driver = drivers.get(pin_net.get((component, pin)))
            if driver is None:
                return None
            if driver[0] == "PIN":
                return ("port", driver[1])
            inputs = inputs_of(driver[0])
            if "CLK" in inputs and components[driver[0]]["master"].startswith("ICG"):
                component, pin = driver[0], "CLK"
            elif len(inputs) == 1:
                component, pin = driver[0], inputs[0]
            else:
                return ("cell", driver[0])
        return None

    flops = [name for name, component in components.items()
             if component["master"].startswith("SDF") and name not in exempt]
    domain = {}
    spare_flops = [name for name in exempt if components.get(name, {}).get("master", "").startswith("SDF")]
    for flop in flops + spare_flops:
        source = source_of(flop, "CLK")
        domain[flop] = source[1] if source and source[0] == "port" else None
    unclocked = [flop for flop in flops if domain[flop] not in CLOCK_CHAINS]
    failures.check(not unclocked, f"scan: {len(unclocked)} flops on no chain clock, such as "
                                  f"{unclocked[0]}" if unclocked else "")

    def captures_crossing(flop):
        if SYNCHRONIZER_FIRST_STAGE.search(flop):
            return True
        source = source_of(flop, "D")
        if source is None:
            return False
        if source[0] == "port":
            return source[1] in ASYNCHRONOUS_INPUTS
        return source[1] in domain and domain[source[1]] != domain[flop]

    loads = defaultdict(list)
    for (component, pin), net_name in pin_net.items():
        if drivers.get(net_name) != (component, pin):
            loads[net_name].append((component, pin))

    # Repair may put buffers or pairs of inverters between a flop and the next scan input,
    # up to nine of them where a chain ends on a register with a wide functional fanout.
    # A metal fix may make an inverter of any spare gate by joining its inputs.
    def joined_inputs(component, net_name):
        inputs = [p for p, data in masters[components[component]["master"]]["pins"].items()
                  if data["direction"] == "INPUT"]
        return bool(inputs) and all(pin_net.get((component, p)) == net_name for p in inputs)

    def next_hops(net_name, seen_buffers=0):
        hops = []
        for component, pin in loads[net_name]:
            if component == "PIN":
                hops.append(("port", pin))
            elif pin == "SI":
                hops.append(("flop", component))
            elif seen_buffers < 16 and (components[component]["master"].startswith(("BUF", "HB", "INV"))
                                        or joined_inputs(component, net_name)):
                output = [p for p, data in masters[components[component]["master"]]["pins"].items()
                          if data["direction"] == "OUTPUT"]
                if output and (component, output[0]) in pin_net:
                    hops.extend(next_hops(pin_net[(component, output[0])], seen_buffers + 1))
        return hops

    chained = {}
    counts = defaultdict(list)
    total = sum(CLOCK_CHAINS.values())
    for index in range(total):
        port = f"scan_in[{index}]"
        net_name = pin_net.get(("PIN", port))
        chain = []
        end = None
        while net_name is not None and len(chain) <= len(flops):
            hops = [hop for hop in next_hops(net_name) if hop != ("port", port)]
            scan_hops = list(dict.fromkeys(hop for hop in hops if hop[0] == "flop" or hop[1].startswith("scan_out")))
            if len(scan_hops) != 1:
                break
            kind, name = scan_hops[0]
            if kind == "port":
                end = name
                break
            failures.check(name not in exempt, f"scan: spare {name} is on chain {index}")
            chain.append(name)
            net_name = pin_net.get((name, "QN"))
        if not failures.check(end == f"scan_out[{index}]",
                              f"scan: chain {index} from {port} does not end at scan_out[{index}] "
                              f"({len(chain)} flops traced)"):
            continue
        clocks = {domain[flop] for flop in chain}
        failures.check(len(clocks) == 1, f"scan: chain {index} mixes clocks {sorted(map(str, clocks))}")
        clock = next(iter(clocks)) if clocks else None
        counts[clock].append(len(chain))
        chained.update((flop, clock) for flop in chain)
        failures.check(not captures_crossing(chain[-1]),
                       f"scan: chain {index} ends on {chain[-1]}, which captures an asynchronous input "
                       "or the other clock domain")
        print(f"scan chain {index}: {clock}, {len(chain)} flops, last {chain[-1]}")

    for clock, count in CLOCK_CHAINS.items():
        failures.check(len(counts[clock]) == count,
                       f"scan: {len(counts[clock])} chains on {clock}, not {count}")
        if counts[clock]:
            failures.check(max(counts[clock]) - min(counts[clock]) <= 1,
                           f"scan: chains on {clock} unbalanced, {min(counts[clock])} to "
                           f"{max(counts[clock])} flops")
    missing = [flop for flop in flops if flop not in chained]
    failures.check(not missing, f"scan: {len(missing)} scan flops on no chain, such as "
                                f"{missing[0]}" if missing else "")
    for name in sorted(used):
        if name in components and components[name]["master"].startswith("SDF"):
            failures.check(chained.get(name) == "clk", f"scan: used spare flop {name} is on no clk chain")

    functional = set(flops)
    enable_loads = [component for component, pin in pin_net if pin == "SE" and component in functional]
    reached = set()
    frontier = [pin_net.get(("PIN", "scan_en"))]
    visited = set()
    widest = 0
    while frontier:
        net_name = frontier.pop()
        if net_name is None or net_name in visited:
            continue
        visited.add(net_name)
        sinks = [(component, pin) for component, pin in loads[net_name] if component != "PIN"]
        widest = max(widest, len(sinks))
        for component, pin in sinks:
            master = masters[components[component]["master"]]
            if pin == "SE":
                reached.add(component)
            elif components[component]["master"].startswith(("BUF", "INV", "CKINV", "HB")):
                for out_pin, data in master["pins"].items():
                    if data["direction"] == "OUTPUT" and (component, out_pin) in pin_net:
                        frontier.append(pin_net[(component, out_pin)])
    failures.check(len(reached) == len(enable_loads),
                   f"scan: scan_en reaches {len(reached)} of {len(enable_loads)} scan enables")
    print(f"scan: scan_en reaches {len(reached)} scan enables, at most {widest} loads on one net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True,
                        help="netlist of the layout: from synthesis for a placed DEF, the final one for a routed DEF")
    parser.add_argument("--synthesis-netlist", help="netlist from synthesis for the starting utilization, where "
                                                    "--netlist is a later one")
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--spares", required=True, help="spare cell list: name, cell, region, group")
    parser.add_argument("--spares-used", help="spares that a metal-only change wired: name, cell, use")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef")) + [
        platform / "lef" / f"{name}.lef" for name in ("fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64")]
    try:
        masters = read_lef_masters(lefs)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.config)
        area = netlist_cell_area(arguments.synthesis_netlist or arguments.netlist, masters)
        spares = read_spares(arguments.spares)
        used = read_spares_used(arguments.spares_used) if arguments.spares_used else {}
        instances = read_netlist_instances(arguments.netlist, set(spares)) if arguments.spares_used else None
    except (OSError, ValueError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    failures = Failures()
    core = check_outline(design, area, failures)
    if core is not None:
        check_macros(design, masters, settings, core, failures)
    check_pins(design, failures)
    check_layers(design, settings, failures)
    check_spares(design, masters, spares, used, failures)
    if instances is not None:
        check_netlist_spares(design, masters, spares, instances, failures)
    check_scan(design, masters, spares, used, failures)

    for item in failures.items:
        print(f"FAIL {item}")
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures")
        return 1
    print("check_floorplan: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
