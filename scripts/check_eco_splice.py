#!/usr/bin/env python3
# ECO SCAN SPLICE
# Reads one flat netlist as write_verilog gives it and finds the new flops of the ECO revision, the
# no_issue_next register of each bank. For each it follows the two scan hops through buffers only: back
# from its SI pin to the flop whose QN feeds it, and on from its QN to the one SI pin or scan output
# that it feeds. Each of the three flops gets its clock-gate leaf, the first clock gate met on the way
# from its CLK pin back to a clock port through buffers and inverters, or the ungated tree of that
# port when there is none. The check passes when both neighbours of every new flop sit on the new
# flop's own leaf, so that no scan hop crosses between the ungated tree and a gated branch or between
# two gated branches. A hop from or to a scan port, no new flop, or a statement that it cannot parse
# fail it.
# Not checked: timing or wire length of the hops, the rest of the chains, that every chain still runs
# from its scan input to its scan output (scan_shift.py simulates that), the number of new flops per
# bank (eco_count.py), nor that the clock gate is the right one for the register's function.

import argparse
import os
import re
import sys

from check_floorplan import read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NEW_FLOP = re.compile(r"^g_bank\[\d+\]\.u_bank\.no_issue_next")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATE = "ICG"
OUTPUTS = ("Y", "GCLK", "QN")
MAX_DEPTH = 64
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^,\s{}]+")


def fail(message):
    print(f"eco-splice: FAIL, {message}")
    sys.exit(1)


def read_netlist(path):
    """Ports {name: direction}, instances {name: (cell, {pin: net})} and pins on each net."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if re.search(r"\\\S*;", text):
        fail(f"{path} has an escaped name with a semicolon, its statements cannot be split")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1 or not re.search(r"^\s*endmodule\b", text, re.M):
        fail(f"{path} is not one flat module")
    body = re.split(r"^\s*endmodule\b", text, flags=re.M)[0]
    statements = body.split(";")
    if not re.match(r"^\s*module\s+\w+\s*\([^()]*\)\s*$", statements[0]):
        fail(f"{path} does not start with a module header")
    ports, cells = {}, {}
    for number, statement in enumerate(statements[1:], 1):
        statement = statement.strip()
        if not statement or statement.startswith("wire "):
            continue
        port, instance = PORT.match(statement), INSTANCE.match(statement)
        if port:
            bits = sorted({int(port.group(2)), int(port.group(3))}) if port.group(2) else None
            for name in port.group(4).split(","):
                name = name.strip().lstrip("\\")
                for bit in (range(bits[0], bits[-1] + 1) if bits else [None]):
                    ports[name if bit is None else f"{name}[{bit}]"] = port.group(1)
        elif instance:
            cell, name, connections = instance.groups()
            if PIN.sub("", connections).replace(",", "").strip():
                fail(f"cannot read the pins of {name} in {path}")
            pins = {}
            for pin, net in PIN.findall(connections):
                # A concatenation is one net a bit, the first one the highest bit
                nets = NET.findall(net) if net.startswith("{") else [net] if net else []
                for bit, member in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - bit}]" if net.startswith("{") else pin] = member.lstrip("\\")
            cells[name.lstrip("\\")] = (cell, pins)
        else:
            fail(f"cannot parse statement {number} of {path}: {statement[:80]}")
    if not cells:
        fail(f"no cell instances in {path}")
    on_net = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            on_net.setdefault(net, []).append((name, pin))
    return ports, cells, on_net


class Netlist:
    def __init__(self, path, scan_out):
        self.ports, self.cells, self.on_net = read_netlist(path)
        self.scan_out = scan_out
        self.leaves = {}

    def is_flop(self, name):
        cell, pins = self.cells[name]
        return "CLK" in pins and not cell.startswith(CLOCK_GATE)

    def driver(self, net):
        """The one driver of a net: ("port", name) or (instance, pin); None when there is not exactly one."""
        found = [(name, pin) for name, pin in self.on_net.get(net, []) if pin in OUTPUTS]
        if self.ports.get(net) == "input":
            found.append(("port", net))
        return found[0] if len(found) == 1 else None

    def leaf(self, net):
        """First clock gate on the way back from a clock net to its port, or "ungated <port>"."""
        start, gate = net, None
        if start not in self.leaves:
            for _ in range(MAX_DEPTH):
                found = self.driver(net)
                if found is None:
                    fail(f"clock net {net} has no single driver")
                name, pin = found
                if name == "port":
                    self.leaves[start] = gate or f"ungated {pin}"
                    break
                # The walk goes on past the first gate, so that a broken tree above it fails too
                cell, pins = self.cells[name]
                if cell.startswith(CLOCK_GATE) and pin == "GCLK" and "CLK" in pins:
                    gate, net = gate or name, pins["CLK"]
                elif cell.startswith(BUFFERS + INVERTERS) and pin == "Y" and "A" in pins:
                    net = pins["A"]
                else:
                    fail(f"clock net {net} is driven by {name} ({cell}), neither a buffer, an inverter nor a clock gate")
            else:
                fail(f"clock net {start} reaches no port within {MAX_DEPTH} cells")
        return self.leaves[start]

    def predecessor(self, flop):
        """What feeds the SI pin through buffers: a flop's name, "port ..." or a note on what else."""
        net = self.cells[flop][1].get("SI")
        for _ in range(MAX_DEPTH):
            found = self.driver(net) if net else None
            if found is None:
                return None, "no single SI driver"
            name, pin = found
            if name == "port":
                return None, f"port {pin}"
            cell, pins = self.cells[name]
            if pin == "QN" and self.is_flop(name):
                return name, None
            if not (cell.startswith(BUFFERS) and pin == "Y" and "A" in pins):
                return None, f"{cell} {name}"
            net = pins["A"]
        return None, "buffer loop"

    def successor(self, flop):
        """The one SI pin or scan output that QN reaches through buffers."""
        sinks, pending, seen = [], [self.cells[flop][1].get("QN")], set()
        while pending:
            net = pending.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.split("[")[0] == self.scan_out:
                sinks.append((None, f"port {net}"))
            for name, pin in self.on_net.get(net, []):
                cell, pins = self.cells[name]
                if pin == "SI" and self.is_flop(name):
                    sinks.append((name, None))
                elif pin == "A" and cell.startswith(BUFFERS) and "Y" in pins:
                    pending.append(pins["Y"])
        if len(sinks) != 1:
            return None, f"{len(sinks)} scan sinks"
        return sinks[0]


def main():
    parser = argparse.ArgumentParser(description="Check that each new flop of the ECO revision is spliced into its scan chain within its clock-gate leaf.")
    parser.add_argument("netlist", help="final netlist of the ECO revision")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.tcl"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.config):
        fail(f"no file {arguments.config}")
    scan_out = read_settings(arguments.config).get("scan_out_port")
    if not scan_out:
        fail(f"no scan_out_port in {arguments.config}")
    netlist = Netlist(arguments.netlist, scan_out)
    new = sorted(name for name in netlist.cells if NEW_FLOP.match(name) and netlist.is_flop(name))
    if not new:
        fail(f"no new no_issue_next flop in {arguments.netlist}")

    print(f"eco-splice: {len(new)} new flops in {arguments.netlist}")
    misses = []
    for flop in new:
        leaf = netlist.leaf(netlist.cells[flop][1]["CLK"])
        reasons = []
        ends = []
        for side, (name, note) in (("from", netlist.predecessor(flop)), ("to", netlist.successor(flop))):
            if name is None:
                ends.append(f"{side} {note}")
                reasons.append(f"{side} {note}")
                continue
            other = netlist.leaf(netlist.cells[name][1]["CLK"])
            ends.append(f"{side} {name} on {other}")
            if other != leaf:
                reasons.append(f"{side} {'ungated tree' if other.startswith('ungated') else 'another leaf'}")
        print(f"  {flop} on {leaf}; {'; '.join(ends)}: {'FAIL' if reasons else 'pass'}")
        if reasons:
            misses.append(f"{flop} ({', '.join(reasons)})")
    if misses:
        fail(f"{len(misses)} of {len(new)} new flops leave their clock-gate leaf: {'; '.join(misses)}")
    print(f"eco-splice: PASS, {len(new)} new flops spliced within their clock-gate leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
