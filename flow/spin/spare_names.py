#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_names.py : synthesized registers named after the spares that hold them
# ---------------------------------------------------------------------------
"""Copy a synthesized netlist with each register that a metal-only change
built from a spare register renamed to that spare: the cell takes the
spare's instance name and its output net the spare's output net name.

    spare_names.py NETLIST REGISTERS FINAL OUTPUT

REGISTERS lists 'spare register' a line (the change's register map) and
FINAL is the routed netlist, from which each spare's output net is read.
Exit 1 if a register or spare is not found exactly once.
"""

import re
import sys


def main():
    netlist, registers, final, output = sys.argv[1:5]
    text = open(netlist).read()
    final_text = open(final).read()
    for line in open(registers):
        if not line.strip():
            continue
        spare, register = line.split()
        cells = re.findall(r"^\s*\S+\s+(\\" + re.escape(register) + r"\$\S+ ) *\(", text, re.M)
        if len(cells) != 1:
            sys.exit(f"spare_names: {len(cells)} cells of register {register}")
        outputs = re.findall(r"^\s*\S+\s+" + re.escape(spare) + r"\s*\((?:(?!\);).)*?\.Q\((\w+)\)", final_text, re.M | re.S)
        if len(outputs) != 1:
            sys.exit(f"spare_names: {len(outputs)} output nets of {spare} in {final}")
        net = "\\" + register + " "
        if text.count(net) < 2:
            sys.exit(f"spare_names: no output net {register}")
        text = text.replace(cells[0], spare + " ")
        text = text.replace(net, outputs[0] + " ")
        print(f"spare_names: {register} is {spare}, output {outputs[0]}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
