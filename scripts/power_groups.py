#!/usr/bin/env python3
"""Standard-cell power of the routed netlist by clock branch and cell kind."""

import collections
import re
import sys

RUNS = ("workload", "half", "idle")
ROOT_GATES = ("lookup", "update", "queue", "prefetch", "mbist")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|macro_clock)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|clone|wire|max_|fanout|load_slew|place)")


def fail(message):
    print(f"POWER GROUPS FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    driven = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\?[^\s()]+)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        cells[name] = master
        for pin, net in connection.findall(body):
            net = plain(net)
            if pin in ("Y", "GCLK", "Q", "QN"):
                driven[name].append(net)
            else:
                loads[net].append((name, master))
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, driven, loads


def read_power(path):
    """Each instance's dynamic (internal and switching) and leakage power in W."""
    rows = {}
    number = re.compile(r"^-?[0-9.]+e[-+][0-9]+$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and all(number.match(field) for field in fields[:4]):
            internal, switching, leakage, total = (float(field) for field in fields[:4])
            rows[plain(fields[4])] = (internal + switching, leakage, total)
    if not rows:
        fail(f"no instance rows in {path}")
    return rows


def branch(cells, driven, loads, source):
    """Clock buffers below source up to the next gate, and the gates and sinks there."""
    buffers, gates, sinks = [], [], []
    pending = [source]
    seen = set()
    while pending:
        name = pending.pop()
        for net in driven.get(name, []):
            for load, master in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                if master.startswith(("BUF", "INV")) and CLOCK_BUFFER.match(load):
                    buffers.append(load)
                    pending.append(load)
                elif master.startswith("ICG"):
                    gates.append(load)
                else:
                    sinks.append(load)
    return buffers, gates, sinks


def read_budget(path):
    """Group budgets in mW at full and half load, from lines of GROUP | FULL | HALF, and the
    core clock period in ns at which they hold, from the line clock | PERIOD ns."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    budget = {}
    period = None
    row = re.compile(r"^([^|#]*[^|#\s])\s*\|\s*([0-9]+(?:\.[0-9]+)?)\s*\|\s*([0-9]+(?:\.[0-9]+)?)\s*$")
    clock = re.compile(r"^clock\s*\|\s*([0-9]+(?:\.[0-9]+)?)\s*ns$")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = clock.match(text)
        if match:
            if period is not None:
                fail(f"{path} gives the clock twice")
            period = float(match.group(1))
            if period <= 0.0:
                fail(f"{path} gives a clock period of {period} ns")
            continue
        match = row.match(text)
        if not match:
            fail(f"unparsed line {number} of {path}: {text}")
        group = match.group(1).strip()
        if group in budget:
            fail(f"group {group} appears twice in {path}")
        budget[group] = (float(match.group(2)), float(match.group(3)))
    if not budget:
        fail(f"no budget rows in {path}")
    if period is None:
        fail(f"{path} names no clock period (clock | PERIOD ns)")
    return budget, period


def at_clock(split, scale):
    """Full-load and half-load mW of each group with the dynamic power on the core clock
    scaled by scale."""
    return {label: tuple(row[run][0] * scale + row[run][1] + row[run][2] for run in ("workload", "half"))
            for label, row in split.items()}


def compare_budget(path, split, period_ns):
    budget, budget_period = read_budget(path)
    # Internal and switching power on the core clock follow that clock for the same activity
    # per cycle. The ring clock and leakage do not change, so only the former is taken to the
    # budget's clock before comparison.
    scale = period_ns / budget_period
    measured = at_clock(split, scale)
    measured["standard cells"] = tuple(sum(row[index] for row in measured.values()) for index in (0, 1))
    unbudgeted = [label for label in measured if label not in budget and label != "standard cells"]
    if unbudgeted:
        more = f" and {len(unbudgeted) - 1} more" if len(unbudgeted) > 1 else ""
        fail(f"{path} has no row for the group {unbudgeted[0]}{more}")
    unmeasured = [label for label in budget if label not in measured]
    if unmeasured:
        fail(f"the group {unmeasured[0]} of {path} is not in the netlist's groups")

    over = 0
    print(f"budget of standard-cell power from {path}, mW at {budget_period:g} ns")
    if abs(scale - 1.0) > 1e-9:
        print(f"measured at {period_ns:g} ns: internal and switching power on the core clock scaled by "
              f"{scale:.4f} to the budget's clock, the ring clock's tree and registers and leakage as measured")
    print(f"{'group':40} {'full':>8} {'budget':>8} {'margin':>8}   {'half':>8} {'budget':>8} {'margin':>8}")
    for label in sorted(budget, key=lambda name: (name == "standard cells", -budget[name][0])):
        full, half = measured[label]
        full_budget, half_budget = budget[label]
        marks = [value > limit + 5e-5 for value, limit in ((full, full_budget), (half, half_budget))]
        over += any(marks)
        note = "  over" if any(marks) else ""
        full_margin, half_margin = (round(limit - value, 4) + 0.0 for value, limit in
                                    ((full, full_budget), (half, half_budget)))
        print(f"{label:40} {full:8.4f} {full_budget:8.4f} {full_margin:8.4f}   "
              f"{half:8.4f} {half_budget:8.4f} {half_margin:8.4f}{note}")
    if over:
        print(f"POWER BUDGET FAIL {over} of {len(budget)} groups over budget")
        return 1
    print(f"POWER BUDGET PASS {len(budget)} groups within budget")
    return 0


def write_budget(path, split, period_ns):
    measured = at_clock(split, 1.0)
    lines = ["# measured full-load and half-load group figures, written by power_groups.py --write-budget",
             "#", "# group | full mW | half mW", f"clock | {period_ns:g} ns"]
    for label, row in sorted(measured.items(), key=lambda item: -item[1][0]):
        lines.append(f"{label} | {row[0]:.4f} | {row[1]:.4f}")
    sums = [sum(row[index] for row in measured.values()) for index in (0, 1)]
    lines.append(f"standard cells | {sums[0]:.4f} | {sums[1]:.4f}")
    try:
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def main():
    arguments = sys.argv[1:]
    budget = None
    measured_budget = None
    period_ns = None
    while arguments[:1] in (["--budget"], ["--write-budget"], ["--period-ns"]):
        if len(arguments) < 2:
            fail(f"{arguments[0]} names no value")
        if arguments[0] == "--budget":
            budget = arguments[1]
        elif arguments[0] == "--write-budget":
            measured_budget = arguments[1]
        else:
            try:
                period_ns = float(arguments[1])
            except ValueError:
                fail(f"--period-ns takes a period in ns, not {arguments[1]}")
            if period_ns <= 0.0:
                fail(f"--period-ns takes a period in ns, not {arguments[1]}")
        arguments = arguments[2:]
    if len(arguments) != 1 + len(RUNS):
        fail("usage: power_groups.py [--budget FILE] [--write-budget FILE] [--period-ns PERIOD] "
             "NETLIST WORKLOAD.txt HALF.txt IDLE.txt")
    if (budget or measured_budget) and period_ns is None:
        fail("a budget needs the core clock period of the activity (--period-ns)")
    cells, driven, loads = read_netlist(arguments[0])
    power = {run: read_power(path) for run, path in zip(RUNS, arguments[1:])}
    for run in RUNS:
        missing = [name for name in cells if name not in power[run]]
        if missing:
            fail(f"{len(missing)} cells of the netlist have no {run} power, {missing[0]} first")

    group = {}

    # port clock: free-running buffers, the root gates and the gates on the port
    port_net_drivers = [name for name, master in cells.items()
                        if any(net == "clk" for net in driven.get(name, []))]
    if port_net_drivers:
        fail("the net clk has a driver inside the block")
    driven["clk port"] = ["clk"]
    buffers, port_gates, _ = branch(cells, driven, loads, "clk port")
    for name in buffers:
        group[name] = "clock, free-running"
    roots = {}
    for gate in port_gates:
        unit = next((unit for unit in ROOT_GATES if gate.startswith(f"u_{unit}_gate.")), None)
        if unit:
            roots[unit] = gate
    if sorted(roots) != sorted(ROOT_GATES):
        fail(f"root gates on the clock port: found {sorted(roots)}")

    # instantiated gates below a root gate are the stage and bank gates, and those
    # in the SRAM wrappers the macro gates; synthesis names the gates it infers
    def gate_label(gate, unit):
        if "u_clock_gate" in gate:
            return "macro gates and their branches"
        if gate.endswith(".u_icg"):
            return f"clock, {unit} stage and bank gates"
        return "inferred gates, free-running clock" if unit == "free-running" else f"inferred gates, {unit} branch"

    def gate_with_branch(gate, unit):
        label = gate_label(gate, unit)
        group[gate] = label
        below, deeper, _ = branch(cells, driven, loads, gate)
        for name in below:
            group[name] = label
        for inner in deeper:
            gate_with_branch(inner, unit)

    for gate in port_gates:
        if gate not in roots.values():
            gate_with_branch(gate, "free-running")
    for unit, gate in roots.items():
        group[gate] = f"clock, {unit} root branch"
        buffers, gates, _ = branch(cells, driven, loads, gate)
        for name in buffers:
            group[name] = f"clock, {unit} root branch"
        for inner in gates:
            gate_with_branch(inner, unit)

    for name, master in cells.items():
        if name in group or ".u_macro" in name:
            continue
        if name.startswith("spare_"):
            group[name] = "spare cells"
        elif REGISTER.match(master):
            group[name] = "registers, " + (name.split(".")[0] if "." in name else "top")
        elif name.startswith("hold"):
            group[name] = "hold buffers"
        elif name.startswith(("input", "output")):
            group[name] = "port buffers"
        elif CLOCK_BUFFER.match(name):
            group[name] = "clock, ring_clk and other"
        elif REPAIR_BUFFER.match(name):
            group[name] = "repair buffers"
        else:
            group[name] = "logic"

    # The ring clock's tree and registers run at 100 MHz in every grade.
    driven["ring_clk port"] = ["ring_clk"]
    ring_buffers, ring_gates, ring_sinks = branch(cells, driven, loads, "ring_clk port")
    if not ring_sinks:
        fail("the ring clock reaches no register")
    ring = set(ring_buffers + ring_gates + ring_sinks)

    totals = collections.defaultdict(lambda: [0] + [0.0] * len(RUNS))
    split = collections.defaultdict(lambda: {run: [0.0, 0.0, 0.0] for run in RUNS})
    for name, label in group.items():
        totals[label][0] += 1
        for index, run in enumerate(RUNS):
            dynamic, leakage, total = power[run][name]
            totals[label][index + 1] += total * 1e3
            split[label][run][1 if name in ring else 0] += dynamic * 1e3
            split[label][run][2] += leakage * 1e3

    print(f"{'group':40} {'cells':>6} " + " ".join(f"{run:>9}" for run in RUNS) + "   half/full")
    for label, row in sorted(totals.items(), key=lambda item: -item[1][1]):
        ratio = f"{100 * row[2] / row[1]:9.0f}%" if row[1] > 0 else "        -"
        print(f"{label:40} {row[0]:6d} " + " ".join(f"{value:9.4f}" for value in row[1:]) + ratio)
    sums = [sum(row[index] for row in totals.values()) for index in range(1, len(RUNS) + 1)]
    print(f"{'standard cells':40} {len(group):6d} " + " ".join(f"{value:9.4f}" for value in sums))
    if measured_budget:
        write_budget(measured_budget, split, period_ns)
    if budget:
        return compare_budget(budget, split, period_ns)
    return 0


if __name__ == "__main__":
    sys.exit(main())
