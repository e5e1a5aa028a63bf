#!/usr/bin/env python3
"""Table of a layout's hold-repair cells by the class of hold paths that they serve.

Reads the TSV of flow/hold_classes.tcl (one line per hold-repair cell: its cell, area, class, and the
worst hold path through it at one corner) and, optionally, the power check's per-instance power
(power/instances.tsv of a sign-off run) with the run's total. Prints one row per class: cells, cell
area, power and share of the total, cells by kind, and the slack of the worst path through them.
Any line that cannot be read, a class that is not known, or a hold-repair cell missing from the power
table stops the script with an error.
"""

import argparse
import csv
import sys

CLASSES = ["core_input", "scan_input", "ring_input", "other_input", "output", "sram", "scan_shift",
           "register", "unconstrained"]
COLUMNS = ["instance", "cell", "area_um2", "class", "slack_ps", "startpoint", "endpoint"]


def read_classes(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            entry = dict(zip(COLUMNS, row))
            if entry["class"] not in CLASSES:
                sys.exit(f"{path}:{number}: unknown class {entry['class']}")
            try:
                entry["area_um2"] = float(entry["area_um2"])
                entry["slack_ps"] = float(entry["slack_ps"]) if entry["slack_ps"] else None
            except ValueError as error:
                sys.exit(f"{path}:{number}: {error}")
            rows.append(entry)
    if not rows:
        sys.exit(f"{path}: no hold-repair cells")
    return rows


def read_power(path, names):
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or header[0] != "instance" or header[-1] != "total_w":
            sys.exit(f"{path}: header {header} does not run from instance to total_w")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                sys.exit(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            if row[0] in names:
                try:
                    power[row[0]] = float(row[-1])
                except ValueError as error:
                    sys.exit(f"{path}:{number}: {error}")
    missing = names - power.keys()
    if missing:
        sys.exit(f"{path}: {len(missing)} hold-repair cells have no power, such as {sorted(missing)[0]}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("classes", help="TSV of flow/hold_classes.tcl")
    parser.add_argument("--power", help="power/instances.tsv of the sign-off run")
    parser.add_argument("--total-mw", type=float, help="the power check's total, in mW")
    parser.add_argument("--max-cells", type=int, help="fail when the layout holds more hold-repair cells than this")
    args = parser.parse_args()
    if (args.power is None) != (args.total_mw is None):
        sys.exit("--power and --total-mw go together")

    rows = read_classes(args.classes)
    power = read_power(args.power, {row["instance"] for row in rows}) if args.power else {}

    def line(name, members):
        cells = len(members)
        area = sum(row["area_um2"] for row in members)
        kinds = {}
        for row in members:
            kind = row["cell"].split("_ASAP7")[0]
            kinds[kind] = kinds.get(kind, 0) + 1
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        slacks = sorted(row["slack_ps"] for row in members if row["slack_ps"] is not None)
        slack = f"{slacks[0]:.1f} / {slacks[len(slacks) // 2]:.1f}" if slacks else "-"
        text = f"{name:14s} {cells:6d} {area:9.1f}"
        if power:
            watts = sum(power[row["instance"]] for row in members)
            text += f" {watts * 1e3:8.3f} {100 * watts * 1e3 / args.total_mw:6.2f}%"
        return text + f"  {slack:>14s}  {kinds}"

    header = f"{'class':14s} {'cells':>6s} {'area um2':>9s}"
    if power:
        header += f" {'mW':>8s} {'share':>7s}"
    print(header + f"  {'slack min/med':>14s}  cells by kind")
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if members:
            print(line(name, members))
    print(line("all", rows))
    if args.max_cells is not None:
        if len(rows) > args.max_cells:
            sys.exit(f"FAIL hold-repair cells: {len(rows)}, more than {args.max_cells}")
        print(f"PASS hold-repair cells: {len(rows)}, at most {args.max_cells}")


if __name__ == "__main__":
    main()
