#!/usr/bin/env python3
"""Instances and cell area by kind across the checkpoints of one build, from instance_kinds.tcl's reports."""
import argparse
import os
import sys


def read_report(path):
    kinds = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("checkpoint "):
        sys.exit(f"census_table: {path} is not an instance_kinds report")
    for line in lines[2:]:
        fields = line.split()
        if line.startswith("other:"):
            continue
        if len(fields) != 3:
            sys.exit(f"census_table: unreadable line in {path}: {line}")
        kinds[fields[0]] = (int(fields[1]), float(fields[2]))
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="instance_kinds reports, in stage order")
    arguments = parser.parse_args()
    columns = [(os.path.basename(path).rsplit(".", 1)[0], read_report(path)) for path in arguments.reports]
    order = []
    for _, kinds in columns:
        for kind in kinds:
            if kind not in order:
                order.append(kind)
    width = max(len(name) for name, _ in columns)
    for title, index, form in (("instances", 0, "{:d}"), ("cell area, um2", 1, "{:.1f}")):
        print(title)
        print(f"  {'kind':<24}" + "".join(f"{name:>{width + 2}}" for name, _ in columns))
        for kind in order:
            cells = [form.format(kinds[kind][index]) if kind in kinds else "-" for _, kinds in columns]
            print(f"  {kind:<24}" + "".join(f"{cell:>{width + 2}}" for cell in cells))


if __name__ == "__main__":
    main()
