#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LINKS = ("redir", "upd", "ovr", "fq", "pf", "ring")
SIGNAL_PIN_LAYERS = {"M4", "M5"}
GRID = 0.0005


class CheckError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# routed DEF

def def_sections(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("DEF: no UNITS or DIEAREA line")
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            raise CheckError(f"DEF: no {name} section")
        sections[name] = found.group(1)
    scale = int(units.group(1))
    return scale, [int(value) / scale for value in die.groups()], sections


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def rectangle(points):
    (x1, y1), (x2, y2) = points
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def def_pins(section, scale):
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        tokens = entry.replace(";", " ; ").split()
        name = tokens[0]
        pin = {"direction": None, "use": None, "special": "SPECIAL" in tokens, "shapes": []}
        pending = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                numbers = [int(value) for value in tokens[index + 2:index + 10] if value.lstrip("-").isdigit()]
                pending.append((layer, numbers[:4]))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [orient(x1, y1, orientation), orient(x2, y2, orientation)]
                    pin["shapes"].append((layer, rectangle([((x + cx) / scale, (y + cy) / scale) for cx, cy in corners])))
                pending = []
            index += 1
        if pending:
            raise CheckError(f"DEF: pin {name} has shapes without a placement")
        pins[name] = pin
    return pins


def def_components(section):
    components = {}
    for line in section.splitlines():
        found = re.match(r"^\s*- (\S+) (\S+)", line)
        if found:
            components[found.group(1).replace("\\", "")] = found.group(2)
    return components


def def_wiring_layers(*sections):
    layers = set()
    for section in sections:
        layers.update(re.findall(r"\b(?:ROUTED|NEW|FIXED) (M\d+)\b", section))
    return layers


# abstract LEF

def lef_macro(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise CheckError("LEF: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError("LEF: no SIZE")
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", found.group(2))
        use = re.search(r"USE (\S+) ;", found.group(2))
        pins[found.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": layer_rectangles(found.group(2)),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    obstructions = layer_rectangles(obstruction.group(1)) if obstruction else []
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rectangles(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            numbers = [float(value) for value in words[1:5]]
            shapes.append((layer, rectangle([numbers[:2], numbers[2:]])))
    return shapes


def check_abstract(lef_text, def_text):
    faults = []
    scale, die, sections = def_sections(def_text)
    macro, size, lef_pins, obstructions = lef_macro(lef_text)
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > GRID or abs(size[1] - height) > GRID:
        faults.append(f"LEF size {size[0]} by {size[1]} um, DEF die {width:.3f} by {height:.3f} um")
    origin = (die[0], die[1])

    pins = def_pins(sections["PINS"], scale)
    for pin in pins.values():
        pin["shapes"] = [(layer, (x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1]))
                         for layer, (x1, y1, x2, y2) in pin["shapes"]]
    for missing in sorted(set(pins) - set(lef_pins)):
        faults.append(f"pin {missing} is in the DEF but not in the LEF")
    for extra in sorted(set(lef_pins) - set(pins)):
        faults.append(f"pin {extra} is in the LEF but not in the DEF")
    moved = []
    for name in sorted(set(pins) & set(lef_pins)):
        routed, abstract = pins[name], lef_pins[name]
        if routed["direction"] != abstract["direction"] or routed["use"] != abstract["use"]:
            faults.append(f"pin {name}: {abstract['direction']} {abstract['use']} in the LEF, "
                          f"{routed['direction']} {routed['use']} in the DEF")
        if not same_shapes(routed["shapes"], abstract["shapes"]):
            moved.append(name)
        if routed["use"] == "SIGNAL" and {layer for layer, _ in abstract["shapes"]} - SIGNAL_PIN_LAYERS:
            faults.append(f"signal pin {name} lies on {sorted({layer for layer, _ in abstract['shapes']})}")
    if moved:
        faults.append(f"{len(moved)} pins differ in layer or shape between LEF and DEF: {', '.join(moved[:5])}")

    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if supplies != {"VDD", "VSS"}:
        faults.append(f"LEF supply pins {sorted(supplies)}, expected VDD and VSS")

    used = def_wiring_layers(sections["NETS"], sections["SPECIALNETS"])
    blocked = {layer for layer, _ in obstructions}
    for layer in sorted(used - blocked, key=lambda layer: int(layer[1:])):
        faults.append(f"layer {layer} carries wires in the DEF but has no obstruction in the LEF")
    whole = (0.0, 0.0, round(width, 3), round(height, 3))
    open_layers = [layer for layer in sorted(used & blocked) if (layer, whole) not in obstructions]
    if open_layers:
        faults.append(f"layers {open_layers} are not blocked over the whole die")

    signal = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    summary = (f"LEF {macro}: {size[0]} by {size[1]} um, {len(lef_pins)} pins against {signal} signal and "
               f"{len(pins) - signal} supply pins in the DEF, obstructions on {len(blocked)} layers, "
               f"wires in the DEF on {', '.join(sorted(used, key=lambda layer: int(layer[1:])))}")
    return summary, faults


def same_shapes(first, second):
    def key(shapes):
        return sorted((layer, tuple(round(value / GRID) for value in box)) for layer, box in shapes)
    return key(first) == key(second)


# netlist

def netlist_instances(text):
    instances = {}
    body = text.split(");", 1)[1] if ");" in text else ""
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master, name = found.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    return instances


def netlist_ports(text):
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        direction, high, low, names = found.groups()
        for name in names.split(","):
            ports[name.strip()] = (direction, high, low)
    return ports


def check_netlist(netlist_text, def_text, proof_netlist_text, proof_report):
    faults = []
    _, _, sections = def_sections(def_text)
    components = def_components(sections["COMPONENTS"])
    logical = {name: master for name, master in components.items() if not PHYSICAL_ONLY.match(master)}
    instances = netlist_instances(netlist_text)
    if not instances:
        raise CheckError("netlist: no instance found")
    missing = sorted(set(logical) - set(instances))
    extra = sorted(set(instances) - set(logical))
    if missing:
        faults.append(f"{len(missing)} DEF instances missing from the netlist: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} netlist instances not in the DEF: {', '.join(extra[:5])}")
    swapped = sorted(name for name in set(logical) & set(instances) if logical[name] != instances[name])
    if swapped:
        faults.append(f"{len(swapped)} instances with another cell than in the DEF: {', '.join(swapped[:5])}")

    bits = set()
    for name, (direction, high, low) in netlist_ports(netlist_text).items():
        if high is None:
            bits.add(name)
        else:
            bits.update(f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    pins = {name for name, pin in def_pins(sections["PINS"], 1).items() if pin["use"] == "SIGNAL"}
    if bits != pins:
        faults.append(f"netlist port bits and DEF signal pins differ: {sorted(bits ^ pins)[:5]}")

    proved = netlist_instances(proof_netlist_text)
    if proved != instances:
        faults.append("the netlist proved equivalent is not the netlist view")
    try:
        report = json.loads(proof_report)
    except json.JSONDecodeError:
        raise CheckError("equivalence report: not JSON")
    verdict = report.get("verdict")
    differences = report.get("comparison", {}).get("differences_found")
    if verdict != "EQUIVALENT" or report.get("exit_code") != 0 or differences != 0:
        faults.append(f"equivalence with the RTL: {verdict}, exit {report.get('exit_code')}, "
                      f"{differences} differences")

    physical = len(components) - len(logical)
    summary = (f"netlist: {len(instances)} instances and {len(bits)} port bits against {len(logical)} "
               f"components and {len(pins)} signal pins in the DEF, whose {physical} fill, decap and tap "
               f"cells are left out; equivalence with the RTL: {verdict}")
    return summary, faults


# port timing of the model against the routed block

def read_port_timing(text, source):
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[3] not in ("input", "output"):
            raise CheckError(f"{source}:{number}: cannot read '{line}'")
        link, clock, port, direction, setup, hold = words
        try:
            values = [None if value == "none" else float(value) for value in (setup, hold)]
        except ValueError:
            raise CheckError(f"{source}:{number}: cannot read '{line}'")
        rows[port] = (link, clock, direction, *values)
    if not rows:
        raise CheckError(f"{source}: no port timing")
    return rows


def check_timing(corner, routed, model, tolerance):
    faults = []
    worst = {}
    for port in sorted(set(routed) - set(model)):
        faults.append(f"{corner}: port {port} is timed in the routed block but not in the model")
    for port in sorted(set(model) - set(routed)):
        faults.append(f"{corner}: port {port} is timed in the model but not in the routed block")
    for port in sorted(set(routed) & set(model)):
        link, _, direction = routed[port][:3]
        for check, routed_slack, model_slack in zip(("setup", "hold"), routed[port][3:], model[port][3:]):
            if routed_slack is None and model_slack is None:
                continue
            if routed_slack is None or model_slack is None:
                faults.append(f"{corner}: {port} {check}: routed {routed_slack}, model {model_slack}")
                continue
            difference = model_slack - routed_slack
            key = (link, direction, check)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (port, difference, routed_slack, model_slack)
            if abs(difference) > tolerance:
                faults.append(f"{corner}: {port} {check} slack {model_slack} ps in the model, "
                              f"{routed_slack} ps in the routed block")
    for link in LINKS:
        if not any(key[0] == link for key in worst):
            faults.append(f"{corner}: no timed port of link {link}")
    lines = [f"{corner}: {len(routed)} ports, largest model minus routed slack by link (ps):"]
    for (link, direction, check), (port, difference, routed_slack, model_slack) in sorted(worst.items()):
        lines.append(f"  {link:6s} {direction:6s} {check:5s} {difference:+7.2f}  {port} "
                     f"(routed {routed_slack:.2f}, model {model_slack:.2f})")
    return "\n".join(lines), faults


# speed grades

SHIFT_PERIOD_PS = 10000.0
RING_PERIOD_PS = 10000.0
GRADE_BUDGETS = (
    ("redirect", ("input", "output"), ("redir_*",)),
    ("update", ("input", "output"), ("upd_*",)),
    ("override", ("input", "output"), ("ovr_*",)),
    ("queue_entry", ("output",), ("fq_*",)),
    ("credit", ("input",), ("fq_credit", "pf_ready")),
    ("probe", ("output",), ("pf_*",)),
    ("scan", ("input", "output"), ("scan_en", "test_mode", "scan_in[[][0-7][]]", "scan_out[[][0-7][]]")),
)


def read_grades(path, grades):
    """Each grade's period, crossing bound and port budgets in ps, from the constraints' own table."""
    script = f"source {{{Path(path).resolve()}}}\nforeach {{grade values}} $speed_grades {{ puts [list $grade {{*}}$values] }}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60,
                                env={**os.environ, "SPEED_GRADE": grades[0]})
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot read {path} in tclsh: {error}")
    if result.returncode != 0:
        raise CheckError(f"cannot read {path} in tclsh: {result.stderr.strip() or result.stdout.strip()}")
    table = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) % 2 != 1:
            raise CheckError(f"{path}: cannot read the grade '{line}'")
        try:
            table[words[0]] = {key: float(value) for key, value in zip(words[1::2], words[2::2])}
        except ValueError:
            raise CheckError(f"{path}: cannot read the grade '{line}'")
    for grade in grades:
        if grade not in table:
            raise CheckError(f"{path} has no grade {grade}")
        missing = [key for key in ["period", "crossing"] + [key for key, _, _ in GRADE_BUDGETS]
                   if key not in table[grade]]
        if missing:
            raise CheckError(f"{path}: grade {grade} has no {', '.join(missing)}")
    return table


def read_sdc(text, source):
    """Clock periods, port delays and max delays of a written SDC, in ps."""
    clocks, delays, bounds = {}, [], []
    statements = text.replace("\\\n", " ").splitlines()
    for number, line in enumerate(statements, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            found = re.match(r"^create_clock -name (\S+) -period ([0-9.]+) ", line)
            if not found:
                raise CheckError(f"{source}:{number}: cannot read '{line[:120]}'")
            clocks[found.group(1)] = float(found.group(2))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            found = re.match(r"^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) "
                             r"\[get_ports \{([^}]+)\}\]$", line)
            if not found:
                raise CheckError(f"{source}:{number}: cannot read '{line[:120]}'")
            direction, value, clock, options, port = found.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
            delays.extend((direction, port, side, float(value)) for side in sides)
        elif words[0] == "set_max_delay":
            try:
                bounds.append(float(words[-1]))
            except ValueError:
                raise CheckError(f"{source}:{number}: cannot read '{line[:120]}'")
    return clocks, delays, bounds


def budget_of(direction, port):
    for key, directions, patterns in GRADE_BUDGETS:
        if direction in directions and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return key
    return None


def check_grade_sdc(grade, values, mode, path):
    faults = []
    name = Path(path).name
    clocks, delays, bounds = read_sdc(read(path), path)
    period = SHIFT_PERIOD_PS if mode == "shift" else values["period"]
    for clock, expected in (("clk", period), ("ring_clk", RING_PERIOD_PS)):
        if clock not in clocks:
            faults.append(f"{name}: no clock {clock}")
        elif abs(clocks[clock] - expected) > 0.5:
            faults.append(f"{name}: {clock} period {clocks[clock]:g} ps, grade {grade} has {expected:g} ps in {mode}")
    if not bounds:
        faults.append(f"{name}: no set_max_delay on the crossings and asynchronous ports")
    wrong = sorted({bound for bound in bounds if abs(bound - values["crossing"]) > 0.5})
    if wrong:
        faults.append(f"{name}: set_max_delay of {', '.join(f'{bound:g}' for bound in wrong)} ps, "
                      f"grade {grade} bounds crossings to {values['crossing']:g} ps")
    checked = {}
    if mode != "shift":
        for direction, port, side, value in delays:
            key = budget_of(direction, port)
            if key is None or side != "max":
                continue
            checked.setdefault(key, [0, []])
            checked[key][0] += 1
            if abs(value - values[key]) > 0.5:
                checked[key][1].append((port, value))
        for key, _, _ in GRADE_BUDGETS:
            if key not in checked:
                faults.append(f"{name}: no port delay of the {key} budget")
                continue
            count, off = checked[key]
            if off:
                faults.append(f"{name}: {len(off)} of {count} {key} port delays differ from grade {grade}'s "
                              f"{values[key]:g} ps, {off[0][0]} at {off[0][1]:g} ps")
    summary = (f"  {name}: clk {clocks.get('clk', 0):g} ps, {len(bounds)} max delays at "
               f"{', '.join(sorted({f'{bound:g}' for bound in bounds})) or 'none'} ps, "
               f"{sum(count for count, _ in checked.values())} budgeted port delays")
    return summary, faults


def liberty_numbers(text):
    body = re.sub(r"^library \(\S+\) \{$", "library", text, count=1, flags=re.M)
    number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
    return number.sub("#", body), [float(value) for value in number.findall(body)]


def check_grade_liberty(grade, values, corner, path):
    faults = []
    name = Path(path).name
    text = read(path)
    library = re.search(r"^library \((\S+)\) \{$", text, re.M)
    expected = f"melanite_btb_{grade}_{corner}"
    if not library:
        raise CheckError(f"{path}: no library line")
    if library.group(1) != expected:
        faults.append(f"{name}: library {library.group(1)}, expected {expected}")
    periods = dict(re.findall(r'related_pin : "(\w+)";\s*timing_type : minimum_period;\s*'
                              r'rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\);', text))
    for clock, limit in (("clk", values["period"]), ("ring_clk", RING_PERIOD_PS)):
        if clock not in periods:
            faults.append(f"{name}: no minimum period on {clock}")
        elif float(periods[clock]) > limit:
            faults.append(f"{name}: {clock} minimum period {float(periods[clock]):.1f} ps, "
                          f"above grade {grade}'s {limit:g} ps")
    return periods.get("clk"), faults


def check_grades(grades, table, views, modes, corners, timing, tolerance):
    faults, lines = [], []
    models = {}
    for grade in grades:
        values = table[grade]
        lines.append(f"grade {grade}: period {values['period']:g} ps, crossings {values['crossing']:g} ps, "
                     + ", ".join(f"{key} {values[key]:g}" for key, _, _ in GRADE_BUDGETS) + " ps")
        sdcs = [("timing", timing[grade])] + [(mode, Path(views) / f"melanite_btb_{grade}_{mode}.sdc")
                                              for mode in modes]
        for mode, path in sdcs:
            summary, found = check_grade_sdc(grade, values, mode, path)
            lines.append(summary)
            faults.extend(found)
        periods = []
        for corner in corners:
            path = Path(views) / f"melanite_btb_{grade}_{corner}.lib"
            period, found = check_grade_liberty(grade, values, corner, path)
            faults.extend(found)
            periods.append(f"{corner} {float(period):.1f}" if period else f"{corner} none")
            models.setdefault(corner, []).append((grade, path))
        lines.append(f"  models, clk minimum period (ps): {', '.join(periods)}")

    # The models hold the block's own arcs, which no period or port budget enters, so the
    # grades' models of a corner must agree in all but their name.
    for corner, paths in models.items():
        (first, first_path), others = paths[0], paths[1:]
        shape, numbers = liberty_numbers(read(first_path))
        for grade, path in others:
            other_shape, other_numbers = liberty_numbers(read(path))
            if other_shape != shape or len(other_numbers) != len(numbers):
                faults.append(f"{corner}: the models of grades {first} and {grade} differ in their arcs or pins")
                continue
            largest = max((abs(a - b) for a, b in zip(numbers, other_numbers)), default=0.0)
            if largest > tolerance:
                faults.append(f"{corner}: the models of grades {first} and {grade} differ by up to {largest:g}")
            lines.append(f"{corner}: models of grades {first} and {grade} agree to {largest:g}")
    return "\n".join(lines), faults


# figures for the integration notes

INTERFACES = (
    ("redirect", ("redir_",)),
    ("retire update", ("upd_",)),
    ("direction override", ("ovr_",)),
    ("queue entry and credit", ("fq_",)),
    ("prefetch probe", ("pf_",)),
    ("ring", ("ring_in_", "ring_out_", "ring_node_id")),
    ("scan", ("scan_", "test_mode")),
    ("BIST", ("mbist_mode", "bist_")),
    ("clocks and resets", ("clk", "ring_clk", "rst_n", "ring_rst_n")),
)


def side(box, width, height):
    x1, y1, x2, y2 = box
    if x1 <= GRID:
        return "west", (y1 + y2) / 2
    if x2 >= width - GRID:
        return "east", (y1 + y2) / 2
    if y2 >= height - GRID:
        return "north", (x1 + x2) / 2
    if y1 <= GRID:
        return "south", (x1 + x2) / 2
    return "inside", 0.0


def figures(lef_text):
    _, (width, height), pins, _ = lef_macro(lef_text)
    print(f"outline: {width} by {height} um ({width / height:.3f}:1)")
    print("interface, pins, side, layers, span along the edge (um)")
    placed = set()
    for interface, prefixes in INTERFACES:
        members = [name for name in pins if pins[name]["use"] == "SIGNAL" and name not in placed
                   and any(name == prefix or name.startswith(prefix) for prefix in prefixes)]
        placed.update(members)
        sides = {}
        for name in members:
            for layer, box in pins[name]["shapes"]:
                edge, position = side(box, width, height)
                sides.setdefault(edge, {"layers": set(), "positions": [], "pins": set()})
                sides[edge]["layers"].add(layer)
                sides[edge]["positions"].append(position)
                sides[edge]["pins"].add(name)
        for edge, found in sorted(sides.items()):
            print(f"  {interface}, {len(found['pins'])}, {edge}, {' '.join(sorted(found['layers']))}, "
                  f"{min(found['positions']):.1f} to {max(found['positions']):.1f}")
    left = sorted(name for name in pins if pins[name]["use"] == "SIGNAL" and name not in placed)
    if left:
        raise CheckError(f"pins in no interface: {', '.join(left)}")
    print("supply, layer, straps, width (um), pitch (um)")
    for name in ("VDD", "VSS"):
        for layer in sorted({layer for layer, _ in pins[name]["shapes"]}):
            boxes = sorted(box for shape_layer, box in pins[name]["shapes"] if shape_layer == layer)
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            starts = [box[0] for box in boxes]
            pitches = sorted({round(after - before, 3) for before, after in zip(starts, starts[1:])})
            print(f"  {name}, {layer}, {len(boxes)}, {' '.join(map(str, widths))}, "
                  f"{' '.join(map(str, pitches))}, x {starts[0]} to {starts[-1]}")


def write_wrapper(netlist_text, target):
    ports = netlist_ports(netlist_text)
    if not ports:
        raise CheckError("netlist: no port found")
    lines = [f"module melanite_btb_wrapper ({', '.join(ports)});"]
    for name, (direction, high, low) in ports.items():
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  melanite_btb block ({connections});")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed database.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a top that holds the block as one Liberty cell")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--output", required=True)
    figure = commands.add_parser("figures", help="pins by interface and supply straps of the LEF")
    figure.add_argument("--lef", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--proof-netlist", required=True)
    check.add_argument("--proof-report", required=True)
    check.add_argument("--timing", nargs=3, action="append", metavar=("CORNER", "ROUTED", "MODEL"), required=True)
    check.add_argument("--tolerance", type=float, default=3.0, help="ps")
    grades = commands.add_parser("grades", help="each grade's SDC and Liberty against the grade's own figures")
    grades.add_argument("--grades-sdc", required=True, help="the constraints' table of grades")
    grades.add_argument("--views", required=True)
    grades.add_argument("--grade", nargs=2, action="append", metavar=("GRADE", "TIMING_SDC"), required=True,
                        help="a grade and the SDC that its models were written from")
    grades.add_argument("--modes", nargs="+", required=True)
    grades.add_argument("--corners", nargs="+", required=True)
    grades.add_argument("--tolerance", type=float, default=0.01)
    arguments = parser.parse_args()

    try:
        if arguments.command == "wrapper":
            write_wrapper(read(arguments.netlist), arguments.output)
            return 0
        if arguments.command == "figures":
            figures(read(arguments.lef))
            return 0
        if arguments.command == "grades":
            names = [grade for grade, _ in arguments.grade]
            table = read_grades(arguments.grades_sdc, names)
            summary, faults = check_grades(names, table, arguments.views, arguments.modes, arguments.corners,
                                           dict(arguments.grade), arguments.tolerance)
            print(summary)
            for fault in faults:
                print(f"FAIL {fault}")
            print(f"check_views grades: {'fail' if faults else 'pass'}, {len(faults)} faults")
            return 1 if faults else 0
        def_text = read(arguments.def_file)
        results = [
            check_abstract(read(arguments.lef), def_text),
            check_netlist(read(arguments.netlist), def_text, read(arguments.proof_netlist),
                          read(arguments.proof_report)),
        ]
        for corner, routed, model in arguments.timing:
            results.append(check_timing(corner, read_port_timing(read(routed), routed),
                                        read_port_timing(read(model), model), arguments.tolerance))
    except CheckError as error:
        print(f"check_views: {error}")
        return 2

    faults = [fault for _, found in results for fault in found]
    for summary, _ in results:
        print(summary)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_views: {'fail' if faults else 'pass'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
