#!/usr/bin/env python3

import argparse
import re
import sys

RUNS = ("idle", "half", "workload")
WORK = ("lookup", "write", "probe", "credit", "entry")


def fail(message):
    print(f"GATING TABLE FAIL {message}")
    sys.exit(1)


def read_log(path, run):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    window = None
    work = {}
    macros = {}
    gates = {}
    absent = []
    since = {}
    for line in lines:
        if not line.startswith("GATING "):
            continue
        fields = line.split()
        if fields[2] != run:
            fail(f"{path}: line of another run: {line}")
        if fields[1] == "WINDOW":
            match = re.fullmatch(r"GATING WINDOW \S+ cycles (\d+) to (\d+), (\d+) cycles", line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            window = tuple(int(value) for value in match.groups())
        elif fields[1] == "WORK":
            pairs = fields[3:]
            if len(pairs) != 2 * len(WORK) or tuple(pairs[0::2]) != WORK:
                fail(f"{path}: unparsed line: {line}")
            work = {name: float(value) for name, value in zip(pairs[0::2], pairs[1::2])}
        elif fields[1] == "MACRO" and len(fields) == 10 and fields[4:10:2] == ["enable", "read", "write"]:
            macros[fields[3]] = (float(fields[5]), float(fields[7]), float(fields[9]))
        elif fields[1] == "GATE" and len(fields) >= 6 and fields[4] == "open":
            gates[fields[3]] = (float(fields[5]), " ".join(fields[6:]))
        elif fields[1] == "SINCE" and len(fields) == 8 and fields[4] == "open" and fields[6] == "work":
            since[fields[3]] = (int(fields[5]), int(fields[7]))
        elif fields[1] == "ABSENT" and len(fields) == 4:
            absent.append(fields[3])
        else:
            fail(f"{path}: unparsed line: {line}")
    if window is None or not work or not macros or not gates:
        fail(f"{path}: no complete window report for the {run} run")
    return window, work, macros, gates, absent, since


def main():
    parser = argparse.ArgumentParser()
    for run in RUNS:
        parser.add_argument(f"--{run}", required=True, help=f"log of the {run} run")
    arguments = parser.parse_args()

    logs = {run: read_log(getattr(arguments, run), run) for run in RUNS}

    print("window     first   last  cycles")
    for run in RUNS:
        first, last, cycles = logs[run][0]
        print(f"{run:9} {first:6} {last:6} {cycles:7}")

    print()
    print("work per cycle  " + "".join(f"{run:>10}" for run in RUNS))
    for name in WORK:
        print(f"{name:15} " + "".join(f"{logs[run][1][name]:10.4f}" for run in RUNS))

    print()
    print("macro enable (read, write) per cycle " + "".join(f"{run:>26}" for run in RUNS))
    names = sorted(set().union(*(logs[run][2] for run in RUNS)))
    for name in names:
        cells = []
        for run in RUNS:
            if name not in logs[run][2]:
                fail(f"macro {name} missing from the {run} run")
            enable, read, write = logs[run][2][name]
            cells.append(f"{enable:.4f} ({read:.4f}, {write:.4f})")
        print(f"{name:36} " + "".join(f"{cell:>26}" for cell in cells))

    print()
    print("gate open fraction                   " + "".join(f"{run:>10}" for run in RUNS) + "  rule in the loaded windows")
    names = sorted(set().union(*(logs[run][3] for run in RUNS)))
    for name in names:
        cells = []
        for run in RUNS:
            if name not in logs[run][3]:
                fail(f"gate {name} missing from the {run} run")
            cells.append(f"{logs[run][3][name][0]:10.4f}")
        print(f"{name:36} " + "".join(cells) + "  " + logs["half"][3][name][1])

    print()
    print("stage gates from the first sweep to the window's end, open cycles / work cycles")
    names = sorted(set().union(*(logs[run][5] for run in RUNS)))
    for name in names:
        cells = []
        for run in RUNS:
            open_cycles, work_cycles = logs[run][5].get(name, (0, 0))
            cells.append(f"{open_cycles:>6} /{work_cycles:>6}")
        print(f"{name:36} " + "".join(f"{cell:>16}" for cell in cells))

    if logs["half"][4]:
        print()
        print("stage and bank gates with a rule that are not in this design: " + ", ".join(logs["half"][4]))


if __name__ == "__main__":
    main()
