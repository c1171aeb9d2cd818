#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write their lengths for the shift bench."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{value}' at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "`":
                raise NetlistError(f"{self.path}: compiler directives are not read")
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise NetlistError(f"{self.path}: module {module.name} has an ANSI header, which is not read")
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {master} are not read")
        name = self.take()
        if self.peek() == "[":
            raise NetlistError(f"{self.path}: instance arrays ({name}) are not read")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while self.peek() != "}":
                if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    parts.append(("repeat", count, inner))
                else:
                    parts.append(self.expression())
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return ("concat", parts)
        if self.tokens[self.index][0] == "number":
            return ("const", self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return ("range", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("name", name)


def constant_bits(text):
    match = re.match(r"(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*(.+)", text)
    if not match:
        value, width = int(text), 32
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if any(character in "xz?" for character in digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


def bits_of(module, expression):
    kind = expression[0]
    if kind == "name":
        name = expression[1]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "range":
        name, high, low = expression[1:]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "concat":
        result = []
        for part in expression[1]:
            result.extend(bits_of(module, part))
        return result
    if kind == "repeat":
        return bits_of(module, expression[2]) * expression[1]
    raise NetlistError(f"unknown expression {expression}")


class Design:
    """A flat view: every net bit is joined by a union-find, every leaf pin points at its net."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.pins = []
        self.top = top
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlists")
        self.elaborate(modules[top], "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def elaborate(self, module, prefix, port_nets):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if prefix and bit in port_nets:
                return port_nets[bit]
            return prefix + bit

        for left, right in module.assigns:
            left_bits, right_bits = bits_of(module, left), bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(net(a), net(b))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                mapping = {}
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    formal = bits_of(child, ("name", pin))
                    actual = bits_of(module, expression)
                    if len(formal) != len(actual):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(actual)} bits on a port of {len(formal)}")
                    for inner, outer in zip(formal, actual):
                        mapping[inner] = net(outer)
                self.elaborate(child, f"{prefix}{name}/", mapping)
                continue
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = bits_of(module, expression)
                if len(bits) == 1:
                    self.pins.append((prefix + name, master, pin, net(bits[0])))
                    continue
                for position, bit in enumerate(bits):
                    self.pins.append((prefix + name, master, f"{pin}[{len(bits) - 1 - position}]", net(bit)))

    def index(self):
        self.loads = {}
        self.cells = {}
        for instance, master, pin, net in self.pins:
            root = self.find(net)
            self.loads.setdefault(root, []).append((instance, master, pin))
            self.cells.setdefault(instance, {"master": master, "pins": {}})["pins"][pin] = root


def output_pin(master, pin):
    return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rdata")


def clock_source(design, net):
    """The top port behind a clock net, through buffers, inverters and clock gates."""
    top = design.modules[design.top]
    for _ in range(64):
        for port, direction in top.directions.items():
            if direction == "input" and design.find(port) == net:
                return port
        driver = None
        for instance, master, pin in design.loads.get(net, []):
            if output_pin(master, pin):
                driver = (instance, master)
        if driver is None:
            return None
        instance, master = driver
        pins = design.cells[instance]["pins"]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            return None
        if net is None:
            return None
    return None


def next_stops(design, net, outputs):
    """Scan inputs and scan output ports reached from a net through buffers and inverters, with the inversion."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversion = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in outputs.get(net, []):
            stops.append(("port", port, inversion))
        for instance, master, pin in design.loads.get(net, []):
            cell_pins = design.cells[instance]["pins"]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", instance, inversion))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in cell_pins:
                frontier.append((cell_pins["Y"], inversion ^ (1 if INVERTER.match(master) else 0)))
    return stops


def trace(design, chains, spare_prefix):
    top = design.modules[design.top]
    outputs = {}
    for port, direction in top.directions.items():
        if direction != "output":
            continue
        for bit in bits_of(top, ("name", port)):
            outputs.setdefault(design.find(bit), []).append(bit)
    results = []
    problems = []
    chained = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = design.find(start)
        length = 0
        inverters = 0
        clocks = set()
        end = None
        while end is None:
            stops = next_stops(design, net, outputs)
            flops = [stop for stop in stops if stop[0] == "flop"]
            ports = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out")]
            if len(flops) + len(ports) == 0:
                problems.append(f"chain {chain}: reaches no scan input or scan_out after {length} flops")
                break
            if len(flops) + len(ports) > 1:
                names = ", ".join(stop[1] for stop in flops + ports)
                problems.append(f"chain {chain}: forks after {length} flops into {names}")
                break
            kind, name, inversion = (flops + ports)[0]
            inverters += inversion
            if kind == "port":
                end = name
                break
            if name in chained:
                problems.append(f"chain {chain}: {name} is reached twice")
                break
            chained.add(name)
            length += 1
            pins = design.cells[name]["pins"]
            source = clock_source(design, pins.get("CLK"))
            if source is None:
                problems.append(f"chain {chain}: the clock of {name} comes from no input port")
            clocks.add(source)
            net = pins.get("QN")
            if net is None:
                problems.append(f"chain {chain}: {name} drives no net from QN")
                break
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {end}, not at scan_out[{chain}]")
        if len(clocks) != 1:
            problems.append(f"chain {chain}: flops of {len(clocks)} clocks ({', '.join(sorted(map(str, clocks)))})")
        results.append((chain, length, inverters % 2, sorted(map(str, clocks))[0] if clocks else "", end))
    all_flops = {instance for instance, cell in design.cells.items() if SCAN_FLOP.match(cell["master"])}
    # spare flops stay out of the chains
    spares = {instance for instance in all_flops if instance.rsplit("/", 1)[-1].startswith(spare_prefix)}
    for instance in sorted(spares & chained):
        problems.append(f"spare flop {instance} is in a chain")
    unchained = all_flops - spares - chained
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    return results, problems, len(all_flops - spares), len(spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="chain table for the bench")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as stream:
                tokens = tokenize(stream.read(), path)
            modules.update(Parser(tokens, path).modules())
        design = Design(modules, arguments.top)
        design.index()
        results, problems, flop_count, spare_count = trace(design, arguments.chains, arguments.spare_prefix)
    except (OSError, NetlistError, ValueError) as error:
        print(f"scan chains: cannot trace: {error}")
        return 1

    for chain, length, inversion, clock, end in results:
        print(f"chain {chain}: {length} flops on {clock or 'no clock'}, {inversion} inverters beyond the flops (mod 2), ends at {end}")
    print(f"scan flops: {flop_count}, chained: {sum(result[1] for result in results)}")
    if spare_count:
        print(f"spare flops: {spare_count}, outside the chains")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1

    clocks = sorted({result[3] for result in results})
    with open(arguments.include, "w") as stream:
        stream.write(f"// written by scan_chains.py from {' '.join(arguments.netlists)}\n")
        stream.write(f"localparam int CHAINS = {arguments.chains};\n")
        stream.write(f"localparam int MAX_LENGTH = {max(result[1] for result in results)};\n")
        stream.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(result[1]) for result in results) + "};\n")
        stream.write("localparam bit ON_EGRESS [CHAINS] = '{"
                     + ", ".join("1" if result[3] == "egr_clk" else "0" for result in results) + "};\n")
        if not set(clocks) <= {"clk", "egr_clk"}:
            print(f"FAIL chains run on clocks {clocks}, the bench drives clk and egr_clk")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
