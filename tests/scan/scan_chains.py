#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : scan chains traced through a stitched netlist
# ---------------------------------------------------------------------------
"""Trace the scan chains of a netlist and write the shift bench's plusargs."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque

# ---------------------------------------------------------------------------
# Kit cell roles
# ---------------------------------------------------------------------------
CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
BUFFER = re.compile(r"(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"s(e)?df\w*_\d+$")
PLAIN_FLOP = re.compile(r"(df|edf|dfx|dfr|dfs|dfb|dl)\w*_\d+$")
CLOCK_GATE = re.compile(r"(sdlclkp|dlclkp)_\d+$")

TOKEN = re.compile(
    r"\\\S+"                                   # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"                # identifier
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"   # sized constant
    r"|\d+"
    r"|[\[\]\(\)\{\},;:.=#]")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.instances = []      # (cell, name, {pin: [net of bit 0, bit 1, ...]})
        self.aliases = []        # (left net, right net) of assign statements


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.plain(self.take()))
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                bounds = self.range_()
                while True:
                    name = self.plain(self.take())
                    msb, lsb = bounds if bounds else (None, None)
                    module.ports[name] = (token, msb, lsb)
                    if self.take() == ";":
                        break
            elif token in ("wire", "supply0", "supply1", "tri"):
                self.skip_to(";")
            elif token == "assign":
                left = self.net_list(module)
                self.take("=")
                right = self.net_list(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, self.plain(token))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.plain(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.plain(self.take())
            self.take("(")
            nets = self.net_list(module) if self.peek() != ")" else []
            self.take(")")
            # Bit 0 first
            connections[pin] = list(reversed(nets))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def net_list(self, module):
        """Nets of an expression, most significant bit first."""
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.net_list(module))
                if self.take() == "}":
                    return nets
        token = self.take()
        if "'" in token:
            width = int(token.split("'")[0] or 32)
            return [f"const:{token}"] * width
        name = self.plain(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ports and module.ports[name][1] is not None:
            _, msb, lsb = module.ports[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
def cell_kind(cell):
    if not cell.startswith(CELL_PREFIX):
        return "module"
    base = cell[len(CELL_PREFIX):]
    for kind, pattern in (("scan", SCAN_FLOP), ("buffer", BUFFER), ("inverter", INVERTER),
                          ("gate", CLOCK_GATE), ("plain", PLAIN_FLOP)):
        if pattern.match(base):
            return kind
    return "logic"


class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.canonical = find

        self.sinks = defaultdict(list)
        self.drivers = {}
        for index, (cell, name, connections) in enumerate(module.instances):
            for pin, nets in connections.items():
                for bit, net in enumerate(nets):
                    net = find(net)
                    if self.is_output(cell, pin):
                        self.drivers[net] = (index, pin, bit)
                    else:
                        self.sinks[net].append((index, pin, bit))

        self.output_bits = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction != "output":
                continue
            bits = [None] if msb is None else range(min(msb, lsb), max(msb, lsb) + 1)
            for bit in bits:
                self.output_bits[find(port if bit is None else f"{port}[{bit}]")] = (port, bit)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("input",))[0] == "output"
        return pin in OUTPUT_PINS

    def net(self, index, pin, bit=0):
        nets = self.module.instances[index][2].get(pin, [])
        if bit >= len(nets):
            return None
        net = nets[bit]
        return None if net.startswith("const:") else self.canonical(net)


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
class Chain:
    def __init__(self, scan_in, scan_out, length, invert, clocks, flops, through):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.invert = invert
        self.clocks = clocks
        self.flops = flops
        self.through = through


def clock_port(connectivity, net):
    """Port of the module that clocks a net, through buffers and clock gates."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        port = net.split("[")[0]
        if net == port and connectivity.module.ports.get(port, ("",))[0] == "input":
            return port
        driver = connectivity.drivers.get(net)
        if driver is None:
            break
        cell = connectivity.module.instances[driver[0]][0]
        kind = cell_kind(cell)
        if kind in ("buffer", "inverter"):
            net = connectivity.net(driver[0], "A")
        elif kind == "gate":
            net = connectivity.net(driver[0], "CLK")
        else:
            break
    return None


def trace_module(module, modules, traced, scan_in, scan_out, spares):
    connectivity = Connectivity(module, modules)
    instances = module.instances

    # Next chain element: a scan input, a sub-module's chain or the output
    def next_elements(net):
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, parity = queue.popleft()
            if current in connectivity.output_bits:
                port, bit = connectivity.output_bits[current]
                if port == scan_out:
                    found.append(("out", bit, parity))
            for index, pin, bit in connectivity.sinks.get(current, []):
                cell = instances[index][0]
                kind = cell_kind(cell)
                if kind == "scan" and pin == "SCD":
                    found.append(("flop", index, parity))
                elif kind == "module" and cell in traced and pin == scan_in:
                    found.append(("sub", (index, bit), parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = connectivity.net(index, "X" if kind == "buffer" else "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ (kind == "inverter")))
        return found

    _, msb, lsb = module.ports[scan_in]
    chains = {}
    on_chain = {}
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        net = connectivity.canonical(f"{scan_in}[{chain}]")
        length = 0
        invert = 0
        clocks = set()
        flops = []
        through = []
        where = f"{scan_in}[{chain}]"
        while True:
            found = next_elements(net)
            if not found:
                raise NetlistError(f"{module.name}: chain {chain} stops after {where}: "
                                   f"net {net} reaches no scan input or {scan_out} port")
            if len(found) > 1:
                raise NetlistError(f"{module.name}: chain {chain} forks after {where}: {found}")
            kind, element, parity = found[0]
            invert ^= parity
            if kind == "out":
                chains[chain] = Chain(chain, element, length, invert, clocks, flops, through)
                break
            if kind == "flop":
                name = instances[element][1]
                if element in on_chain:
                    raise NetlistError(f"{module.name}: chain {chain} meets {name} again "
                                       f"(first on chain {on_chain[element]})")
                on_chain[element] = chain
                length += 1
                flops.append(name)
                clocks.add(clock_port(connectivity, connectivity.net(element, "CLK")))
                where = name
                net = connectivity.net(element, "Q")
                if net is None:
                    raise NetlistError(f"{module.name}: chain {chain} stops at {name}: Q is open")
                continue
            index, bit = element
            cell, name, _ = instances[index]
            sub = traced[cell][bit]
            length += sub.length
            invert ^= sub.invert
            for port in sub.clocks:
                clocks.add(clock_port(connectivity, connectivity.net(index, port)))
            flops.append(f"{name}:{scan_in}[{bit}]..{scan_out}[{sub.scan_out}] ({sub.length})")
            through.append(name)
            where = f"{name}.{scan_out}[{sub.scan_out}]"
            net = connectivity.net(index, scan_out, sub.scan_out)
            if net is None:
                raise NetlistError(f"{module.name}: chain {chain} stops at {where}: open")

    # Every scan flop is on one chain, and no plain flop is left
    problems = []
    for index, (cell, name, _) in enumerate(instances):
        kind = cell_kind(cell)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in spares):
            continue
        if kind == "scan" and index not in on_chain:
            problems.append(f"scan flop {name} is on no chain")
        elif kind == "plain":
            problems.append(f"flop {name} ({cell}) has no scan twin")
    outputs = [chain.scan_out for chain in chains.values()]
    if sorted(outputs) != sorted(set(outputs)):
        problems.append(f"two chains end at one scan output: {outputs}")
    return chains, problems


# ---------------------------------------------------------------------------
# Report and bench inputs
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural netlist; give the sub-level first")
    parser.add_argument("--top", required=True, help="module whose chains the bench shifts")
    parser.add_argument("--sub", action="append", default=[],
                        help="module traced first and taken whole where the top instantiates it")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spares", action="append", default=[],
                        help="instance pattern of unconnected spare cells")
    parser.add_argument("--plusargs", required=True, help="bench plusargs file to write")
    parser.add_argument("--report", required=True, help="chain table to write")
    parser.add_argument("--through", action="append", default=[],
                        help="CLOCK:INSTANCE,...: the instances that every chain of that clock "
                             "passes, in order; other chains pass none")
    parser.add_argument("--not-last", action="append", default=[],
                        help="pattern of flops that may not end a chain (synchronizer first stages)")
    parser.add_argument("--order", help="file to list each chain's flops in shift order")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())

    through = {}
    for entry in arguments.through:
        clock, _, names = entry.partition(":")
        through[clock] = [name for name in names.split(",") if name]

    traced = {}
    lines = []
    failed = False
    for name in arguments.sub + [arguments.top]:
        if name not in modules:
            print(f"SCAN FAIL: module {name} is in no netlist")
            return 1
        try:
            chains, problems = trace_module(modules[name], modules, traced,
                                            arguments.scan_in, arguments.scan_out,
                                            arguments.spares)
        except NetlistError as error:
            print(f"SCAN FAIL: {error}")
            return 1
        traced[name] = chains
        lines.append(f"{name}")
        lines.append(f"  {'chain':>5}  {'scan_out':>8}  {'flops':>6}  {'inverted':>8}  {'clock':<6}  through")
        for chain in sorted(chains.values(), key=lambda entry: entry.scan_in):
            clocks = ",".join(sorted(str(clock) for clock in chain.clocks))
            lines.append(f"  {chain.scan_in:>5}  {chain.scan_out:>8}  {chain.length:>6}  "
                         f"{chain.invert:>8}  {clocks:<6}  {' '.join(chain.through) or '-'}")
            if chain.flops and any(fnmatch.fnmatchcase(chain.flops[-1], pattern)
                                   for pattern in arguments.not_last):
                problems.append(f"chain {chain.scan_in} ends on {chain.flops[-1]}")
            if len(chain.clocks) != 1 or None in chain.clocks:
                problems.append(f"chain {chain.scan_in} has clocks {clocks}")
            elif through and name == arguments.top:
                wanted = through.get(next(iter(chain.clocks)), [])
                if chain.through != wanted:
                    problems.append(f"chain {chain.scan_in} passes {chain.through or 'no instance'}, "
                                    f"not {wanted or 'no instance'}")
        lines.append(f"  total {sum(chain.length for chain in chains.values())} flops")
        for problem in problems:
            lines.append(f"  problem: {problem}")
            print(f"SCAN FAIL: {name}: {problem}")
            failed = True

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for name, chains in traced.items():
                for chain in sorted(chains.values(), key=lambda entry: entry.scan_in):
                    for position, flop in enumerate(chain.flops, 1):
                        handle.write(f"{name} {chain.scan_in} {position} {flop}\n")
    print("\n".join(lines))
    if failed:
        return 1

    chains = traced[arguments.top]
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for chain in sorted(chains.values(), key=lambda entry: entry.scan_in):
            handle.write(f"+in{chain.scan_in}_out={chain.scan_out}\n")
            handle.write(f"+in{chain.scan_in}_length={chain.length}\n")
            handle.write(f"+in{chain.scan_in}_invert={chain.invert}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
