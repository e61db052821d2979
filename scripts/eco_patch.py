#!/usr/bin/env python3
"""Functional ECO patch from two flat gate-level netlists.

The routed netlist of the frozen release and the netlist synthesized from the
changed RTL share their register, port and macro names. Every net of both is
simulated on the same random values of those names, and registers, clock gates,
macros and outputs whose inputs differ are the changed endpoints. Each changed
input is rebuilt from the cells of the new netlist, down to nets whose values
equal a net that the routed netlist already has, so that only the logic that
the change needs is added. Cells of the routed netlist that then drive nothing
are removed. The patch is written as Tcl lists for the layout's ECO script.
The values are a screen, not a proof: the ECO's netlist is proved against the
new RTL afterwards.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 8192
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# cell functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    fail("unbalanced braces in a Liberty file")


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)), key=len, reverse=True)
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    if expression.strip() == "0":
        return lambda v, mask: 0
    if expression.strip() == "1":
        return lambda v, mask: mask
    code = compile(expression, function, "eval")
    return lambda v, mask: eval(code, {}, {"v": v}) & mask


# netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        body = text[text.index(";") + 1:]
        for match in re.finditer(rf"(?m)^\s*([A-Za-z][A-Za-z0-9_]*)\s+({IDENT})\s*\((.*?)\);", body, re.S):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(rf"\.([A-Za-z0-9_]+)\s*\(\s*(\{{[^}}]*\}}|{IDENT}|1'b[01])?\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
                elif net:
                    pins[pin] = clean(net)
            self.instances[clean(name)] = (master, pins)
        if re.search(r"(?m)^\s*assign\b", body):
            fail(f"{path}: assign statements are not handled")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def simulate(netlist, cells, values, mask):
    """Values of every net, with cut points (ports, register and macro outputs) given."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            direction = cell["pins"].get(pin, (None, None))[0] if cell else None
            if cell is None or direction == "output":
                if cell is None and not is_macro_output(master, pin):
                    continue
                drivers[net] = (name, pin)
    net_value = {"1'b0": 0, "1'b1": mask}
    for port in netlist.inputs:
        net_value[port] = values(("port", port))
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            for pin, net in pins.items():
                if net in drivers and drivers[net] == (name, pin):
                    net_value[net] = state_value(values, name, master, pin, mask)
    order = []
    state = {}

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in net_value:
                continue
            if done:
                instance, pin = drivers[current]
                master, pins = netlist.instances[instance]
                inputs = {p: net_value[n] for p, n in pins.items()
                          if cells[master]["pins"].get(p, (None, None))[0] == "input"}
                net_value[current] = FUNCTIONS[master][pin](inputs, mask)
                continue
            if state.get(current) == "open":
                fail(f"combinational loop through {current}")
            if current not in drivers:
                net_value[current] = values(("floating", current))
                continue
            state[current] = "open"
            stack.append((current, True))
            instance, pin = drivers[current]
            master, pins = netlist.instances[instance]
            for p, n in pins.items():
                if cells[master]["pins"].get(p, (None, None))[0] == "input" and n not in net_value:
                    stack.append((n, False))

    for net in list(drivers):
        visit(net)
    return net_value, drivers


def is_macro_output(master, pin):
    return master.startswith("fake") and pin.startswith(("rd_out", "rdata_out"))


def state_value(values, instance, master, pin, mask):
    value = values(("state", instance, pin if master.startswith(("fake", "ICG")) else "Q"))
    return value ^ mask if pin in ("QN", "SN", "CON") else value


FUNCTIONS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="routed netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty files (glob)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for cell positions")
    parser.add_argument("--prefix", default="eco", help="name prefix of added cells and nets")
    parser.add_argument("--expect", action="append", default=[],
                        help="pattern of the registers that the change may touch (regular expression)")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of the output ports that the layout drives and the RTL ties off")
    parser.add_argument("--output", required=True, help="Tcl patch")
    parser.add_argument("--vt", default="SL", help="threshold of the added cells (R, L or SL)")
    parser.add_argument("--fanout", type=int, default=4, help="loads from which an added cell is made stronger")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    paths = sorted(set(path for pattern in arguments.liberty for path in glob.glob(pattern)))
    if not paths:
        fail("no Liberty file found")
    cells = read_liberty(paths)
    for master, cell in cells.items():
        FUNCTIONS[master] = {pin: compile_function(function) for pin, (direction, function) in cell["pins"].items()
                             if direction == "output" and function and not cell["sequential"]}

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    for netlist, label in ((old, "old"), (new, "new")):
        unknown = {master for master, _ in netlist.instances.values()
                   if master not in cells and not master.startswith("fake")}
        if unknown:
            fail(f"{label} netlist has cells without a Liberty model: {sorted(unknown)}")

    mask = (1 << PATTERN_BITS) - 1
    generator = random.Random(arguments.seed)
    drawn = {}

    def values(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(PATTERN_BITS)
        return drawn[key]

    old_values, old_drivers = simulate(old, cells, values, mask)
    new_values, new_drivers = simulate(new, cells, values, mask)

    # changed endpoints: inputs of registers, clock gates and macros, and outputs
    def endpoints(netlist):
        points = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or cell["sequential"]:
                for pin, net in pins.items():
                    if pin in ("D", "ENA") or (cell is None and not is_macro_output(master, pin)):
                        points[(name, pin)] = net
        for port in netlist.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in arguments.inserted):
                points[("port", port)] = port
        return points

    old_points, new_points = endpoints(old), endpoints(new)
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            fail(f"endpoint {key} of the new netlist is not in the routed one")
        if new_values[net] != old_values[old_points[key]]:
            changed.append(key)
    if not changed:
        fail("no endpoint differs: the change has nothing to patch")
    unexpected = [key for key in changed if key[1] != "D"
                  or not any(re.fullmatch(pattern, key[0]) for pattern in arguments.expect)]
    for key in changed:
        print(f"changed endpoint: {key[0]}/{key[1]}")
    if unexpected:
        fail(f"endpoints changed outside the expected registers: {unexpected}")

    # positions, for the choice among equal nets
    positions = {}
    with open(arguments.def_file) as handle:
        for match in re.finditer(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", handle.read()):
            positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    target = [positions[name] for name, _ in changed if name in positions]
    if len(target) != len(changed):
        fail("a changed register has no position in the DEF")
    centre = (sum(x for x, _ in target) / len(target), sum(y for _, y in target) / len(target))

    def distance(net):
        instance = old_drivers[net][0] if net in old_drivers else None
        if instance in positions:
            x, y = positions[instance]
            return abs(x - centre[0]) + abs(y - centre[1])
        return 0 if net in old.inputs else float("inf")

    available = {}
    for net, value in old_values.items():
        if net in old_drivers or net in old.inputs:
            for key in (value, value ^ mask):
                inverted = key != value
                choice = (distance(net) + (1 if inverted else 0), inverted, net)
                if key not in available or choice < available[key]:
                    available[key] = choice

    # rebuild each changed input from the new netlist's cells
    added, mapped, inverters = [], {}, {}

    def old_net_for(net):
        if net in mapped:
            return mapped[net]
        value = new_values[net]
        if value in (0, mask):
            fail(f"net {net} of the new netlist is constant on every pattern")
        if value in available and not available[value][1]:
            mapped[net] = available[value][2]
            return mapped[net]
        if net not in new_drivers:
            fail(f"net {net} of the new netlist has no driver and no equal in the routed one")
        instance, out_pin = new_drivers[net]
        master, pins = new.instances[instance]
        if value in available and len(pins) > 2:
            source = available[value][2]
            if source not in inverters:
                inverters[source] = f"{arguments.prefix}_net_{len(added)}"
                added.append((f"{arguments.prefix}_cell_{len(added)}", "INVx1_ASAP7_75t_R",
                              {"A": source, "Y": inverters[source]}))
            mapped[net] = inverters[source]
            return mapped[net]
        connections = {}
        for pin, pin_net in pins.items():
            direction = cells[master]["pins"].get(pin, (None, None))[0]
            if direction == "input":
                connections[pin] = pin_net if pin_net in ("1'b0", "1'b1") else old_net_for(pin_net)
        mapped[net] = f"{arguments.prefix}_net_{len(added)}"
        connections[out_pin] = mapped[net]
        added.append((f"{arguments.prefix}_cell_{len(added)}", master, connections))
        return mapped[net]

    rewired = []
    for name, pin in changed:
        rewired.append((name, pin, old_pins_net(old, name, pin), old_net_for(new_points[(name, pin)])))

    # The added cells take the fastest threshold and, where they drive several
    # loads, the next drive strength, since they sit on paths that the routed
    # block has already timed.
    load_count = defaultdict(int)
    for _, master, connections in added:
        for pin, net in connections.items():
            if cells[master]["pins"].get(pin, (None, None))[0] == "input":
                load_count[net] += 1
    for _, _, _, new_net in rewired:
        load_count[new_net] += 1
    for index, (name, master, connections) in enumerate(added):
        output = [net for pin, net in connections.items() if cells[master]["pins"][pin][0] == "output"][0]
        added[index] = (name, faster_master(cells, master, arguments.vt, load_count[output] >= arguments.fanout),
                        connections)

    # cells of the routed netlist left without a load
    loads = defaultdict(int)
    for name, (master, pins) in old.instances.items():
        for pin, net in pins.items():
            if cells.get(master) is None or cells[master]["pins"].get(pin, (None, None))[0] == "input":
                loads[net] += 1
    for port in old.outputs:
        loads[port] += 1
    for _, _, old_net, _ in rewired:
        loads[old_net] -= 1
    for _, _, connections in added:
        for pin, net in connections.items():
            if pin not in ("Y", "QN", "CON", "SN") and net in old_drivers:
                loads[net] += 1
    removed = []
    queue = [net for _, _, net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in old_drivers:
            continue
        instance, _ = old_drivers[net]
        master, pins = old.instances[instance]
        cell = cells.get(master)
        if cell is None or cell["sequential"] or instance in removed:
            continue
        outputs = [n for p, n in pins.items() if cell["pins"].get(p, (None, None))[0] == "output"]
        if any(loads[n] > 0 for n in outputs):
            continue
        removed.append(instance)
        for p, n in pins.items():
            if cell["pins"].get(p, (None, None))[0] == "input":
                loads[n] -= 1
                queue.append(n)

    with open(arguments.output, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the routed netlist and the new netlist\n")
        handle.write(f"# {len(added)} cells added, {len(removed)} removed, {len(rewired)} pins rewired\n")
        handle.write(f"set eco_prefix {arguments.prefix}\n")
        handle.write("set eco_added {\n")
        for name, master, connections in added:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{name} {master} {{{pairs}}}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for name, pin, old_net, new_net in rewired:
            handle.write(f"  {{{{{name}}} {pin} {{{old_net}}} {{{new_net}}}}}\n")
        handle.write("}\nset eco_removed {\n")
        for name in removed:
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(added)} cells added, {len(removed)} removed")
    for name, master, connections in added:
        print(f"  add {name} {master} " + " ".join(f"{p}={n}" for p, n in sorted(connections.items())))
    for name in removed:
        print(f"  remove {name} {old.instances[name][0]}")


def faster_master(cells, master, vt, stronger):
    match = re.fullmatch(r"(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        return master
    family, drive, fraction, suffix, _ = match.groups()
    candidates = []
    for name in cells:
        other = re.fullmatch(rf"{re.escape(family)}x(\d+)(p\d+)?(f?)_ASAP7_75t_{vt}", name)
        if other and cells[name]["pins"].keys() == cells[master]["pins"].keys():
            size = float(f"{other.group(1)}.{(other.group(2) or 'p0')[1:]}")
            candidates.append((size, name))
    if not candidates:
        return master
    current = float(f"{drive}.{(fraction or 'p0')[1:]}")
    candidates.sort()
    same = [name for size, name in candidates if size == current]
    larger = [name for size, name in candidates if size > current]
    if stronger and larger:
        return larger[0]
    return same[0] if same else master


def old_pins_net(netlist, name, pin):
    if name not in netlist.instances or pin not in netlist.instances[name][1]:
        fail(f"{name}/{pin} is not in the routed netlist")
    return netlist.instances[name][1][pin]


if __name__ == "__main__":
    main()
