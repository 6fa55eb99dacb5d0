#!/usr/bin/env python3
# BAD INPUT FOR THE SPLICE CHECK
# Writes a copy of the ECO revision's netlist in which the first no_issue_next flop, in netlist order,
# takes its clock from another clock-gate leaf: its CLK pin moves to the clock net of the first flop
# whose leaf differs. The leaves are found here on their own, through buffers, inverters and clock
# gates, apart from the check's code. The moved flop's name goes to OUT.flop. make eco-splice-fails
# runs the check on the copy and needs it to fail there.

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    cells = [(m.group(1), m.group(2), dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]*)\s*\)", m.group(3))), m)
             for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)]
    up = {pins["GCLK"]: "gate " + name for cell, name, pins, m in cells if cell.startswith("ICG") and "GCLK" in pins}
    up.update({pins["Y"]: pins["A"] for cell, name, pins, m in cells
               if cell.startswith(("BUF", "HB", "INV", "CKINV")) and "Y" in pins and "A" in pins})

    def leaf(net, depth=0):
        if net not in up or depth > 64:
            return "ungated " + net
        return up[net] if up[net].startswith("gate ") else leaf(up[net], depth + 1)

    flops = [(name, pins["CLK"], m) for cell, name, pins, m in cells
             if "CLK" in pins and "QN" in pins and not cell.startswith("ICG")]
    new = [flop for flop in flops if re.match(r"\\g_bank\[\d+\]\.u_bank\.no_issue_next", flop[0])]
    if not new:
        sys.exit("no no_issue_next flop in " + source)
    name, clock, match = new[0]
    other = [flop for flop in flops if leaf(flop[1]) != leaf(clock)]
    if not other:
        sys.exit("no flop off the clock-gate leaf of " + name)
    bad = re.sub(r"\.CLK\(\s*" + re.escape(clock) + r"\s*\)", lambda pin: ".CLK(" + other[0][1] + " )",
                 match.group(0), count=1)
    if bad == match.group(0):
        sys.exit("no CLK pin on " + name)
    open(target, "w").write(text[:match.start()] + bad + text[match.end():])
    open(target + ".flop", "w").write(name.lstrip("\\") + "\n")
    print(f"moved the CLK pin of {name} from {clock} on {leaf(clock)} to {other[0][1]} on {leaf(other[0][1])},"
          f" the clock of {other[0][0]}")


if __name__ == "__main__":
    main()
