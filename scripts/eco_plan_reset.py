#!/usr/bin/env python3
"""Plan of the core reset ECO on layout E2: the gate that takes the running state down with the core reset, and the
probe count term that no longer takes the running state. Exits 1 when the base is not E2, or a point or spare is not
found or is not the expected function."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_plan import BUFFERS, MASK, Design, digest, fail, manhattan, read_def_places, read_functions, read_netlist  # noqa: E402

RUNNING = "u_update.running$_DFF_P_"
CORE_RESET = "u_core_reset_sync.second_stage$_DFF_P_"
COUNT_PROBE = "u_prefetch.count_probe$_DFF_P_"
PF_VALID = "u_prefetch.pf_valid$_DFFE_PP_"
PF_READY = "pf_ready"
GATE_NET = "running_and_not_reset_n"
RESET_NET = "core_reset_n"
# the gate is a NAND of the state and the complement of the core reset; a NAND
# can also be made from an OAI21 with A1 and A2 on one net, and an inverter
# from any spare gate with its inputs on one net
NAND_FORMS = {"NAND2": {"A": "running", "B": "reset_n"}, "OAI21": {"A1": "running", "A2": "running", "B": "reset_n"}}
NAND_PENALTY = {"NAND2": 0.0, "OAI21": 20.0}
INVERTER_INPUTS = {"INV": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AOI21": ["A1", "A2", "B"],
                   "OAI21": ["A1", "A2", "B"]}
INVERTER_PENALTY = {"INV": 0.0, "NAND2": 5.0, "NOR2": 10.0, "OAI21": 5.0, "AOI21": 15.0}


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
            fail(f"the base {kind} {path} differs from release 1.4's layout E2 "
                 f"(sha256 {found[:16]}, release 1.4 {expected[kind][:16]}); this ECO's metal fits E2 alone")
        print(f"eco plan: base {kind} is release 1.4's E2 (sha256 {found[:16]})")


def single_load_chain(design, net):
    """Nets from net through buffers and inverters while each net has one load, with their polarity to net;
    the last net is the first with more than one load or a load that is not a buffer."""
    chain = [(net, 0)]
    while True:
        current, polarity = chain[-1]
        loads = design.loads.get(current, [])
        if len(loads) != 1 or not BUFFERS.match(design.master(loads[0][0])):
            return chain
        cell = loads[0][0]
        chain.append((design.net_of(cell, "Y"), polarity ^ design.master(cell).startswith(("INV", "CKINV"))))


def buffered_nets(design, net, polarity=0):
    found = [(net, polarity)]
    for cell, _ in design.loads.get(net, []):
        master = design.master(cell)
        if BUFFERS.match(master):
            found += buffered_nets(design, design.net_of(cell, "Y"), polarity ^ master.startswith(("INV", "CKINV")))
    return found


def pin_places(design, net):
    cells = [cell for cell, _ in design.loads.get(net, [])]
    if net in design.driver:
        cells.append(design.driver[net][0])
    return [design.place(cell) for cell in cells if cell in design.places]


def nearest(design, net, place):
    places = pin_places(design, net)
    if not places:
        fail(f"net {net} has no placed pin")
    return min(manhattan(place, other) for other in places)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-digests", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", required=True, help="spares used by the way disable ECO")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used-out", required=True)
    parser.add_argument("--points", required=True)
    arguments = parser.parse_args()

    check_base(arguments)
    design = Design(read_netlist(arguments.netlist), read_def_places(arguments.def_file),
                    read_functions(arguments.liberty))
    for register in (RUNNING, CORE_RESET, COUNT_PROBE, PF_VALID):
        if register not in design.cells:
            fail(f"register {register} is not in the netlist")

    # the running state: its output reaches every unit through one chain of
    # buffers and inverters before the tree branches. The gate takes the
    # place of the chain's last inverter: it takes that inverter's input,
    # which carries the state, and the complement of the core reset, and
    # drives the inverter's loads, the tree's first branches, with the
    # complement of the gated state. The inverter keeps its input and drives
    # nothing.
    running_qn = design.net_of(RUNNING, "QN")
    chain = single_load_chain(design, running_qn)
    if len(chain) < 2 or chain[-1][1] != 0 or chain[-2][1] != 1:
        fail(f"the running state's chain from {running_qn} does not end in an inverter of the state")
    running_in = chain[-2][0]
    running_out = chain[-1][0]
    left = design.loads[running_in][0][0]
    if not design.master(left).startswith("INV"):
        fail(f"the running state's chain from {running_qn} does not end in an inverter of the state")
    moved = list(design.loads[running_out])
    state = ~design.value(running_qn) & MASK
    if design.value(running_in) != state or design.value(running_out) != ~state & MASK:
        fail("the running state's chain is not the state and its complement")
    print(f"eco plan: running state {RUNNING}: chain {' '.join(net for net, _ in chain)}; "
          f"the gate takes {running_in} and drives {', '.join(f'{cell}/{pin}' for cell, pin in moved)}, "
          f"in place of {left} ({design.master(left)})")

    # a scan input fed from the tree would see the gate, and the core reset
    # takes shifted data in shift mode, so it moves to the chain's ungated net
    # of the same polarity nearest to it, behind the register's own output
    ungated = chain[:-1]
    scan_moves = []
    for net, polarity in buffered_nets(design, running_out, chain[-1][1]):
        for cell, pin in design.loads.get(net, []):
            if pin != "SI":
                continue
            options = [value for value, level in ungated if level == polarity]
            if not options:
                fail(f"no ungated net of the running state's chain for {cell}/SI")
            cell_place = design.place(cell)
            source = min(options, key=lambda value: (nearest(design, value, cell_place), value))
            scan_moves.append((cell, source))
            print(f"eco plan: scan input {cell}/SI moves from {net} to {source}, the ungated running state")

    # the core reset: the synchronizer's output is the reset itself. A spare
    # inverter takes it from the register's own output, ahead of the buffer
    # that drives the reset's many loads, whose slew would slow the gate on
    # paths that end at clock gates near the root of the clock tree
    reset_qn = design.net_of(CORE_RESET, "QN")

    # the probe count term: the AND of pf_valid, pf_ready and the running state,
    # behind the hold buffers of the count register's input
    net = design.net_of(COUNT_PROBE, "D")
    while True:
        cell, pin = design.driver[net]
        master = design.master(cell)
        if not (master.startswith(("BUF", "HB"))):
            break
        net = design.net_of(cell, "A")
    term, term_pin = design.driver[net]
    running_nets = {net for net, polarity in buffered_nets(design, running_qn) if polarity == 1}
    valid = ~design.value(design.net_of(PF_VALID, "QN")) & MASK
    ready = design.value(PF_READY)
    if design.value(net) != state & valid & ready:
        fail(f"the probe count's input {net} ({term}, {design.master(term)}) is not pf_valid & pf_ready & running")
    term_pins = {pin: value for pin, value in design.cells[term][1].items() if pin != term_pin}
    running_pins = [pin for pin, value in term_pins.items() if value in running_nets]
    other_pins = [pin for pin, value in term_pins.items() if value not in running_nets]
    if len(running_pins) != 1 or not design.master(term).startswith("AND"):
        fail(f"the probe count term {term} ({design.master(term)}) is not an AND with one input on the running state")
    term_place = design.place(term)
    substitute = min(other_pins, key=lambda pin: nearest(design, term_pins[pin], term_place))
    substitute_net = term_pins[substitute]
    print(f"eco plan: probe count term {term} ({design.master(term)}) takes the running state on "
          f"{running_pins[0]} from {term_pins[running_pins[0]]}; that pin moves to {substitute_net}, "
          f"the net of its pin {substitute}, which makes the term pf_valid & pf_ready")

    # spares left after the way disable ECO
    used = {line.split("\t")[0] for line in Path(arguments.used).read_text().splitlines()
            if line.strip() and not line.startswith(("#", "name\t"))}
    spares = {}
    for line in Path(arguments.spares).read_text().splitlines()[1:]:
        if not line.strip():
            continue
        name, cell, region, group = line.split("\t")
        if name in used:
            continue
        if name not in design.cells:
            fail(f"listed spare {name} is not in the netlist")
        kind = re.match(r"(INV|NAND2|NOR2|AOI21|OAI21|SDFH|TIELO)", cell).group(1)
        for pin, value in design.cells[name][1].items():
            if not design.is_output(design.cells[name][0], pin):
                source = design.driver.get(value)
                if source is None or not design.master(source[0]).startswith("TIELO"):
                    fail(f"spare {name}/{pin} is not tied")
        spares[name] = {"cell": cell, "kind": kind, "place": design.place(name)}

    def gate_cost(name):
        spare = spares[name]
        place = spare["place"]
        return 2 * sum(manhattan(place, design.place(cell)) for cell, _ in moved) \
            + nearest(design, running_in, place) + NAND_PENALTY[spare["kind"]]

    def inverter_cost(name, gate_place):
        spare = spares[name]
        place = spare["place"]
        return nearest(design, reset_qn, place) + 2 * manhattan(place, gate_place) + INVERTER_PENALTY[spare["kind"]]

    gates = [name for name, spare in spares.items() if spare["kind"] in NAND_FORMS]
    inverters = [name for name, spare in spares.items() if spare["kind"] in INVERTER_INPUTS]
    pairs = [(gate_cost(gate) + inverter_cost(inverter, spares[gate]["place"]), gate, inverter)
             for gate in gates for inverter in inverters if gate != inverter]
    if not pairs:
        fail("no free NAND2 or OAI21 spare and inverter are left")
    total, gate, inverter = min(pairs)
    kind = spares[gate]["kind"]
    place = spares[gate]["place"]
    inverter_kind = spares[inverter]["kind"]
    inverter_place = spares[inverter]["place"]
    print(f"eco plan: gate {gate} ({kind}) at ({place[0]:.1f}, {place[1]:.1f}); the core reset from {reset_qn} "
          f"through {inverter} ({inverter_kind}) at ({inverter_place[0]:.1f}, {inverter_place[1]:.1f}); "
          f"{total:.0f} um of weighted pin distances")

    connections = []
    for pin in INVERTER_INPUTS[inverter_kind]:
        connections.append((inverter, pin, reset_qn))
    connections.append((inverter, "Y", RESET_NET))
    for pin, role in NAND_FORMS[kind].items():
        connections.append((gate, pin, running_in if role == "running" else RESET_NET))
    connections.append((gate, "Y", GATE_NET))
    for cell, pin in moved:
        connections.append((cell, pin, GATE_NET))
    connections.append((term, running_pins[0], substitute_net))
    for cell, source in scan_moves:
        connections.append((cell, "SI", source))

    free_inverters = sorted(name for name, spare in spares.items()
                            if name not in (gate, inverter) and spare["kind"] not in ("SDFH", "TIELO"))
    with open(arguments.plan, "w") as stream:
        stream.write("# written by scripts/eco_plan_reset.py: the core reset ECO on E2\n")
        stream.write(f"set eco_new_nets {{\n  {RESET_NET}\n  {GATE_NET}\n}}\n")
        stream.write(f"set eco_spares {{\n  {gate}\n  {inverter}\n}}\n")
        # the nets that only lose pins keep their routes of E2, less the branches
        # to those pins, so that the running tree's nets keep their tracks beside
        # the way disable's hit mask nets
        stream.write("set eco_trim_routes 1\n")
        stream.write("set eco_connections {\n")
        for cell, pin, value in connections:
            stream.write(f"  {{{{{cell}}} {pin} {{{value}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_scan_pins {\n")
        for cell, _ in scan_moves:
            stream.write(f"  {{{cell}/SI}}\n")
        stream.write("}\n")
        stream.write("set eco_free_inverters {\n")
        for name in free_inverters:
            spare = spares[name]
            stream.write(f"  {{{name} {spare['kind']} {spare['place'][0]:.3f} {spare['place'][1]:.3f}}}\n")
        stream.write("}\n")
    with open(arguments.used_out, "w") as stream:
        stream.write(f"{inverter}\t{spares[inverter]['cell']}\tcomplement of the core reset, drives {RESET_NET}\n")
        stream.write(f"{gate}\t{spares[gate]['cell']}\tcomplement of the running state and not the core reset, "
                     f"drives {GATE_NET}\n")
    with open(arguments.points, "w") as stream:
        stream.write("# written by scripts/eco_plan_reset.py: the points of the core reset ECO on E2\n")
        stream.write("lappend eco_points \\\n")
        stream.write(f"  {{{{complement of the core reset}} {{{inverter}/Y}}}} \\\n")
        stream.write(f"  {{{{running state and not the core reset, complement}} {{{gate}/Y}}}} \\\n")
        for cell, pin in moved:
            stream.write(f"  {{{{running state, first load}} {{{cell}/{pin}}}}} \\\n")
        stream.write(f"  {{{{probe count term}} {{{term}/{running_pins[0]}}}}}\n")
    print(f"eco plan: 2 spares used, {len(connections)} connections, 2 new nets; "
          f"{left} keeps its input and drives no load")


if __name__ == "__main__":
    main()
