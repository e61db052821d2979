#!/usr/bin/env python3
"""Setup slack of the sign-off command's timing table (sta.tsv), one line per path group."""

import argparse
import sys

GROUPS = [
    "loop, macro to macro",
    "macro to register",
    "register to macro",
    "register to register",
    "lookup PC increment",
    "input ports",
    "output ports",
    "clock gate enables",
]


def is_port(pin):
    return "/" not in pin


def group_of(endpoint, startpoint):
    from_macro = "u_macro/" in startpoint
    to_macro = "u_macro/" in endpoint
    if from_macro and to_macro:
        return "loop, macro to macro"
    if is_port(startpoint):
        return "input ports"
    if is_port(endpoint):
        return "output ports"
    if endpoint.endswith("/ENA"):
        return "clock gate enables"
    if "u_lookup.lookup_pc[" in startpoint and "u_lookup.lookup_pc[" in endpoint:
        return "lookup PC increment"
    if from_macro:
        return "macro to register"
    if to_macro:
        return "register to macro"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--margin", type=float, default=20.0, help="ps")
    args = parser.parse_args()

    slacks = {name: [] for name in GROUPS}
    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        print(f"slack_groups: {error}")
        return 2
    for line in lines:
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) < 7:
            print(f"slack_groups: unreadable line: {line}")
            return 2
        slacks[group_of(fields[5], fields[6])].append(float(fields[4]) * 1000.0)
    if not any(slacks.values()):
        print(f"slack_groups: no setup slack in {args.table}")
        return 2

    print(f"{'group':24s} {'worst ps':>9s} {'failing':>8s} {'under +' + format(args.margin, 'g'):>9s} {'endpoints':>10s}")
    for name in GROUPS:
        values = slacks[name]
        worst = f"{min(values):9.1f}" if values else f"{'-':>9s}"
        print(f"{name:24s} {worst} {sum(value < 0 for value in values):8d} "
              f"{sum(value < args.margin for value in values):9d} {len(values):10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
