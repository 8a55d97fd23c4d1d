#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equivalent_nets.py : nets of a netlist that carry a given function
# ---------------------------------------------------------------------------
"""Find the nets of a flat sky130 netlist that carry a function of its registers.

Register outputs, ports and macro outputs are driven with biased random
patterns, and every combinational cell is evaluated from its Liberty
function. A net whose patterns equal the function's (or its complement's)
is listed. Equal patterns are evidence, not proof: the change built on a net
so found is proved by the equivalence check.

    equivalent_nets.py NETLIST LIBERTY QUERIES

QUERIES holds one query a line, 'name: expression', where the expression is
Python over reg("RTL register name"), net("net") and gate("instance", "pin"),
with ~ & | ^ as operators. Exit 1 if a query matches no net.
"""

import re
import sys

import numpy

WORDS = 64
BIASES = [0.5, 0.1, 0.9, 0.03, 0.97, 0.25, 0.75, 0.5] * (WORDS // 8)
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}


def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
    return functions


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*(sky130_\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    return cells


class Simulation:
    def __init__(self, cells, functions, seed=1):
        self.cells = cells
        self.functions = functions
        self.random = numpy.random.default_rng(seed)
        self.values = {"1'b0": numpy.zeros(WORDS, numpy.uint64),
                       "1'b1": numpy.full(WORDS, numpy.uint64(2**64 - 1))}
        for name, (master, pins) in cells.items():
            if "conb" in master:
                if "HI" in pins:
                    self.values[pins["HI"]] = self.values["1'b1"]
                if "LO" in pins:
                    self.values[pins["LO"]] = self.values["1'b0"]
        self.order = self.sort()
        for name in self.order:
            self.evaluate(name)

    def outputs(self, name):
        master, pins = self.cells[name]
        return {pin: self.functions[master][pin] for pin in self.functions.get(master, {}) if pin in pins}

    def sort(self):
        combinational = {name for name, (master, pins) in self.cells.items()
                         if self.outputs(name) and not CLOCK_PINS & set(pins) and "conb" not in master}
        driver = {}
        for name in combinational:
            for pin in self.outputs(name):
                driver[self.cells[name][1][pin]] = name
        order, state = [], {}
        for start in sorted(combinational):
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.cells[name]
                for pin, net in pins.items():
                    if pin in SUPPLIES or pin in self.outputs(name):
                        continue
                    if net in driver and not state.get(driver[net]):
                        stack.append((driver[net], False))
        return order

    def free(self, net):
        if net not in self.values:
            bits = self.random.random((WORDS, 64)) < numpy.array(BIASES)[:, None]
            self.values[net] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
        return self.values[net]

    def evaluate(self, name):
        master, pins = self.cells[name]
        outputs = self.outputs(name)
        inputs = {pin: self.free(net) for pin, net in pins.items() if pin not in outputs and pin not in SUPPLIES}
        for pin, function in outputs.items():
            self.values[pins[pin]] = eval(function, {}, inputs)


def main():
    netlist, liberty, queries = sys.argv[1:4]
    cells = read_netlist(netlist)
    simulation = Simulation(cells, liberty_functions(liberty))
    ones = simulation.values["1'b1"]
    signatures = {}
    for net, value in simulation.values.items():
        signatures.setdefault(value.tobytes(), []).append(net)

    def reg(name):
        found = [pins["Q"] for cell, (master, pins) in cells.items()
                 if cell.startswith(name + "$") and "Q" in pins]
        if len(found) != 1:
            sys.exit(f"equivalent_nets: {len(found)} registers named {name}")
        return simulation.free(found[0])

    def net(name):
        return simulation.free(name)

    def gate(instance, pin):
        return simulation.free(cells[instance][1][pin])

    status = 0
    for line in open(queries):
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, _, expression = line.partition(":")
        value = eval(expression, {"reg": reg, "net": net, "gate": gate})
        equal = sorted(signatures.get(value.tobytes(), []))
        inverted = sorted(signatures.get((value ^ ones).tobytes(), []))
        if not equal and not inverted:
            status = 1
        print(f"{name.strip():24s} equal: {' '.join(equal) or '-'}   inverted: {' '.join(inverted) or '-'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
