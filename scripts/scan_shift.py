#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

# Cells that pass a scan bit on in the same cycle
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dllrq_\d+$"), "D", "Q", False),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
# Antenna diodes, and the output pins that drive a net
DIODE = re.compile(r"sg13g2_antennanp$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield ("name", value + " ")
        else:
            yield (kind, value)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        else:
            low = high
        self.take("]")
        return high, low

    def parse_expression(self, module):
        # Return the bits of a net expression, most significant first
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "const":
            width, digits = value.split("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(re.sub(r"[xXzZ_]", "0", digits[1:]), base)
            width = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if kind == "number":
            return [f"1'b{(int(value) >> bit) & 1}" for bit in range(31, -1, -1)]
        if self.peek() == "[":
            high, low = self.parse_range()
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def parse(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.parse_item(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def parse_item(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            span = self.parse_range() if self.peek() == "[" else None
            while True:
                name = self.take()
                if span is not None:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.direction[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            self.take()
            left = self.parse_expression(module)
            self.take("=")
            right = self.parse_expression(module)
            self.take(";")
            module.aliases += list(zip(left, right))
            return
        if keyword in ("parameter", "localparam", "defparam", "specify", "initial"):
            self.skip_statement()
            return
        cell = self.take()
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.port_bits = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        # Merge assigned nets, then list each net's connections
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit
        for left, right in module.aliases:
            first, second = find(left), find(right)
            if first != second:
                if first in module.direction or re.sub(r"\[\d+\]$", "", first) in module.direction:
                    parent[second] = first
                else:
                    parent[first] = second
        module.find = find

        connections = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    connections.setdefault(find(bit), []).append((cell, name, pin, len(bits) - 1 - position, pins))
        self.loads[module.name] = connections

        bits = {}
        for port in module.ports:
            if port in module.ranges:
                high, low = module.ranges[port]
                for bit in range(min(high, low), max(high, low) + 1):
                    bits[find(f"{port}[{bit}]")] = (port, bit)
            else:
                bits[find(port)] = (port, 0)
        self.port_bits[module.name] = bits

    def port_net(self, module, port, bit):
        module = self.modules[module]
        if port in module.ranges:
            return module.find(f"{port}[{bit}]")
        return module.find(port)

    def pin_net(self, pins, pin, bit, module):
        bits = pins.get(pin, [])
        if len(bits) <= bit:
            return None
        return self.modules[module].find(bits[len(bits) - 1 - bit])

    def flops(self, module=None, path=()):
        # Yield every scan flop below a module as (path, instance name)
        module = module or self.top
        for cell, name, pins in self.modules[module].instances:
            if SCAN_FLOP.match(cell):
                yield path + (name,)
            elif cell in self.modules:
                yield from self.flops(cell, path + (name,))

    def hop(self, path, module, cell, name, pin, bit, pins):
        # Give where a load passes its net on, as (path, module, net, inverts),
        # or None for a load that is neither a pass cell nor a lower module
        if cell in self.modules:
            if self.modules[cell].direction.get(pin) != "input":
                return []
            return [(path + (name,), cell, self.port_net(cell, pin, bit), False)]
        for pattern, input_pin, output_pin, inverts in PASS_CELLS:
            if pattern.match(cell) and pin == input_pin:
                output = self.pin_net(pins, output_pin, 0, module)
                return [] if output is None else [(path, module, output, inverts)]
        return None

    def next_stops(self, path, module, net, inverted):
        # Follow a net through pass cells and hierarchy to scan inputs and scan outputs
        stops = []
        seen = set()
        pending = [(path, module, net, inverted)]
        while pending:
            path, module, net, inverted = pending.pop()
            if (path, net) in seen or net.startswith("1'b"):
                continue
            seen.add((path, net))
            for cell, name, pin, bit, pins in self.loads[module].get(net, []):
                if SCAN_FLOP.match(cell):
                    if pin == "SCD":
                        stops.append(("flop", path + (name,), module, pins, inverted))
                    continue
                for next_path, next_module, output, inverts in self.hop(path, module, cell, name, pin, bit, pins) or []:
                    pending.append((next_path, next_module, output, inverted ^ inverts))
            port = self.port_bits[module].get(net)
            if port is None or self.modules[module].direction.get(port[0]) != "output":
                continue
            if not path:
                stops.append(("port", port, module, None, inverted))
                continue
            parent_module = self.module_at(path[:-1])
            for cell, name, pins in self.modules[parent_module].instances:
                if name == path[-1]:
                    outer = self.pin_net(pins, port[0], port[1], parent_module)
                    if outer is not None:
                        pending.append((path[:-1], parent_module, outer, inverted))
        return stops

    def enabled_flops(self):
        # List the scan flops whose SCE follows scan_en through pass cells, not inverted
        enabled = set()
        seen = set()
        pending = [((), self.top, self.port_net(self.top, "scan_en", 0), False)]
        while pending:
            path, module, net, inverted = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            for cell, name, pin, bit, pins in self.loads[module].get(net, []):
                if SCAN_FLOP.match(cell):
                    if pin == "SCE" and not inverted:
                        enabled.add(path + (name,))
                    continue
                for next_path, next_module, output, inverts in self.hop(path, module, cell, name, pin, bit, pins) or []:
                    pending.append((next_path, next_module, output, inverted ^ inverts))
        return enabled

    def functional_reach(self, chain, enabled):
        # List what scan_in[chain] reaches besides pass cells and enabled scan inputs
        # With scan_en low every scan flop takes D, so an input that reaches
        # only the SCD pins of flops whose SCE follows scan_en is idle in
        # functional operation.
        found = []
        seen = set()
        pending = [((), self.top, self.port_net(self.top, "scan_in", chain))]
        while pending:
            path, module, net = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            for cell, name, pin, bit, pins in self.loads[module].get(net, []):
                if DIODE.match(cell) or (cell not in self.modules and pin in OUTPUT_PINS):
                    continue
                if SCAN_FLOP.match(cell):
                    if pin != "SCD" or path + (name,) not in enabled:
                        found.append(f"{pin} of {show(path + (name,))}")
                    continue
                hops = self.hop(path, module, cell, name, pin, bit, pins)
                if hops is None:
                    found.append(f"{pin} of {show(path + (name,))} ({cell})")
                for next_path, next_module, output, _ in hops or []:
                    pending.append((next_path, next_module, output))
        return found

    def module_at(self, path):
        module = self.top
        for name in path:
            for cell, instance, pins in self.modules[module].instances:
                if instance == name:
                    module = cell
                    break
        return module

    def trace(self, chain):
        # Walk one chain from scan_in to scan_out
        net = self.port_net(self.top, "scan_in", chain)
        path, module, inverted = (), self.top, False
        members = []
        visited = set()
        while True:
            stops = self.next_stops(path, module, net, inverted)
            flops = [stop for stop in stops if stop[0] == "flop"]
            outputs = [stop for stop in stops if stop[0] == "port" and stop[1][0] == "scan_out"]
            where = "scan_in" if not members else show(members[-1])
            if len(flops) + len(outputs) > 1:
                names = [show(stop[1]) if stop[0] == "flop" else f"scan_out[{stop[1][1]}]" for stop in flops + outputs]
                return members, f"forks after {where} into {', '.join(names[:4])}"
            if outputs:
                _, port, _, _, inverted = outputs[0]
                if port[1] != chain:
                    return members, f"ends at scan_out[{port[1]}]"
                if inverted:
                    return members, "is inverted"
                return members, None
            if not flops and not members:
                return members, f"reaches no scan flop from scan_in[{chain}]"
            if not flops:
                return members, f"is broken after {where}"
            _, flop, module, pins, inverted = flops[0]
            if flop in visited:
                return members, f"loops back to {show(flop)}"
            visited.add(flop)
            members.append(flop)
            path = flop[:-1]
            net = self.pin_net(pins, "Q", 0, module)
            if net is None:
                return members, f"is broken at {show(flop)}, whose Q is open"


def show(path):
    return "/".join(name.strip().lstrip("\\") for name in path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Read the netlists
    modules = {}
    for netlist in arguments.netlists:
        with open(netlist) as handle:
            found = Parser(tokenize(handle.read())).parse()
        print(f"scan_shift: read {netlist}, modules {' '.join(sorted(found))}")
        modules.update(found)
    if arguments.top not in modules:
        print(f"scan_shift: no module {arguments.top} in the netlists")
        return 1
    design = Design(modules, arguments.top)
    top = modules[arguments.top]
    for cell, name, pins in top.instances:
        if not SCAN_FLOP.match(cell) and cell.startswith("spf_") and cell not in modules:
            print(f"scan_shift: no netlist for {cell} ({name.strip()})")
            return 1
    if "scan_in" not in top.ranges:
        print("scan_shift: the top has no scan_in bus")
        return 1

    # Trace every chain
    high, low = top.ranges["scan_in"]
    chain_count = abs(high - low) + 1
    flops = set(design.flops())
    chained = {}
    lengths = []
    failures = 0
    for chain in range(chain_count):
        members, fault = design.trace(chain)
        for flop in members:
            chained.setdefault(flop, []).append(chain)
        if fault:
            failures += 1
            lengths.append(0)
            print(f"scan_shift: chain {chain} {fault} ({len(members)} flops traced)")
        else:
            lengths.append(len(members))
            print(f"scan_shift: chain {chain} traced, {len(members)} flops, {show(members[0]) if members else 'none'} to {show(members[-1]) if members else 'none'}")

    # Every scan input idle in functional operation
    # The top's functional constraints leave the paths from scan_in into the
    # partitions untimed, which this trace proves.
    enabled = design.enabled_flops()
    leaks = 0
    for chain in range(chain_count):
        found = design.functional_reach(chain, enabled)
        if found:
            leaks += 1
            print(f"scan_shift: scan_in[{chain}] reaches {', '.join(found[:4])}, which scan_en does not hold")
    failures += leaks
    if not leaks:
        print(f"scan_shift: every scan_in reaches only scan inputs of flops that scan_en holds, {len(enabled)} flops")

    # Every scan flop on exactly one chain
    shared = [flop for flop, chains in chained.items() if len(chains) > 1]
    missing = sorted(flops - set(chained))
    print(f"scan_shift: {len(flops)} scan flops, {len(chained)} on chains, {len(missing)} on none, {len(shared)} on two")
    for flop in missing[:5]:
        print(f"scan_shift: on no chain: {show(flop)}")
    with open(arguments.lengths, "w") as handle:
        for length in lengths:
            handle.write(f"{length:08x}\n")
    if failures or missing or shared:
        return 3
    return 0


if __name__ == "__main__":
    sys.exit(main())
