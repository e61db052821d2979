#!/usr/bin/env python3
"""Power of bench runs: standard cells from the power report, macros from their enable rates."""

import argparse
import os
import re
import sys
import tomllib

# Macro power enabled in every cycle comes from the grade's limits, since it scales with
# the clock; disabled, a macro draws the specification's figure at either clock.
MACRO_FULL_MW = {}
MACRO_DISABLED_MW = 0.3
ENABLE_PINS = {"fakeram7_256x32": ("ce_in",), "fakeram_256x64": ("ce_in",),
               "fakeregfile_64x64": ("ren_in", "wen_in")}

WORKLOADS = {"workload": "Full load", "half": "Half load", "idle": "Idle"}
FIGURE_NAMES = {"workload": "full", "half": "half", "idle": "idle"}
INPUT_NOTES = {"quiet": "held", "random": "random"}
DUT_SCOPE = ("melanite_btb_power", "bench", "dut")


def fail(message):
    print(f"POWER FIGURES FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_macro_power(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    figures = limits.get("power", {}).get("macro_mw", {})
    wanted = ("fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64")
    missing = [master for master in wanted if not isinstance(figures.get(master), (int, float))]
    if missing:
        fail(f"{path} gives no power for the macro {missing[0]}")
    return {master: float(figures[master]) for master in wanted}


def read_macros(netlist):
    text = read_text(netlist)
    pattern = re.compile(r"^\s*(" + "|".join(MACRO_FULL_MW) + r")\s+\\?(\S+)\s*\(", re.M)
    macros = [(name, master) for master, name in pattern.findall(text)]
    if not macros:
        fail(f"no SRAM macros in {netlist}")
    return macros


def read_power_log(path):
    """Runs of one power report, each with its activity file and figures in mW."""
    text = read_text(path)
    measured = re.search(r"^POWER MEASURED (.+)$", text, re.M)
    if not measured:
        fail(f"{path} does not end with POWER MEASURED")
    header = {}
    for key, pattern in (("corner", r"^corner (.+)$"), ("netlist", r"^netlist (\S+)$"),
                         ("parasitics", r"^parasitics (\S+)$")):
        found = re.search(pattern, text, re.M)
        if not found:
            fail(f"{path} has no line for the {key}")
        header[key] = found.group(1)
    runs = {}
    for run in measured.group(1).split():
        activity = re.search(rf"^activity {run}: (\S+), (\d+) of (\d+) pins annotated$", text, re.M)
        total = re.search(rf"^power {run}: standard cells ([0-9.]+) mW, macro internal ([0-9.]+) mW$", text, re.M)
        split = re.search(rf"^power split {run}: internal (-?[0-9.]+) mW, switching (-?[0-9.]+) mW, "
                          rf"leakage (-?[0-9.]+) mW$", text, re.M)
        if not (activity and total and split):
            fail(f"{path} lacks the activity, power or split line of run {run}")
        cells = float(total.group(1))
        internal, switching, leakage = (float(value) for value in split.groups())
        if cells <= 0.0:
            fail(f"{path}: run {run} has {cells} mW of standard-cell power")
        if abs(internal + switching + leakage - cells) > 0.0005:
            fail(f"{path}: the split of run {run} does not add up to {cells} mW")
        runs[run] = {"vcd": activity.group(1), "cells": cells, "internal": internal,
                     "switching": switching, "leakage": leakage}
    return header, runs


def read_window(vcd, run):
    log = os.path.splitext(vcd)[0] + ".log"
    text = read_text(log)
    window = re.search(r"^POWER WINDOW (\S+) ([0-9.]+) ([0-9.]+) ns cycles (\d+) to (\d+)$", text, re.M)
    if not window or not re.search(r"^POWER RUN DONE$", text, re.M):
        fail(f"{log} has no complete power window")
    if window.group(1) != run:
        fail(f"{log} holds the window of run {window.group(1)}, not {run}")
    busiest = re.search(r"^busiest (\d+) cycles of (\d+),", text, re.M)
    kind = f"busiest {busiest.group(1)} cycles" if busiest else "bench window"
    start, end = int(window.group(4)), int(window.group(5))
    if end <= start:
        fail(f"{log} has an empty power window")
    return start, end, kind, (float(window.group(3)) - float(window.group(2))) / (end - start)


def enable_rates(vcd, macros):
    """Share of the window's clock cycles in which each macro is enabled."""
    wanted = {}
    clock = None
    scope = []
    pins = {name: set(ENABLE_PINS[master]) for name, master in macros}
    found = {name: set() for name, _ in macros}
    try:
        handle = open(vcd)
    except OSError as error:
        fail(f"cannot read {vcd}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[2] == "1":
                code, name = words[3], words[4]
                if tuple(scope) == DUT_SCOPE and name == "clk":
                    clock = code
                elif len(scope) == len(DUT_SCOPE) + 1 and tuple(scope[:-1]) == DUT_SCOPE \
                        and name in pins.get(scope[-1], ()):
                    wanted.setdefault(code, []).append(scope[-1])
                    found[scope[-1]].add(name)
            elif words[0] == "$enddefinitions":
                break
        if clock is None:
            fail(f"{vcd} has no clock clk in the scope {'.'.join(DUT_SCOPE)}")
        missing = [name for name, _ in macros if found[name] != pins[name]]
        if missing:
            fail(f"{vcd} lacks the enable pins of {len(missing)} macros, {missing[0]} first")

        # An enable counts at a rising clock edge with the value it had before
        # that time step, which is what the macro samples.
        value = {code: "0" for code in wanted}
        clock_value = None
        before = dict(value)
        edges = 0
        enabled = {name: 0 for name, _ in macros}
        for line in handle:
            head = line[0]
            if head == "#":
                before = dict(value)
            elif head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code == clock:
                    if head == "1" and clock_value == "0":
                        edges += 1
                        active = set()
                        for pin_code, names in wanted.items():
                            if before[pin_code] not in "01":
                                fail(f"{vcd}: an enable of {names[0]} is unknown at a clock edge")
                            if before[pin_code] == "1":
                                active.update(names)
                        for name in active:
                            enabled[name] += 1
                    clock_value = head
                elif code in value:
                    value[code] = head
    if edges == 0:
        fail(f"{vcd} has no rising clock edge")
    return edges, {name: enabled[name] / edges for name in enabled}


def macro_mw(master, rate):
    return MACRO_DISABLED_MW + (MACRO_FULL_MW[master] - MACRO_DISABLED_MW) * rate


def measure(logs, macros, period_ns):
    header, rows = None, []
    for label, path in logs:
        this_header, runs = read_power_log(path)
        if header is not None and this_header != header:
            fail(f"{path} read another netlist, parasitics or corner than the first report")
        header = this_header
        for run, figures in runs.items():
            start, end, kind, bench_ns = read_window(figures["vcd"], run)
            cycles = end - start
            # a run measured whole may start and end between clock edges
            if abs(bench_ns - period_ns) > 0.0005 + 2.0 * period_ns / cycles:
                fail(f"{figures['vcd']} is clocked at {bench_ns:.4f} ns, not {period_ns:g} ns")
            edges, rates = enable_rates(figures["vcd"], macros)
            if abs(edges - cycles) > 1:
                fail(f"{figures['vcd']}: {edges} clock edges in a window of {cycles} cycles")
            figures.update(label=label, run=run, cycles=cycles, window=f"{start} to {end}", rates=rates,
                           log=path, kind=kind)
            figures["macros"] = sum(macro_mw(master, rates[name]) for name, master in macros)
            figures["total"] = figures["cells"] + figures["macros"]
            rows.append(figures)
    return header, rows


def table(columns, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def source_lines(header, period_ns):
    return [f"Netlist ``{header['netlist']}``, parasitics ``{header['parasitics']}``, "
            f"corner {header['corner']}, core clock {period_ns:g} ns ({megahertz(period_ns)} MHz). Standard-cell "
            f"power is that of the power report over each run's window of gate-level activity at that clock.", ""]


def megahertz(period_ns):
    return round(1000.0 / period_ns)


def macro_note(macros):
    counts = {}
    for _, master in macros:
        counts[master] = counts.get(master, 0) + 1
    kinds = ", ".join(f"{count} ``{master}`` ({MACRO_FULL_MW[master]:g} mW)" for master, count in counts.items())
    return [f"Macro figures are estimates. Each of the {len(macros)} macros ({kinds}) draws "
            f"{MACRO_DISABLED_MW:g} mW + (P - {MACRO_DISABLED_MW:g} mW) x r, a straight line between its "
            f"disabled figure and its figure P when enabled in every cycle at this clock, from the grade's "
            f"limits. The rate r is the share of "
            f"the window's rising edges of ``clk`` at which the macro's enable was high (``ce_in``, or "
            f"either of ``ren_in`` and ``wen_in`` of a register file), counted in the same gate-level "
            f"activity file.", ""]


def write_figures(path, header, rows, macros, period_ns):
    for label in sorted({row["label"] for row in rows}):
        runs = sorted(row["run"] for row in rows if row["label"] == label)
        if runs != sorted(WORKLOADS):
            fail(f"the {label} report holds the runs {' '.join(runs)}, not {' '.join(sorted(WORKLOADS))}")
    title = f"Power figures at {megahertz(period_ns)} MHz"
    lines = [title, "=" * len(title), ""] + source_lines(header, period_ns) + macro_note(macros)
    body = []
    for row in rows:
        body.append([WORKLOADS.get(row["run"], row["run"]), f"``{row['run']}``", INPUT_NOTES[row["label"]],
                     row["window"], f"{row['internal']:.3f}", f"{row['switching']:.3f}",
                     f"{row['leakage']:.3f}", f"{row['cells']:.3f}", f"{row['macros']:.2f} (estimate)",
                     f"{row['total']:.2f} (estimate)"])
    lines += table(["Workload", "Run", "Idle data inputs", "Window (bench cycles)", "Internal (mW)", "Switching (mW)",
                    "Leakage (mW)", "Standard cells (mW)", "Macros (mW)", "Total (mW)"],
                   body, [10, 10, 10, 9, 9, 9, 9, 9, 12, 12])
    lines += rate_table(rows, macros)
    write(path, lines)
    for row in rows:
        name = f"power_{megahertz(period_ns)}_{FIGURE_NAMES.get(row['run'], row['run'])}_{row['label']}"
        for key in ("internal", "switching", "leakage", "cells"):
            print(f"FIGURE {name}_{key}_mw {row[key]:.4f}")
        print(f"FIGURE {name}_macros_estimate_mw {row['macros']:.3f}")
        print(f"FIGURE {name}_total_estimate_mw {row['total']:.3f}")


def rate_table(rows, macros):
    body = [[f"``{name}``", f"``{master}``"] + [f"{100 * row['rates'][name]:.1f}" for row in rows]
            for name, master in macros]
    columns = ["Macro", "Cell"] + [f"``{row['run']}``, {INPUT_NOTES[row['label']]}" for row in rows]
    return ["Enable rates (% of cycles) behind the macro figures:", ""] + \
        table(columns, body, [22, 14] + [8] * len(rows))


def write_runs(path, header, rows, macros, reference, period_ns):
    title = f"Power of every bench run at {megahertz(period_ns)} MHz"
    lines = [title, "=" * len(title), ""] + source_lines(header, period_ns) + macro_note(macros)
    lines += ["The ``workload``, ``half`` and ``idle`` runs are measured over their steady windows and every "
              "other run whole, from the release of the first core reset to the bench's end. The busiest "
              "cycles of a run are those with the most net changes in the same activity file, cut out of it.", ""]
    above = []
    logs = []
    for row in rows:
        if row["log"] not in logs:
            logs.append(row["log"])
    for log in logs:
        group = [row for row in rows if row["log"] == log]
        base = next((row for row in group if row["run"] == reference), None)
        if base is None:
            fail(f"{log} has no run {reference} to compare with")
        kinds = sorted({row["kind"] for row in group})
        if len(kinds) != 1:
            fail(f"{log} mixes windows of the kinds {', '.join(kinds)}")
        title = "Windows of the bench" if kinds[0] == "bench window" else f"{kinds[0].capitalize()} of each run"
        body = []
        for row in sorted(group, key=lambda item: -item["cells"]):
            for key, name in (("cells", "standard-cell power"), ("macros", "macro estimate"),
                              ("total", "total estimate")):
                if row is not base and row[key] > base[key]:
                    above.append(f"run {row['run']} draws more {name} than {reference} ({kinds[0]}): "
                                 f"{row[key]:.4f} against {base[key]:.4f} mW")
            body.append([f"``{row['run']}``", row["window"], f"{row['cycles']}", f"{row['internal']:.3f}",
                         f"{row['switching']:.3f}", f"{row['leakage']:.3f}", f"{row['cells']:.3f}",
                         f"{100 * row['cells'] / base['cells']:.1f}%", f"{row['macros']:.2f} (estimate)",
                         f"{row['total']:.2f} (estimate)"])
        lines += [title, "-" * len(title), ""]
        lines += table(["Run", "Window (bench cycles)", "Cycles", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                        "Standard cells (mW)", f"Of ``{reference}``", "Macros (mW)", "Total (mW)"],
                       body, [10, 12, 7, 8, 8, 8, 8, 8, 11, 11])
        lines += rate_table(group, macros)
        suffix = "" if kinds[0] == "bench window" else "_busiest"
        for row in group:
            print(f"FIGURE power_{megahertz(period_ns)}_run_{row['run']}{suffix}_cells_mw {row['cells']:.4f}")
            print(f"FIGURE power_{megahertz(period_ns)}_run_{row['run']}{suffix}_macros_estimate_mw {row['macros']:.3f}")
    write(path, lines)
    for line in above:
        print(f"FAIL {line}")
    if above:
        return 1
    print(f"PASS no run draws more standard-cell power, macro or total estimate than {reference}")
    return 0


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"table written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True, help="the grade's limits, for the macros' power")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare-with", help="check that no run draws more than this one")
    parser.add_argument("logs", nargs="+", help="LABEL=POWER_LOG, the label naming the input stimulus")
    args = parser.parse_args()

    logs = []
    for item in args.logs:
        label, _, path = item.partition("=")
        if label not in INPUT_NOTES or not path:
            fail(f"expected quiet=LOG or random=LOG, not {item}")
        logs.append((label, path))
    MACRO_FULL_MW.update(read_macro_power(args.limits))
    macros = read_macros(args.netlist)
    header, rows = measure(logs, macros, args.period_ns)
    if os.path.abspath(header["netlist"]) != os.path.abspath(args.netlist):
        fail(f"the power report read {header['netlist']}, not {args.netlist}")
    if args.compare_with:
        return write_runs(args.out, header, rows, macros, args.compare_with, args.period_ns)
    write_figures(args.out, header, rows, macros, args.period_ns)
    return 0


if __name__ == "__main__":
    sys.exit(main())
