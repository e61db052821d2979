#!/usr/bin/env python3
"""Cut the busiest stretch of clock cycles out of a run's activity file."""

import argparse
import os
import re
import sys

DUT_SCOPE = ("melanite_btb_power", "bench", "dut")
STEPS_PS = {"1ps": 1.0, "100fs": 0.1, "10fs": 0.01, "1fs": 0.001}


def fail(message):
    print(f"POWER WINDOW FAIL {message}")
    sys.exit(1)


def read_header(handle, path):
    header, clock, inside = [], None, set()
    scope = []
    step = None
    for line in handle:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            if words[1:2] == [] or words[1] not in STEPS_PS:
                fail(f"{path} has a time step of {' '.join(words[1:2]) or 'no value on its line'}, "
                     f"not one of {', '.join(STEPS_PS)}")
            step = STEPS_PS[words[1]]
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if tuple(scope[:len(DUT_SCOPE)]) == DUT_SCOPE and words[2] == "1":
                inside.add(words[3])
                if tuple(scope) == DUT_SCOPE and words[4] == "clk":
                    clock = words[3]
        elif words[0] == "$enddefinitions":
            break
    if clock is None:
        fail(f"{path} has no clock clk in the scope {'.'.join(DUT_SCOPE)}")
    if step is None:
        fail(f"{path} has no time step")
    return header, clock, inside, step


def count_changes(path):
    """Times of the rising clock edges and the net changes in each cycle after them."""
    with open(path) as handle:
        header, clock, inside, step = read_header(handle, path)
        edges, changes = [], []
        clock_value = None
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
            elif head in "01xz":
                code = line[1:].rstrip("\n")
                if code == clock:
                    if head == "1" and clock_value == "0":
                        edges.append(time)
                        changes.append(0)
                    clock_value = head
                elif edges and code in inside:
                    changes[-1] += 1
    return edges, changes, step


def busiest(edges, changes, cycles):
    if len(edges) <= cycles:
        fail(f"the run has {len(edges)} clock edges, not more than {cycles}")
    # cycle k runs from edge k to edge k+1, so the last edge opens no full cycle
    total = sum(changes[:cycles])
    best, first = total, 0
    for start in range(1, len(edges) - cycles):
        total += changes[start + cycles - 1] - changes[start - 1]
        if total > best:
            best, first = total, start
    return first, best


def cut(path, out, start_time, end_time):
    """The activity from start_time to end_time, opening with every value held then."""
    values = {}
    with open(path) as handle, open(out, "w") as target:
        header, _, _, _ = read_header(handle, path)
        target.writelines(header)
        time = None
        stream = iter(handle)
        for line in stream:
            if line[0] == "#":
                time = int(line[1:])
                if time > start_time:
                    break
            elif line[0] in "br":
                value, _, code = line.rstrip("\n").partition(" ")
                values[code] = value
            elif line[0] in "01xz":
                values[line[1:].rstrip("\n")] = line[0]
        else:
            fail(f"{path} ends before {start_time}")
        target.write(f"#{start_time}\n")
        for code, value in values.items():
            target.write(f"{value} {code}\n" if value[0] in "br" else f"{value}{code}\n")
        target.write(f"#{time}\n")
        for line in stream:
            if line[0] == "#" and int(line[1:]) > end_time:
                break
            target.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("vcd")
    parser.add_argument("out")
    args = parser.parse_args()

    log = os.path.splitext(args.vcd)[0] + ".log"
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    window = re.search(r"^POWER WINDOW (\S+) [0-9.]+ [0-9.]+ ns cycles (\d+) to (\d+)$", text, re.M)
    if not window or not re.search(r"^POWER RUN DONE$", text, re.M):
        fail(f"{log} has no complete power window")

    edges, changes, step = count_changes(args.vcd)
    first, count = busiest(edges, changes, args.cycles)
    start_time, end_time = edges[first], edges[first + args.cycles]
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    cut(args.vcd, args.out, start_time, end_time)

    # bench cycles counted from the first edge of the whole window
    start_cycle = int(window.group(2)) + first + 1
    with open(os.path.splitext(args.out)[0] + ".log", "w") as handle:
        handle.write(f"POWER WINDOW {window.group(1)} {start_time * step / 1000:.3f} {end_time * step / 1000:.3f} ns "
                     f"cycles {start_cycle} to {start_cycle + args.cycles}\n")
        handle.write(f"busiest {args.cycles} cycles of {len(edges) - 1}, {count} net changes "
                     f"against {sum(changes[:-1]) * args.cycles // (len(edges) - 1)} on average\n")
        handle.write("POWER RUN DONE\n")
    print(f"{window.group(1)}: busiest {args.cycles} cycles from cycle {start_cycle}, "
          f"{count} net changes, written to {args.out}")


if __name__ == "__main__":
    main()
