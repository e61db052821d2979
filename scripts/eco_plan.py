#!/usr/bin/env python3
"""Plan of the way disable ECO on layout F7: the points, the spares and every connection. Exits 1 when a point or spare is not found."""

import argparse
import gzip
import hashlib
import itertools
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WAYS = 8
CLOCK_CHAINS = 8
PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
WAY_MACROS = [f"g_narrow_way[{way}].u_way.u_macro" for way in range(6)] + \
             [f"g_wide_way[{way}].u_way.u_macro" for way in (6, 7)]

# spare kinds and the pins that each function uses: an inverter can also be
# made from any other gate with every input on one net, and a NAND or NOR
# from an OAI21 or AOI21 with A1 and A2 on one net
FORMS = {
    "INV": [("INV", {"A": 0}), ("NAND2", {"A": 0, "B": 0}), ("NOR2", {"A": 0, "B": 0}),
            ("OAI21", {"A1": 0, "A2": 0, "B": 0}), ("AOI21", {"A1": 0, "A2": 0, "B": 0})],
    "NAND": [("NAND2", {"A": 0, "B": 1}), ("OAI21", {"A1": 0, "A2": 0, "B": 1})],
    "NOR": [("NOR2", {"A": 0, "B": 1}), ("AOI21", {"A1": 0, "A2": 0, "B": 1})],
    "AOI21": [("AOI21", {"A1": 0, "A2": 1, "B": 2})],
    "OAI21": [("OAI21", {"A1": 0, "A2": 1, "B": 2})],
    "FLOP": [("SDFH", {"D": 0, "SE": 1, "SI": 2, "CLK": 3})],
}
OUTPUT_OF = {"INV": "Y", "NAND2": "Y", "NOR2": "Y", "AOI21": "Y", "OAI21": "Y", "SDFH": "QN"}
SUBSTITUTE_PENALTY = 15.0
INVERTER_PENALTY = {"INV": 0.0, "NAND2": 5.0, "NOR2": 10.0, "OAI21": 15.0, "AOI21": 15.0}


def fail(message):
    print(f"eco plan: {message}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", connections, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [unescape(net.strip()) for net in value[1:-1].split(",")]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin.group(1)}[{index}]"] = net
            elif value:
                pins[pin.group(1)] = unescape(value)
        cells[unescape(name)] = (master, pins)
    return cells


def read_def_places(path):
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                words = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if words:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", words.group(1))
                    continue
                words = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if words:
                    pin = words.group(1)
                    continue
                words = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if words and cell and pin:
                    functions.setdefault(cell, {})[pin] = words.group(1)
    return functions


def inverter_form(kind):
    return [form for form in FORMS["INV"] if form[0] == kind][0]


def base_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Design:
    def __init__(self, cells, places, functions):
        self.cells = cells
        self.places = places
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.random = random.Random(14)

    # a free input is 1 with a probability of 1/2, 1/8, 7/8 and 1/32 in four
    # blocks of patterns, so that wide AND and OR terms are exercised
    def free_value(self):
        block = PATTERN_BITS // 4
        value = 0
        for part, (ones, of) in enumerate(((1, 1), (1, 3), (7, 3), (1, 5))):
            word = self.random.getrandbits(block)
            for _ in range(of - 1):
                word &= self.random.getrandbits(block)
            if ones == 7:
                word = ~word & ((1 << block) - 1)
            value |= word << (part * block)
        return value

    def is_output(self, master, pin):
        base = base_master(master)
        if base.startswith("fakeram") or base.startswith("fakeregfile"):
            return pin.startswith(("rd_out", "rdata_out"))
        return pin in OUTPUT_PINS

    def place(self, cell):
        if cell not in self.places:
            fail(f"cell {cell} has no place in the DEF")
        return self.places[cell]

    def master(self, cell):
        return base_master(self.cells[cell][0])

    def net_of(self, cell, pin):
        master, pins = self.cells.get(cell, (None, {}))
        if master is None:
            fail(f"cell {cell} is not in the netlist")
        if pin not in pins:
            fail(f"{cell} has no connection on {pin}")
        return pins[pin]

    # values of a net on random patterns; the outputs of registers, macros
    # and ports are free
    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            master = self.master(source[0]) if source else None
            if source is None or SEQUENTIAL.match(master) or master.startswith("fake"):
                self.values[current] = self.free_value()
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.values[current] = MASK
                stack.pop()
                continue
            pins = self.cells[source[0]][1]
            expression = self.functions.get(master, {}).get(source[1])
            if expression is None:
                fail(f"no function for {master} pin {source[1]}")
            inputs = set(re.findall(r"[A-Za-z_]\w*", expression))
            missing = [pins[pin] for pin in inputs if pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            scope = {pin: self.values[pins[pin]] for pin in inputs}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def register_q(self, register):
        return self.net_of(register, "QN")

    # nets reached from a register output through buffers and inverters, with
    # their polarity to the register's value
    def buffered(self, net, polarity=1):
        found = [(net, polarity)]
        for cell, pin in self.loads.get(net, []):
            master = self.master(cell)
            if BUFFERS.match(master):
                inverting = master.startswith(("INV", "CKINV"))
                found += self.buffered(self.net_of(cell, "Y"), polarity ^ inverting)
        return found

    def cone_reaches(self, net, targets, depth):
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in targets:
                    return True
                source = self.driver.get(current)
                if source is None:
                    continue
                master = self.master(source[0])
                if SEQUENTIAL.match(master) or master.startswith("fake"):
                    continue
                following += [value for pin, value in self.cells[source[0]][1].items() if pin != source[1]]
            frontier = following
        return any(current in targets for current in frontier)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def check_base(arguments):
    expected = {}
    for line in Path(arguments.base_digests).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            value, name = line.split()
            expected[name] = value
    for kind, path in (("def", arguments.def_file), ("netlist", arguments.netlist)):
        if kind not in expected:
            fail(f"{arguments.base_digests} has no {kind} digest")
        found = digest(path)
        if found != expected[kind]:
            fail(f"the base {kind} {path} differs from release 1.3's layout F7 "
                 f"(sha256 {found[:16]}, release 1.3 {expected[kind][:16]}); the ECO's metal fits F7 alone")
        print(f"eco plan: base {kind} is release 1.3's F7 (sha256 {found[:16]})")


def equal(design, net, reference, what):
    value = design.value(net)
    if value == reference & MASK:
        return 1
    if value == ~reference & MASK:
        return 0
    fail(f"{what}: net {net} is not the expected function")


def find_points(design):
    points = {}
    q = lambda register: design.value(design.register_q(register)) ^ MASK
    ring = "u_ring_node."

    # CONTROL: the load term L = write of address 0 or core reset, its
    # complement, the core reset, the address 0 decode and the write data
    predict = ring + "predict_enable$_DFFE_PP_"
    prefetch = ring + "prefetch_enable$_DFFE_PP_"
    core_reset = q("u_core_reset_sync.second_stage$_DFF_P_") ^ MASK
    address_zero = MASK
    for bit in range(9):
        address_zero &= ~q(f"{ring}access_address[{bit}]$_DFFE_PP_")
    write = q(ring + "access$_DFF_P_") & q(ring + "access_write$_DFFE_PP_") & address_zero
    load = write | core_reset
    cone = set()
    frontier = [design.net_of(predict, "D"), design.net_of(prefetch, "D")]
    for _ in range(3):
        following = []
        for net in frontier:
            cone.add(net)
            source = design.driver.get(net)
            if source and not SEQUENTIAL.match(design.master(source[0])):
                following += [value for pin, value in design.cells[source[0]][1].items() if pin != source[1]]
        frontier = following
    cone |= set(frontier)
    matches = {"load": [], "load_n": [], "core_reset": [], "address_zero": []}
    def driven_by_register(net):
        source = design.driver.get(net)
        return bool(source) and bool(SEQUENTIAL.match(design.master(source[0])))

    for net in sorted(cone, key=lambda net: (driven_by_register(net), net)):
        value = design.value(net)
        for key, reference in (("load", load), ("load_n", ~load & MASK), ("core_reset", core_reset),
                               ("address_zero", address_zero)):
            if value == reference:
                matches[key].append(net)
    for key, nets in matches.items():
        if not nets:
            fail(f"CONTROL: no net in the enable bits' cone is the {key} term")
        points[key] = nets[0]
    points["write_data_n"] = [design.register_q(f"{ring}access_data[{bit + 2}]$_DFFE_PP_") for bit in range(WAYS)]
    points["control_registers"] = [predict, prefetch]

    # read multiplexer: bits 9:2 of the read data register's input, which read 0 at address 0
    points["read_data"] = []
    for bit in range(2, 10):
        register = f"{ring}read_data[{bit}]$_DFFE_PP_"
        net = design.net_of(register, "D")
        if design.value(net) & address_zero:
            fail(f"read multiplexer bit {bit} is not 0 at address 0")
        points["read_data"].append((register, net))

    # hit terms: the inputs that carry lookup_read into each way's hit
    lookup_read = "u_lookup.lookup_read$_DFF_P_"
    read_nets = design.buffered(design.register_q(lookup_read), 0)
    macro_outputs = {}
    for way, macro in enumerate(WAY_MACROS):
        master, pins = design.cells[macro]
        macro_outputs[way] = {net for pin, net in pins.items() if pin.startswith("rd_out")}
    hits = {}
    for net, polarity in read_nets:
        for cell, pin in design.loads.get(net, []):
            master = design.master(cell)
            if BUFFERS.match(master) or SEQUENTIAL.match(master):
                continue
            others = [value for other, value in design.cells[cell][1].items() if other not in (pin, "Y")]
            ways = [way for way in range(WAYS)
                    if any(design.cone_reaches(value, macro_outputs[way], 4) for value in others)]
            if len(ways) > 1:
                fail(f"hit term {cell} reads lookup_read and the data of ways {ways}")
            if ways:
                if ways[0] in hits:
                    fail(f"way {ways[0]} takes lookup_read at {hits[ways[0]][0]} and {cell}: applied more than once")
                hits[ways[0]] = (cell, pin, net, polarity)
    if sorted(hits) != list(range(WAYS)):
        fail(f"lookup_read is and-ed into the hits of ways {sorted(hits)} only: synthesis applied it once")
    points["hits"] = [hits[way] for way in range(WAYS)]
    for key, wanted in (("lookup_read", 1), ("lookup_read_n", 0)):
        used = [net for cell, pin, net, polarity in points["hits"] if polarity == wanted]
        others = [net for net, polarity in read_nets if polarity == wanted]
        points[key] = max(set(used), key=used.count) if used else others[-1]

    # class registers of the update: eligible ways and full-target class
    eligible = []
    for way in range(WAYS):
        register = f"u_update.class_eligible[{way}]$_DFF_P_"
        eligible.append((register, design.net_of(register, "D")))
    full = "u_update.class_full$_DFF_P_"
    none = MASK
    for register, net in eligible:
        none &= ~design.value(net)
    if design.value(design.net_of(full, "D")) != none & MASK:
        fail("class_full's input is not the zero detect of the eligible vector")
    points["eligible"] = eligible
    points["full"] = (full, design.net_of(full, "D"))
    return points


def read_chains(design, report):
    chains = []
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain" and words[2] == "clk":
            chains.append(int(words[1]))
    if len(chains) != CLOCK_CHAINS:
        fail(f"{report} lists {len(chains)} clk chains, not {CLOCK_CHAINS}")

    # scan_in[c] to the first SI, then each flop's output to the next SI,
    # through buffers
    links = {}
    for chain in chains:
        net = f"scan_in[{chain}]"
        order = []
        while True:
            targets = []
            for buffered, polarity in design.buffered(net, 0):
                targets += [(cell, buffered) for cell, pin in design.loads.get(buffered, [])
                            if pin == "SI" and SEQUENTIAL.match(design.master(cell))]
            if not targets:
                break
            if len(targets) > 1:
                fail(f"chain {chain}: {net} feeds {len(targets)} scan inputs")
            cell, feeding = targets[0]
            order.append((net, feeding, cell))
            net = design.net_of(cell, "QN")
            if len(order) > 5000:
                fail(f"chain {chain} does not end")
        links[chain] = order
    return links


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-digests", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--points", required=True)
    arguments = parser.parse_args()

    check_base(arguments)
    design = Design(read_netlist(arguments.netlist), read_def_places(arguments.def_file),
                    read_functions(arguments.liberty))
    points = find_points(design)
    print(f"eco plan: CONTROL load term {points['load']}, its complement {points['load_n']}, "
          f"core reset {points['core_reset']}, address 0 decode {points['address_zero']}")
    for way, (cell, pin, net, polarity) in enumerate(points["hits"]):
        print(f"eco plan: way {way} hit takes lookup_read at {cell}/{pin} ({design.master(cell)}) "
              f"from {net}, {'true' if polarity else 'complement'}")
    print(f"eco plan: class_eligible and class_full inputs found; class_full is the zero detect of the eligible vector")

    # the mask points for their path reports
    with open(arguments.points, "w") as stream:
        stream.write("# written by scripts/eco_plan.py: the mask points of the way disable on F7\n")
        stream.write("set eco_points {\n")
        for way, (cell, pin, net, polarity) in enumerate(points["hits"]):
            stream.write(f"  {{{{hit mask, way {way}}} {{{cell}/{pin}}}}}\n")
        for way, (register, net) in enumerate(points["eligible"]):
            stream.write(f"  {{{{victim mask, class_eligible[{way}]}} {{{register}/D}}}}\n")
        stream.write(f"  {{{{zero detect, class_full}} {{{points['full'][0]}/D}}}}\n")
        for bit, (register, net) in enumerate(points["read_data"]):
            stream.write(f"  {{{{read multiplexer, bit {bit + 2}}} {{{register}/D}}}}\n")
        for register in points["control_registers"]:
            stream.write(f"  {{{{CONTROL load, {register.split('.')[1].split('$')[0]}}} {{{register}/D}}}}\n")
        stream.write("}\n")

    # spares, their tie nets and places
    spares = {}
    for line in Path(arguments.spares).read_text().splitlines()[1:]:
        if not line.strip():
            continue
        name, cell, region, group = line.split("\t")
        if name not in design.cells:
            fail(f"listed spare {name} is not in the netlist")
        kind = re.match(r"(INV|NAND2|NOR2|AOI21|OAI21|SDFH|TIELO)", cell).group(1)
        spares[name] = {"cell": cell, "kind": kind, "place": design.place(name), "region": region, "group": group}
    free = {name for name, spare in spares.items() if spare["kind"] != "TIELO"}
    for name in sorted(free):
        for pin, net in design.cells[name][1].items():
            if not design.is_output(design.cells[name][0], pin):
                source = design.driver.get(net)
                if source is None or not design.master(source[0]).startswith("TIELO"):
                    fail(f"spare {name}/{pin} is not tied")

    # places of the nets' fixed pins
    def net_places(net):
        found = []
        source = design.driver.get(net)
        if source:
            found.append(design.place(source[0]))
        for cell, pin in design.loads.get(net, [])[:12]:
            if cell in design.places:
                found.append(design.place(cell))
        return found

    roles = []
    role_of = {}

    def role(name, function, inputs, output):
        entry = {"name": name, "function": function, "inputs": inputs, "output": output, "spare": None}
        roles.append(entry)
        role_of[output] = entry
        return entry

    # the register bits, the read-back, the hit and victim masks and the zero detect
    flops = []
    for bit in range(WAYS):
        stored_n = f"way_disable_n_{bit}"
        stored = f"way_disable_{bit}"
        clear_n = f"way_disable_clear_n_{bit}"
        clear = f"way_disable_clear_{bit}"
        following = f"way_disable_next_{bit}"
        hold = f"way_disable_hold_n_{bit}"
        role(f"clear_n_{bit}", "OAI21", [points["write_data_n"][bit], points["core_reset"], points["load"]], clear_n)
        role(f"clear_{bit}", "INV", [clear_n], clear)
        role(f"hold_n_{bit}", "NOR", [points["load"], stored], hold)
        role(f"next_{bit}", "NOR", [hold, clear], following)
        flops.append(role(f"flop_{bit}", "FLOP", [following, None, None, None], stored_n))
        role(f"true_{bit}", "INV", [stored_n], stored)
        flops.append(role(f"copy_{bit}", "FLOP", [stored, None, None, None], f"way_disable_copy_{bit}"))
        register, net = points["read_data"][bit]
        role(f"read_n_{bit}", "AOI21", [points["address_zero"], stored, net], f"read_value_n_{bit + 2}")
        role(f"read_{bit}", "INV", [f"read_value_n_{bit + 2}"], f"read_value_{bit + 2}")

    # where each new net goes: pins of existing cells that it takes over
    takeover = defaultdict(list)
    for bit in range(WAYS):
        register, net = points["read_data"][bit]
        takeover[f"read_value_{bit + 2}"].append((register, "D"))
        cell, pin, net, polarity = points["hits"][bit]
        takeover[f"way_read_{bit}" if polarity else f"way_read_n_{bit}"].append((cell, pin))
        register, net = points["eligible"][bit]
        takeover[f"eligible_enabled_{bit}"].append((register, "D"))
    takeover["eligible_none"].append((points["full"][0], "D"))

    # anchors: the fixed pins that a role's nets reach, then the roles it meets
    def anchors(entry):
        found = []
        for net in entry["inputs"]:
            if net is None:
                continue
            if net in role_of:
                source = role_of[net]
                if source["spare"]:
                    found.append(spares[source["spare"]]["place"])
            else:
                found += net_places(net)
        for cell, pin in takeover.get(entry["output"], []):
            found.append(design.place(cell))
        for other in roles:
            if entry["output"] in other["inputs"] and other["spare"]:
                found.append(spares[other["spare"]]["place"])
        return found

    def cost(entry, spare, substitute):
        places = anchors(entry)
        if not places:
            return 0.0
        here = spares[spare]["place"]
        return sum(manhattan(here, place) for place in places) + (SUBSTITUTE_PENALTY if substitute else 0.0)

    def leaves_by_net():
        found = defaultdict(list)
        for net in design.loads:
            if re.fullmatch(r"clknet_leaf_\d+_clk", net):
                for cell, pin in design.loads[net]:
                    if pin == "CLK" and cell in design.places:
                        found[net].append(design.place(cell))
        if not found:
            fail("no leaf of the core clock's ungated tree")
        return found

    # the flops first, near the mean of the register's consumers, then the
    # logic near its fixed pins and the roles already placed
    consumers = [design.place(points["read_data"][0][0]), design.place(points["hits"][0][0]),
                 design.place(points["eligible"][0][0]), design.place(points["control_registers"][0])]
    # each bit's register and load logic sit in one spare group, its home: the
    # flop, the OAI21 and an inverter for the cleared value, the NOR2 and the
    # AOI21 (as a NOR) for the load multiplexer and an inverter for the true
    # value, so that the weak outputs stay inside the group. The homes are the
    # groups whose flop is nearest a leaf of the ungated tree and the ring node.
    ring = design.place(points["control_registers"][0])
    groups = defaultdict(list)
    for name, spare in spares.items():
        groups[(spare["region"], spare["group"])].append(name)
    home_roles = {"flop": ("SDFH", FORMS["FLOP"][0]), "clear_n": ("OAI21", FORMS["OAI21"][0]),
                  "clear": ("INV", FORMS["INV"][0]), "hold_n": ("NOR2", FORMS["NOR"][0]),
                  "next": ("AOI21", FORMS["NOR"][1]), "true": ("INV", FORMS["INV"][0])}
    # clock: the nearest leaf of the core clock's ungated tree; its stub is
    # counted three times in the flop's cost, to keep it short
    leaves = defaultdict(list)
    for net in design.loads:
        if re.fullmatch(r"clknet_leaf_\d+_clk", net):
            for cell, pin in design.loads[net]:
                if pin == "CLK" and cell in design.places:
                    leaves[net].append(design.place(cell))
    if not leaves:
        fail("no leaf of the core clock's ungated tree")

    def nearest_leaf(place):
        return min((min(manhattan(place, sink) for sink in sinks), net) for net, sinks in leaves.items())

    CLOCK_WEIGHT = 3.0

    # the copies, chosen before the homes: for each bit the free flop nearest a
    # leaf of the ungated tree, its way's hit term and its class register. A
    # copy takes a stub of at most 40 um to the nearest leaf that has room, and
    # a leaf at most five copies, to keep the leaf's slew.
    lookup_source = design.place(design.driver[points["lookup_read_n"]][0])
    by_name = {entry["name"]: entry for entry in roles}
    copies_on = defaultdict(int)
    for bit in range(WAYS):
        gate = design.place(points["hits"][bit][0])
        register = design.place(points["eligible"][bit][0])
        entry = by_name[f"copy_{bit}"]
        choices = []
        for name in sorted(free):
            if spares[name]["kind"] != "SDFH":
                continue
            place = spares[name]["place"]
            options = sorted((min(manhattan(place, sink) for sink in sinks), net) for net, sinks in leaves.items()
                             if copies_on[net] < 5)
            if not options or options[0][0] > 40.0:
                continue
            stub, leaf = options[0]
            choices.append((3.0 * stub + 3.0 * manhattan(place, gate) + manhattan(place, register), name, leaf, stub))
        if not choices:
            fail(f"no spare flop within 40 um of a leaf with room for way_disable_copy[{bit}]")
        score, name, leaf, stub = min(choices)
        entry["spare"], entry["form"], entry["fixed"] = name, FORMS["FLOP"][0], True
        entry["leaf"] = (leaf, stub)
        copies_on[leaf] += 1
        free.discard(name)

    scores = []
    for key, members in groups.items():
        flop = [name for name in members if spares[name]["kind"] == "SDFH" and name in free]
        if not flop:
            continue
        place = spares[flop[0]]["place"]
        stub = min(min(manhattan(place, sink) for sink in sinks) for sinks in leaves_by_net().values())
        scores.append((stub + 2.0 * manhattan(place, ring), key))
    homes = [key for score, key in sorted(scores)[:WAYS]]
    by_name = {entry["name"]: entry for entry in roles}
    for bit, key in enumerate(homes):
        members = list(groups[key])
        for prefix, (kind, form) in home_roles.items():
            name = [member for member in members if spares[member]["kind"] == kind][0]
            members.remove(name)
            entry = by_name[f"{prefix}_{bit}"]
            entry["spare"], entry["form"], entry["fixed"] = name, form, True
            free.discard(name)

    # scan: two new flops go into each clk chain, each at its nearest link
    # that the other does not take, with that chain's scan enable
    links = read_chains(design, arguments.chains)
    chains = sorted(links)

    def link_costs(place, chain):
        found = []
        for index in range(1, len(links[chain])):
            previous = design.place(links[chain][index - 1][2])
            following = design.place(links[chain][index][2])
            found.append((manhattan(place, previous) + manhattan(place, following) - manhattan(previous, following), index))
        return sorted(found)[:3]

    new_flops = [by_name[f"flop_{bit}"] for bit in range(WAYS)] + [by_name[f"copy_{bit}"] for bit in range(WAYS)]
    costs = {(entry["name"], chain): link_costs(spares[entry["spare"]]["place"], chain)
             for entry in new_flops for chain in chains}
    shuffler = random.Random(1)
    best_choice = None
    for attempt in range(4000):
        order_of_flops = list(new_flops)
        if attempt:
            shuffler.shuffle(order_of_flops)
        slots = {chain: 2 for chain in chains}
        total = 0.0
        choice = {}
        for entry in order_of_flops:
            chain = min((chain for chain in chains if slots[chain]),
                        key=lambda chain: costs[(entry["name"], chain)][0][0])
            slots[chain] -= 1
            total += costs[(entry["name"], chain)][0][0]
            choice[entry["name"]] = chain
        if best_choice is None or total < best_choice[0]:
            best_choice = (total, choice)
    scan = []
    taken = set()
    for entry in new_flops:
        chain = best_choice[1][entry["name"]]
        extra, index = [item for item in costs[(entry["name"], chain)] if (chain, item[1]) not in taken][0]
        taken.add((chain, index))
        net, feeding, cell = links[chain][index]
        scan_enable = design.net_of(cell, "SE")
        scan.append({"flop": entry, "chain": chain, "index": index, "from_net": feeding, "next": cell,
                     "scan_enable": scan_enable, "extra": extra})
        entry["inputs"][1] = scan_enable
        entry["inputs"][2] = feeding
        takeover[entry["output"]].append((cell, "SI"))

        # a long link keeps its wires off the flops' own nets: each way goes
        # through a pair of inverters, the first beside the flop that drives it
        if extra > 60.0:
            here = spares[entry["spare"]]["place"]
            previous = design.place(design.driver[feeding][0])
            following = design.place(cell)
            tag = entry["name"]
            for direction, source, origin, target in (("in", feeding, previous, here),
                                                      ("out", entry["output"], here, following)):
                first = role(f"scan_{direction}_n_{tag}", "INV", [source], f"scan_{direction}_n_{tag}")
                second = role(f"scan_{direction}_{tag}", "INV", [f"scan_{direction}_n_{tag}"], f"scan_{direction}_{tag}")
                for stage, point in ((first, origin), (second, target)):
                    name = min((manhattan(spares[other]["place"], point) + INVERTER_PENALTY[spares[other]["kind"]],
                                other) for other in sorted(free) if spares[other]["kind"] in INVERTER_PENALTY)[1]
                    stage["spare"], stage["fixed"] = name, True
                    stage["form"] = inverter_form(spares[name]["kind"])
                    free.discard(name)
            entry["inputs"][2] = f"scan_in_{tag}"
            takeover[entry["output"]].remove((cell, "SI"))
            takeover[f"scan_out_{tag}"].append((cell, "SI"))
    chain_count = defaultdict(int)
    for item in scan:
        chain_count[item["chain"]] += 1

    # the shared load term and address decode have weak drivers, so each
    # feeds its new loads through a tree whose root is kept beside the driver
    reserved_roots = {}
    for net in (points["load"], points["address_zero"]):
        origin = design.place(design.driver[net][0])
        name = min((manhattan(spares[other]["place"], origin) + INVERTER_PENALTY[spares[other]["kind"]], other)
                   for other in sorted(free) if spares[other]["kind"] in INVERTER_PENALTY)[1]
        reserved_roots[net] = name
        free.discard(name)

    # hit and victim masks from the copy
    for bit in range(WAYS):
        copy = f"way_disable_copy_{bit}"
        cell, pin, net, polarity = points["hits"][bit]
        if polarity:
            role(f"hit_{bit}", "NOR", [points["lookup_read_n"], copy], f"way_read_{bit}")
        else:
            role(f"hit_n_{bit}", "NOR", [points["lookup_read_n"], copy], f"way_read_{bit}")
            role(f"hit_{bit}", "INV", [f"way_read_{bit}"], f"way_read_n_{bit}")
        register, net = points["eligible"][bit]
        role(f"copy_n_{bit}", "INV", [copy], f"way_disable_copy_n_{bit}")
        role(f"eligible_n_{bit}", "NAND", [net, f"way_disable_copy_n_{bit}"], f"eligible_enabled_n_{bit}")
        role(f"eligible_{bit}", "INV", [f"eligible_enabled_n_{bit}"], f"eligible_enabled_{bit}")

    # zero detect of the masked vector, from the complements, which come one
    # level after the late eligible bits
    for pair in range(4):
        role(f"pair_{pair}", "NAND", [f"eligible_enabled_n_{2 * pair}", f"eligible_enabled_n_{2 * pair + 1}"],
             f"eligible_pair_{pair}")
    for half in range(2):
        role(f"none_{half}", "NOR", [f"eligible_pair_{2 * half}", f"eligible_pair_{2 * half + 1}"],
             f"eligible_none_{half}")
    role("some", "NAND", ["eligible_none_0", "eligible_none_1"], "eligible_some")
    role("none", "INV", ["eligible_some"], "eligible_none")

    # the loop's side inputs and the late eligible vector take the spares
    # nearest their pins first: the hit masks, nearest copies first, beside
    # the hit terms for a copy more than 45 um away, since the copy is early
    # and lookup_read's complement late, else halfway between, the victim
    # masks' first gates and the zero detect beside class_full, the second
    # gates beside the class registers, and the copies' complements halfway
    # between the copies and the class registers, or beside a copy far from
    # its hit term, whose own output drives the long wire to the hit mask
    by_name = {entry["name"]: entry for entry in roles}
    full_place = design.place(points["full"][0])
    anchors_first = []
    by_distance = []
    for bit in range(WAYS):
        copy = spares[by_name[f"copy_{bit}"]["spare"]]["place"]
        gate = design.place(points["hits"][bit][0])
        point = gate if manhattan(copy, gate) > 45.0 else (0.5 * (copy[0] + gate[0]), 0.5 * (copy[1] + gate[1]))
        by_distance.append((manhattan(copy, gate), bit, point))
    for distance, bit, point in sorted(by_distance):
        anchors_first += [(f"hit_{bit}", point), (f"hit_n_{bit}", point)]

    # a copy more than 60 um from its hit term reaches the hit mask through a
    # pair of inverters at a third and two thirds of the way
    for distance, bit, point in by_distance:
        if distance <= 60.0:
            continue
        copy_net = f"way_disable_copy_{bit}"
        start = spares[by_name[f"copy_{bit}"]["spare"]]["place"]
        first = role(f"copy_repeat_n_{bit}", "INV", [copy_net], f"{copy_net}_repeat_n")
        second = role(f"copy_repeat_{bit}", "INV", [f"{copy_net}_repeat_n"], f"{copy_net}_repeat")
        for entry, fraction in ((first, 1.0 / 3.0), (second, 2.0 / 3.0)):
            target = (start[0] + fraction * (point[0] - start[0]), start[1] + fraction * (point[1] - start[1]))
            name = min((manhattan(spares[other]["place"], target) + INVERTER_PENALTY[spares[other]["kind"]], other)
                       for other in sorted(free) if spares[other]["kind"] in INVERTER_PENALTY)[1]
            entry["spare"], entry["fixed"], entry["form"] = name, True, inverter_form(spares[name]["kind"])
            free.discard(name)
        for name in (f"hit_{bit}", f"hit_n_{bit}"):
            if name in by_name:
                entry = by_name[name]
                entry["inputs"] = [f"{copy_net}_repeat" if value == copy_net else value for value in entry["inputs"]]
    cluster = [(f"eligible_n_{bit}", full_place) for bit in range(WAYS)]
    cluster += [(f"pair_{index}", full_place) for index in range(4)]
    cluster += [("none_0", full_place), ("none_1", full_place), ("some", full_place), ("none", full_place)]
    registers = [(f"eligible_{bit}", design.place(points["eligible"][bit][0])) for bit in range(WAYS)]
    copies = []
    for bit in range(WAYS):
        copy = spares[by_name[f"copy_{bit}"]["spare"]]["place"]
        register = design.place(points["eligible"][bit][0])
        gate = design.place(points["hits"][bit][0])
        if manhattan(copy, gate) > 45.0:
            copies.append((f"copy_n_{bit}", copy))
        else:
            copies.append((f"copy_n_{bit}", (0.5 * (copy[0] + register[0]), 0.5 * (copy[1] + register[1]))))
    by_name = {entry["name"]: entry for entry in roles}
    for name, point in anchors_first + cluster + registers + copies:
        if name not in by_name:
            continue
        entry = by_name[name]
        best = None
        for index, (kind, pins) in enumerate(FORMS[entry["function"]]):
            for other in sorted(free):
                if spares[other]["kind"] == kind:
                    distance = manhattan(spares[other]["place"], point) + (20.0 if index else 0.0)
                    if best is None or distance < best[0]:
                        best = (distance, other, (kind, pins))
        entry["spare"], entry["form"], entry["fixed"] = best[1], best[2], True
        free.discard(best[1])

    # each bit reaches its copy through an odd number of inverters, so the copy
    # holds the complement and its output is the true value. The inverters are
    # the free spares on the cheapest path from the home to the copy, where a
    # hop costs a stage's delay, its length and more for its square, so that
    # the hops come out short and even.
    import heapq

    def hop_cost(first, second):
        distance = manhattan(first, second)
        return 30.0 + distance + 0.02 * distance * distance

    by_name = {entry["name"]: entry for entry in roles}
    for bit in range(WAYS):
        start = spares[by_name[f"true_{bit}"]["spare"]]["place"]
        copy = by_name[f"copy_{bit}"]
        end = spares[copy["spare"]]["place"]
        nodes = [name for name in sorted(free) if spares[name]["kind"] in INVERTER_PENALTY
                 and manhattan(spares[name]["place"], start) + manhattan(spares[name]["place"], end)
                 <= manhattan(start, end) + 60.0]
        best = {(None, 0): 0.0}
        previous_of = {}
        queue = [(0.0, 0, None)]
        found = None
        while queue:
            so_far, parity, node = heapq.heappop(queue)
            if so_far > best.get((node, parity), float("inf")):
                continue
            here = start if node is None else spares[node]["place"]
            if parity == 1 and node is not None:
                total = so_far + hop_cost(here, end) - 30.0
                if found is None or total < found[0]:
                    found = (total, node)
            for other in nodes:
                if other == node:
                    continue
                value = so_far + hop_cost(here, spares[other]["place"]) + INVERTER_PENALTY[spares[other]["kind"]]
                key = (other, 1 - parity)
                if value < best.get(key, float("inf")):
                    best[key] = value
                    previous_of[key] = (node, parity)
                    heapq.heappush(queue, (value, 1 - parity, other))
        if found is None:
            fail(f"no path of free inverters from way_disable[{bit}] to its copy")
        path = []
        key = (found[1], 1)
        while key[0] is not None:
            path.append(key[0])
            key = previous_of[key]
        path.reverse()
        if len(set(path)) != len(path):
            fail(f"the path to way_disable_copy[{bit}] passes a spare twice")
        previous = f"way_disable_{bit}"
        for stage, name in enumerate(path, start=1):
            output = f"way_disable_haul{stage}_{bit}" if stage < len(path) else f"way_disable_haul_end_{bit}"
            entry = role(f"haul{stage}_{bit}", "INV", [previous], output)
            entry["spare"], entry["fixed"], entry["form"] = name, True, inverter_form(spares[name]["kind"])
            free.discard(name)
            previous = output
        copy["inputs"][0] = previous

    order = [entry for entry in roles if not entry.get("fixed")]
    for entry in order:
        best = None
        for index, (kind, pins) in enumerate(FORMS[entry["function"]]):
            for name in sorted(free):
                if spares[name]["kind"] != kind:
                    continue
                value = cost(entry, name, index > 0)
                if best is None or value < best[0]:
                    best = (value, name, (kind, pins))
        if best is None:
            fail(f"no spare left for {entry['name']} ({entry['function']})")
        entry["spare"] = best[1]
        entry["form"] = best[2]
        free.discard(best[1])


    # improvement: the wire that every touched net gains falls with each move of
    # a role to a free spare of an allowed form, or swap of two roles of one
    # kind. A new net costs the distance from its driver to each load; an
    # existing net the distance from each new load to its nearest pin. The
    # spares are all of the smallest size, so a net whose wire passes the limit
    # costs five times more beyond it, and is then given a pair of inverters.
    DRIVE_LIMITS = {"AOI21": 30.0, "OAI21": 30.0, "NOR2": 40.0, "NAND2": 60.0, "INV": 80.0, "SDFH": 60.0}
    STRONG_DRIVER = re.compile(r"^(BUF|INV|CKINV)x([2-9]|1\d)")

    def existing_limit(net):
        source = design.driver.get(net)
        if source is None:
            return 40.0
        master = design.master(source[0])
        if master.startswith("INVxp"):
            return 0.0
        if STRONG_DRIVER.match(master):
            return 150.0
        if SEQUENTIAL.match(master):
            return 70.0
        return 70.0
    fixed_pins = {}

    def existing_pins(net):
        if net not in fixed_pins:
            places = []
            source = design.driver.get(net)
            if source and source[0] in design.places:
                places.append(design.place(source[0]))
            for cell, pin in design.loads.get(net, []):
                if cell in design.places and (cell, pin) not in taken_pins:
                    places.append(design.place(cell))
            fixed_pins[net] = places
        return fixed_pins[net]

    taken_pins = {target for targets in takeover.values() for target in targets}
    users = defaultdict(list)

    def index_users():
        users.clear()
        for entry in roles:
            for net in entry["inputs"]:
                if net is not None:
                    users[net].append(entry)

    index_users()

    def net_loads(net):
        return [spares[entry["spare"]]["place"] for entry in users[net]] + \
               [design.place(cell) for cell, pin in takeover.get(net, [])]

    # a net's wire is taken as the rectilinear spanning tree of its pins; an
    # existing net counts what the new loads add to its tree
    def spanning(places):
        if len(places) < 2:
            return 0.0
        inside = [places[0]]
        distance = [manhattan(places[0], place) for place in places]
        remaining = set(range(1, len(places)))
        total = 0.0
        while remaining:
            index = min(remaining, key=lambda item: distance[item])
            total += distance[index]
            remaining.discard(index)
            for other in remaining:
                distance[other] = min(distance[other], manhattan(places[index], places[other]))
        return total

    existing_trees = {}

    def net_wire(net):
        loads = net_loads(net)
        if net in role_of:
            here = spares[role_of[net]["spare"]]["place"]
            return spanning([here] + loads), DRIVE_LIMITS[role_of[net]["form"][0]]
        pins = existing_pins(net)
        if not pins:
            return 0.0, existing_limit(net)
        if net not in existing_trees:
            existing_trees[net] = spanning(pins)
        return spanning(pins + loads) - existing_trees[net], existing_limit(net)

    # the hit masks sit on the lookup loop's side inputs and the victim masks
    # and zero detect follow the late eligible vector, so their wires count
    # eight times and take no repeaters
    critical = {points["lookup_read"], points["lookup_read_n"], "eligible_none", "eligible_some"}
    for bit in range(WAYS):
        critical |= {f"way_read_{bit}", f"way_read_n_{bit}", f"eligible_enabled_n_{bit}", f"eligible_enabled_{bit}",
                     points["eligible"][bit][1]}
    for index in range(4):
        critical |= {f"eligible_pair_{index}", f"eligible_none_{index // 2}"}

    def net_cost(net):
        wire, limit = net_wire(net)
        weight = 8.0 if net in critical else 1.0
        return weight * wire + 5.0 * max(0.0, wire - limit)

    def role_nets(entry):
        return {net for net in entry["inputs"] if net is not None} | {entry["output"]}

    def penalty(entry):
        return SUBSTITUTE_PENALTY if entry["form"] != FORMS[entry["function"]][0] else 0.0

    def local_cost(entries):
        nets = set()
        for entry in entries:
            nets |= role_nets(entry)
        stubs = sum(CLOCK_WEIGHT * nearest_leaf(spares[entry["spare"]]["place"])[0]
                    for entry in entries if entry["function"] == "FLOP")
        return sum(net_cost(net) for net in nets) + sum(penalty(entry) for entry in entries) + stubs

    def improve():
        for _ in range(20):
            moved = 0
            for entry in roles:
                if entry.get("fixed"):
                    continue
                now = local_cost([entry])
                for index, (kind, pins) in enumerate(FORMS[entry["function"]]):
                    for name in sorted(free):
                        if spares[name]["kind"] != kind:
                            continue
                        old = (entry["spare"], entry["form"])
                        entry["spare"], entry["form"] = name, (kind, pins)
                        value = local_cost([entry])
                        if value < now - 0.1:
                            free.add(old[0])
                            free.discard(name)
                            now = value
                            moved += 1
                        else:
                            entry["spare"], entry["form"] = old
                for other in roles:
                    if other is entry or other.get("fixed") or other["form"][0] != entry["form"][0] \
                            or other["function"] != entry["function"]:
                        continue
                    before = local_cost([entry, other])
                    entry["spare"], other["spare"] = other["spare"], entry["spare"]
                    if local_cost([entry, other]) < before - 0.1:
                        moved += 1
                    else:
                        entry["spare"], other["spare"] = other["spare"], entry["spare"]
            if not moved:
                break

    # an inverter for a repeater: the nearest free INV, or a NAND2 with its
    # inputs joined where that is more than 5 um nearer
    def nearest_free(kind, place):
        choices = sorted((manhattan(spares[name]["place"], place) + INVERTER_PENALTY[spares[name]["kind"]],
                          name) for name in sorted(free) if spares[name]["kind"] in INVERTER_PENALTY)
        if not choices:
            fail("no inverter or NAND2 spare left for a repeater")
        return choices[0][1]

    improve()
    before = [f"{net} {net_wire(net)[0]:.0f}" for net in sorted({net for entry in roles for net in role_nets(entry)})
              if net_wire(net)[0] > net_wire(net)[1]]
    print(f"eco plan: over the limit before repeaters: {', '.join(before)}")

    # repeaters. An existing net with a weak driver hands every new load to a
    # tree: an inverter beside the driver for every four groups of loads 30 um
    # across, and one more for each group, halfway to it. Any other net over its limit moves
    # its loads more than 20 um from the driver, in groups of 30 um across, to
    # a pair of inverters that splits the wire in three.
    repeated = []

    def place_inverter(entry, point):
        entry["spare"] = nearest_free("INV", point)
        entry["form"] = inverter_form(spares[entry["spare"]]["kind"])
        entry["fixed"] = True
        free.discard(entry["spare"])

    def move_loads(group, net, tag):
        for place, item in group:
            if isinstance(item, dict):
                item["inputs"] = [tag if value == net else value for value in item["inputs"]]
            else:
                takeover[net].remove(item)
                takeover[tag].append(item)

    def groups_of(items, origin, across):
        found = []
        items = sorted(items, key=lambda item: -manhattan(item[0], origin))
        while items:
            seed = items[0][0]
            found.append([item for item in items if manhattan(item[0], seed) <= across])
            items = [item for item in items if manhattan(item[0], seed) > across]
        return found

    def centre_of(group):
        return (sum(item[0][0] for item in group) / len(group), sum(item[0][1] for item in group) / len(group))

    def inverters_left():
        return sum(1 for name in sorted(free) if spares[name]["kind"] in INVERTER_PENALTY) - 12

    for round_number in range(1):
        added = 0
        excess = sorted(((net_wire(net)[0] / net_wire(net)[1] if net_wire(net)[1] else 99.0, net)
                         for net in {net for entry in roles for net in role_nets(entry)}), reverse=True)
        for ratio, net in excess:
            wire, limit = net_wire(net)
            if wire <= 1.25 * limit or net.endswith("_tree") or net in critical:
                continue
            loads = [(spares[entry["spare"]]["place"], entry) for entry in users[net]]
            loads += [(design.place(target[0]), target) for target in takeover.get(net, [])]
            if net in role_of:
                origin = spares[role_of[net]["spare"]]["place"]
            else:
                source = design.driver.get(net)
                origin = design.place(source[0]) if source else loads[0][0]
            weak_source = net in (points["load"], points["address_zero"])
            if not weak_source:
                continue
            if weak_source:
                groups = []
                for group in groups_of(loads, origin, 30.0):
                    groups += [group[index:index + 4] for index in range(0, len(group), 4)]
                if inverters_left() < (len(groups) + 3) // 4 + len(groups):
                    continue
                if net in reserved_roots:
                    free.add(reserved_roots.pop(net))
                roots = []
                for half in range((len(groups) + 3) // 4):
                    root = role(f"{net}_tree_n{half}", "INV", [net], f"{net}_tree_n{half}")
                    place_inverter(root, origin)
                    roots.append(root["output"])
                for index, group in enumerate(groups):
                    tag = f"{net}_tree{index}"
                    leaf = role(tag, "INV", [roots[index * len(roots) // len(groups)]], tag)
                    centre = centre_of(group)
                    place_inverter(leaf, (0.5 * (origin[0] + centre[0]), 0.5 * (origin[1] + centre[1])))
                    move_loads(group, net, tag)
                repeated.append(f"{net} ({wire:.0f} um, a tree of {len(groups)})")
                added += 1
                index_users()
                continue
            far = [item for item in loads if manhattan(item[0], origin) > 20.0]
            for group in groups_of(far, origin, 30.0):
                if inverters_left() < 2:
                    break
                centre = centre_of(group)
                tag = f"{net}_repeat{sum(1 for name in role_of if name.startswith(net + '_repeat')) // 2}"
                first = role(f"{tag}_n", "INV", [net], f"{tag}_n")
                second = role(tag, "INV", [f"{tag}_n"], tag)
                share = 0.0 if limit <= 25.0 else 1.0 / 3.0
                for entry, fraction in ((first, share), (second, 2.0 / 3.0)):
                    place_inverter(entry, (origin[0] + fraction * (centre[0] - origin[0]),
                                           origin[1] + fraction * (centre[1] - origin[1])))
                move_loads(group, net, tag)
                repeated.append(f"{net} ({wire:.0f} um, {len(group)} loads)")
                added += 1
            index_users()
        if not added:
            break
    if repeated:
        print(f"eco plan: inverter pairs on {len(repeated)} groups: {', '.join(repeated)}")
    over = []
    for net in sorted({net for entry in roles for net in role_nets(entry)}):
        wire, limit = net_wire(net)
        if wire > limit:
            over.append(f"{net} {wire:.0f} um")
    total = sum(net_wire(net)[0] for net in {net for entry in roles for net in role_nets(entry)})
    print(f"eco plan: {total:.0f} um of added wire over the touched nets; over the limit: {', '.join(over) or 'none'}")

    for entry in flops:
        if "leaf" not in entry:
            distance, leaf = nearest_leaf(spares[entry["spare"]]["place"])
            entry["leaf"] = (leaf, distance)
        entry["inputs"][3] = entry["leaf"][0]

    # connections of the plan
    connections = []
    for entry in roles:
        kind, pins = entry["form"]
        for pin, index in pins.items():
            connections.append((entry["spare"], pin, entry["inputs"][index]))
        connections.append((entry["spare"], OUTPUT_OF[kind], entry["output"]))
    for net, targets in takeover.items():
        for cell, pin in targets:
            connections.append((cell, pin, net))
    new_nets = sorted({entry["output"] for entry in roles})

    with open(arguments.plan, "w") as stream:
        stream.write("# written by scripts/eco_plan.py from F7's routed netlist and DEF\n")
        stream.write("set eco_new_nets {\n" + "".join(f"  {net}\n" for net in new_nets) + "}\n")
        stream.write("set eco_connections {\n")
        for cell, pin, net in connections:
            stream.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_spares {\n" + "".join(f"  {{{entry['spare']}}}\n" for entry in roles) + "}\n")
        stream.write("set eco_flops {\n" + "".join(f"  {{{entry['spare']}}}\n" for entry in flops) + "}\n")
        stream.write("set eco_scan_pins {\n")
        for item in scan:
            stream.write(f"  {{{item['flop']['spare']}/SI}}\n  {{{item['next']}/SI}}\n")
        stream.write("}\n")
        stream.write("set eco_free_inverters {\n")
        for name in sorted(free):
            if spares[name]["kind"] in INVERTER_PENALTY:
                place = spares[name]["place"]
                stream.write(f"  {{{name} {spares[name]['kind']} {place[0]:.3f} {place[1]:.3f}}}\n")
        stream.write("}\n")

    with open(arguments.used, "w") as stream:
        stream.write("name\tcell\tuse\n")
        for entry in sorted(roles, key=lambda item: item["spare"]):
            stream.write(f"{entry['spare']}\t{spares[entry['spare']]['cell']}\t{entry['name'].replace('_', ' ')}, "
                         f"drives {entry['output']}\n")

    with open(arguments.chains_out, "w") as stream:
        added = defaultdict(int)
        for item in scan:
            added[item["chain"]] += 1
        for line in Path(arguments.chains).read_text().splitlines():
            words = line.split()
            if words and words[0] == "chain" and int(words[1]) in added:
                length = int(words[3]) + added[int(words[1])]
                line = re.sub(r"^(chain\s+\d+\s+clk\s+)\d+", lambda match: f"{match.group(1)}{length}", line)
            stream.write(line + "\n")

    kinds = defaultdict(int)
    for entry in roles:
        kinds[entry["form"][0]] += 1
    total = sum(cost(entry, entry["spare"], False) for entry in roles if entry["function"] != "FLOP")
    print(f"eco plan: {len(roles)} spares used ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(connections)} connections, {len(new_nets)} new nets, {total:.0f} um of pin distances")
    for item in scan:
        entry = item["flop"]
        register = "way_disable" if entry["name"].startswith("flop") else "way_disable_copy"
        print(f"eco plan: {entry['spare']} is {register}[{entry['name'].split('_')[1]}] at "
              f"({spares[entry['spare']]['place'][0]:.1f}, {spares[entry['spare']]['place'][1]:.1f}), "
              f"clock {entry['leaf'][0]} ({entry['leaf'][1]:.1f} um to its nearest sink), chain {item['chain']} "
              f"ahead of {item['next']} (+{item['extra']:.1f} um)")
    for entry in roles:
        if entry["function"] != "FLOP":
            place = spares[entry["spare"]]["place"]
            print(f"  {entry['name']:16s} {entry['form'][0]:6s} {entry['spare']:24s} ({place[0]:6.1f}, {place[1]:5.1f}) "
                  f"{cost(entry, entry['spare'], False):6.1f} um")


if __name__ == "__main__":
    main()
