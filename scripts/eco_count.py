#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# Budget of the revision: new gates, repair buffers included, stay under GATE_LIMIT
GATE_LIMIT = 100
FLOPS_PER_BANK = 1

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
BUFFERS = ("BUF", "HB")
BANK = re.compile(r"^(g_bank\[\d+\])\.")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def fail(message):
    print(f"eco_count: FAIL, {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(body) if net}
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells


def kind(cell):
    """Function of a kit cell without drive and flavour: NOR2x1_ASAP7_75t_L -> NOR2."""
    match = re.match(r"^(.+?)(x\d+p?\d*f?|xp\d+)?_ASAP7_75t_\w+$", cell)
    return match.group(1) if match else cell


def role(cell):
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith(SEQUENTIAL):
        return "flop"
    if cell.startswith(BUFFERS):
        return "buffer"
    return "gate"


def assign_banks(added, cells):
    """Bank of each added cell: from its name, else from the cells that share its nets."""
    bank_of = {}
    for name in added:
        match = BANK.match(name)
        if match:
            bank_of[name] = match.group(1)
    users = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for net in set(pins.values()):
            users[net].append(name)

    # Repair buffers carry no bank in their name. Each takes the bank most of its neighbours name.
    changed = True
    while changed:
        changed = False
        for name in added:
            if name in bank_of:
                continue
            votes = collections.Counter()
            for net in set(cells[name][1].values()):
                for other in users[net]:
                    match = BANK.match(other)
                    bank = bank_of.get(other) or (match.group(1) if match else None)
                    if other != name and bank:
                        votes[bank] += 1
            if votes:
                bank_of[name] = votes.most_common(1)[0][0]
                changed = True
    return bank_of


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO adds to a netlist, and hold them to the budget.")
    parser.add_argument("base", help="final netlist of the frozen database")
    parser.add_argument("revision", help="final netlist of the ECO")
    parser.add_argument("--gate-limit", type=int, default=GATE_LIMIT, help="new gates and buffers must stay under this")
    parser.add_argument("--flops-per-bank", type=int, default=FLOPS_PER_BANK)
    arguments = parser.parse_args()

    base = read_netlist(arguments.base)
    revision = read_netlist(arguments.revision)

    # CHANGES
    added = sorted(name for name in revision if name not in base and role(revision[name][0]) != "physical")
    removed = sorted(name for name in base if name not in revision and role(base[name][0]) != "physical")
    resized = sorted(name for name in revision if name in base and revision[name][0] != base[name][0]
                     and role(revision[name][0]) != "physical")
    bank_of = assign_banks(added, revision)

    # TABLE
    rows = collections.defaultdict(lambda: {"flop": collections.Counter(), "gate": collections.Counter(),
                                            "buffer": collections.Counter()})
    for name in added:
        cell = revision[name][0]
        rows[bank_of.get(name, "none")][role(cell)][kind(cell)] += 1
    print(f"eco_count: {arguments.revision} against {arguments.base}")
    print(f"{'bank':<10} {'flops':>5} {'gates':>5} {'buffers':>7}  cells")
    totals = collections.Counter()
    for bank in sorted(rows, key=lambda bank: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", bank)]):
        row = rows[bank]
        counts = {key: sum(row[key].values()) for key in row}
        totals.update(counts)
        kinds = ", ".join(f"{name} {count}" for key in ("flop", "gate", "buffer") for name, count in sorted(row[key].items()))
        print(f"{bank:<10} {counts['flop']:>5} {counts['gate']:>5} {counts['buffer']:>7}  {kinds}")
    print(f"{'total':<10} {totals['flop']:>5} {totals['gate']:>5} {totals['buffer']:>7}")
    print(f"resized {len(resized)}, removed {len(removed)}")
    for name in resized:
        print(f"  resized {name}: {base[name][0]} to {revision[name][0]}")
    for name in removed:
        print(f"  removed {name} ({base[name][0]})")

    # BUDGET
    problems = []
    gates = totals["gate"] + totals["buffer"]
    if gates >= arguments.gate_limit:
        problems.append(f"{gates} new gates and buffers, the budget is under {arguments.gate_limit}")
    for bank, row in rows.items():
        flops = sum(row["flop"].values())
        if bank == "none" and flops:
            problems.append(f"{flops} new flops belong to no bank")
        elif flops > arguments.flops_per_bank:
            problems.append(f"{bank} gains {flops} flops, at most {arguments.flops_per_bank} allowed")
    if problems:
        fail("; ".join(problems))
    print(f"eco_count: PASS, {totals['gate']} gates, {totals['buffer']} buffers and {totals['flop']} flops added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
