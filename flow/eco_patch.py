#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import itertools
import os
import random
import re
import subprocess
import sys
import time


class PatchError(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^'])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise PatchError(f"unbalanced parentheses in '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def and_expr():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_expr():
        node = and_expr()
        while peek() == "^":
            take()
            node = ("xor", node, and_expr())
        return node

    def or_expr():
        node = xor_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_expr())
        return node

    node = or_expr()
    if peek() is not None:
        raise PatchError(f"trailing text in '{text}'")
    return node


def substitute(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1], node)
    if kind == "const":
        return node
    return (kind,) + tuple(substitute(child, values) for child in node[1:])


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def to_python(node):
    kind = node[0]
    if kind == "var":
        return f"v_{node[1]}"
    if kind == "const":
        return "MASK" if node[1] else "0"
    if kind == "not":
        return f"({to_python(node[1])} ^ MASK)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_python(node[1])} {operator} {to_python(node[2])})"


def to_smt(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {to_smt(node[1], names)})"
    return f"({kind} {to_smt(node[1], names)} {to_smt(node[2], names)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = {}
        self.gating = False
        self.gating_inputs = []
        self.latch = False

    @property
    def kind(self):
        if self.gating:
            return "gate"
        if self.latch:
            return "latch"
        if self.state:
            return "flop"
        return "logic"

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)")
    state_re = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?([^,\")]+)\"?\s*,\s*\"?([^\")]+)\"?\s*\)")
    attribute_re = re.compile(r"^\s*(direction|function|state_function|next_state|clock_gating_integrated_cell"
                              r"|clock_gate_enable_pin|clock_gate_test_pin)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        cell = pin = group = None
        with open(path) as handle:
            for line in handle:
                if "(" not in line and ":" not in line:
                    continue
                match = cell_re.match(line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = group = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    group = None
                    continue
                match = state_re.match(line)
                if match:
                    group = (match.group(1), match.group(2).strip(), match.group(3).strip())
                    if group[0] == "latch":
                        cell.latch = True
                    pin = None
                    continue
                match = attribute_re.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if key == "direction" and pin:
                    cell.directions[pin] = value
                elif key in ("function", "state_function") and pin:
                    cell.functions[pin] = parse_function(value)
                elif key == "next_state" and group and group[0] == "ff":
                    next_state = parse_function(value)
                    cell.state[group[1]] = next_state
                    cell.state[group[2]] = ("not", next_state)
                elif key == "clock_gating_integrated_cell":
                    cell.gating = True
                elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and pin and value == "true":
                    cell.gating_inputs.append(pin)
    return cells


# gate-level verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#=]")


def verilog_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        tokens.append(token[1:] if token.startswith("\\") else token)
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise PatchError(f"constant {token} has unknown bits")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]


def read_port_ranges(path, module):
    ranges = {}
    directions = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = declaration.match(line)
            if match:
                for name in match.group(4).split(","):
                    name = name.strip()
                    directions[name] = match.group(1)
                    if match.group(2) is not None:
                        ranges[name] = (int(match.group(2)), int(match.group(3)))
            elif re.match(r"^\s*(endmodule|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()", line) and directions:
                break
    if not directions:
        raise PatchError(f"no ports of module {module} in {path}")
    return directions, ranges


class Netlist:
    def __init__(self, label):
        self.label = label
        self.ports = {}
        self.insts = {}
        self.order = []

    def add(self, name, master, pins):
        if name in self.insts:
            raise PatchError(f"{self.label}: instance {name} appears twice")
        self.insts[name] = [master, pins]
        self.order.append(name)


def read_verilog(path, top, macros, label):
    tokens = verilog_tokens(path)
    position = 0
    netlist = Netlist(label)
    vectors = {}

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[max(0, position - 5):position + 5])
            raise PatchError(f"{path}: expected '{value}' near '{context}'")
        position += 1

    def bits(name):
        if name in vectors:
            msb, lsb = vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while True:
                result.extend(expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return result
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                raise PatchError(f"{path}: part select on {token} is not supported")
            position += 3
            return [f"{token}[{index}]"]
        return bits(token)

    while tokens[position] != "module" or tokens[position + 1] != top:
        position += 1
        if position >= len(tokens) - 1:
            raise PatchError(f"{path}: no module {top}")
    position += 2
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            declared = None
            if tokens[position] == "[":
                declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = tokens[position]
                position += 1
                if declared:
                    vectors[name] = declared
                if token != "wire":
                    for bit in bits(name):
                        netlist.ports[bit] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if token == "assign":
            raise PatchError(f"{path}: assign statements are not supported")
        master = token
        name = tokens[position + 1]
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ")":
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            nets = [] if tokens[position] == ")" else expression()
            expect(")")
            if master in macros:
                directions, ranges = macros[master]
                if pin not in directions:
                    raise PatchError(f"{path}: {master} has no port {pin}")
                if pin in ranges:
                    msb, lsb = ranges[pin]
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                    if len(nets) not in (0, len(names)):
                        raise PatchError(f"{path}: {name}.{pin} has {len(nets)} bits, not {len(names)}")
                    pins.update(zip(names, nets))
                elif nets:
                    pins[pin] = nets[0]
            elif len(nets) == 1:
                pins[pin] = nets[0]
            elif len(nets) > 1:
                raise PatchError(f"{path}: {name}.{pin} takes {len(nets)} bits")
            if tokens[position] == ",":
                position += 1
        expect(")")
        expect(";")
        netlist.add(name, master, pins)
    return netlist


# the design as a graph of nets, sources and end points

class Design:
    def __init__(self, netlist, cells, macros, held, physical):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.held = held
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        for name, (master, pins) in netlist.insts.items():
            if master in macros:
                kind = "macro"
                directions = {pin: macros[master][0][re.sub(r"\[\d+\]$", "", pin)] for pin in pins}
            elif master in cells:
                kind = cells[master].kind
                directions = cells[master].directions
                if kind == "latch":
                    raise PatchError(f"{netlist.label}: {name} ({master}) is a latch, which the patch cannot map")
            elif not pins or any(fnmatch.fnmatch(master, pattern) for pattern in physical):
                self.kind[name] = "physical"
                continue
            else:
                raise PatchError(f"{netlist.label}: no Liberty function for {master} ({name})")
            self.kind[name] = kind
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise PatchError(f"{netlist.label}: {master} has no pin {pin} ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{netlist.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                if port in self.driver:
                    raise PatchError(f"{netlist.label}: input port {port} is driven inside")
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))

    def master(self, inst):
        return self.netlist.insts[inst][0]

    def pins(self, inst):
        return self.netlist.insts[inst][1]

    def source_key(self, net):
        inst, pin = self.driver.get(net, (None, None))
        if inst is None:
            if net.startswith("<const"):
                return None
            return f"undriven:{self.netlist.label}:{net}"
        if inst == "<port>":
            return f"port:{pin}"
        if self.kind[inst] in ("flop", "gate", "macro"):
            return f"{inst}/{pin}"
        return None

    def end_points(self, skip_ports):
        ends = {}
        for inst, (master, pins) in self.netlist.insts.items():
            kind = self.kind[inst]
            if kind == "flop":
                cell = self.cells[master]
                for pin in cell.outputs():
                    if pin in pins:
                        ends[f"{inst}/{pin}"] = ("next", inst, pin)
            elif kind == "gate":
                for pin in self.cells[master].gating_inputs:
                    if pin in pins:
                        ends[f"{inst}/{pin}"] = ("net", pins[pin])
            elif kind == "macro":
                for pin, net in pins.items():
                    if net not in self.driver or self.driver[net] != (inst, pin):
                        ends[f"{inst}/{pin}"] = ("net", net)
        for port, direction in self.netlist.ports.items():
            if direction != "input" and not any(fnmatch.fnmatch(port, pattern) for pattern in skip_ports):
                ends[f"port:{port}"] = ("net", port)
        return ends

    def next_state(self, inst, pin):
        master, pins = self.netlist.insts[inst]
        cell = self.cells[master]
        function = substitute(cell.functions[pin], cell.state)
        return function, pins

    def order(self):
        """Nets in an order in which every gate's inputs come before its output."""
        if getattr(self, "ordered", None) is not None:
            return self.ordered
        state = {}
        result = []
        for start in list(self.driver):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    result.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise PatchError(f"{self.netlist.label}: combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                for input_net in self.gate_inputs(net):
                    if state.get(input_net) != 2:
                        if state.get(input_net) == 1:
                            raise PatchError(f"{self.netlist.label}: combinational loop through {input_net}")
                        stack.append((input_net, False))
        self.ordered = result
        return result

    def gate_inputs(self, net):
        inst, pin = self.driver.get(net, (None, None))
        if inst is None or inst == "<port>" or self.kind[inst] != "logic":
            return []
        pins = self.pins(inst)
        cell = self.cells[self.master(inst)]
        return [pins[name] for name in sorted(variables(cell.functions[pin])) if name in pins]

    def gate(self, net):
        inst, pin = self.driver.get(net, (None, None))
        if inst is None or inst == "<port>" or self.kind[inst] != "logic":
            return None
        return inst, pin


class Simulator:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}
        self.inputs = {}

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = random.Random(f"{self.seed}:{key}").getrandbits(self.width)
        return self.inputs[key]

    def function(self, node):
        text = repr(node)
        if text not in self.compiled:
            names = sorted(variables(node))
            arguments = ", ".join(f"v_{name}" for name in names)
            code = f"lambda MASK{', ' if names else ''}{arguments}: {to_python(node)}"
            self.compiled[text] = (names, eval(code))
        return self.compiled[text]

    def run(self, design):
        values = {}
        for net in design.order():
            values[net] = self.value(design, net, values)
        return values

    def value(self, design, net, values):
        inst, pin = design.driver.get(net, (None, None))
        if inst is None:
            if net == "<const1>":
                return self.mask
            if net == "<const0>":
                return 0
            return self.source(f"undriven:{design.netlist.label}:{net}")
        if inst == "<port>":
            if pin in design.held:
                return self.mask if design.held[pin] else 0
            return self.source(f"port:{pin}")
        if design.kind[inst] != "logic":
            return self.source(f"{inst}/{pin}")
        master, pins = design.netlist.insts[inst]
        names, function = self.function(design.cells[master].functions[pin])
        arguments = []
        for name in names:
            if name not in pins:
                raise PatchError(f"{design.netlist.label}: input {name} of {inst} is open")
            arguments.append(values[pins[name]])
        return function(self.mask, *arguments)

    def end_value(self, design, end, values):
        if end[0] == "net":
            return self.net_value(values, end[1])
        function, pins = design.next_state(end[1], end[2])
        names, compiled = self.function(function)
        arguments = []
        for name in names:
            if name not in pins:
                raise PatchError(f"{design.netlist.label}: input {name} of {end[1]} is open")
            arguments.append(self.net_value(values, pins[name]))
        return compiled(self.mask, *arguments)

    def net_value(self, values, net):
        if net == "<const0>":
            return 0
        if net == "<const1>":
            return self.mask
        return values[net]


class Structure:
    """Nets with one canonical form over the shared inputs, through buffers, inverter pairs and
    reordered pins, carry the same function; the solver is asked only about the others."""

    def __init__(self):
        self.table = {}
        self.nodes = []
        self.zero = self.intern(("const", 0))
        self.one = self.intern(("const", 1))

    def intern(self, node):
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return self.table[node]

    def canon(self, node, ids):
        kind = node[0]
        if kind == "var":
            return ids[node[1]]
        if kind == "const":
            return self.one if node[1] else self.zero
        if kind == "not":
            child = self.canon(node[1], ids)
            inner = self.nodes[child]
            if inner[0] == "not":
                return inner[1]
            if inner[0] == "const":
                return self.zero if inner[1] else self.one
            return self.intern(("not", child))
        members = []
        for child in node[1:]:
            child = self.canon(child, ids)
            if self.nodes[child][0] == kind:
                members.extend(self.nodes[child][1])
            else:
                members.append(child)
        if kind in ("and", "or"):
            absorbing, neutral = (self.zero, self.one) if kind == "and" else (self.one, self.zero)
            if absorbing in members:
                return absorbing
            members = set(member for member in members if member != neutral)
            other = "or" if kind == "and" else "and"
            members = set(member for member in members if not (
                self.nodes[member][0] == other and any(item in members for item in self.nodes[member][1])))
            if not members:
                return neutral
            if len(members) == 1:
                return members.pop()
        return self.intern((kind, tuple(sorted(members))))

    def run(self, design, order):
        ids = {}
        for net in order:
            ids[net] = self.net(design, net, ids)
        return ids

    def net(self, design, net, ids):
        if net in ("<const0>", "<const1>"):
            return self.one if net == "<const1>" else self.zero
        inst, pin = design.driver.get(net, (None, None))
        if inst == "<port>" and pin in design.held:
            return self.one if design.held[pin] else self.zero
        key = design.source_key(net)
        if key is not None:
            return self.intern(("source", key))
        master, pins = design.netlist.insts[inst]
        function = design.cells[master].functions[pin]
        return self.canon(function, {name: ids[pins[name]] for name in variables(function)})

    def end(self, design, end, ids):
        if end[0] == "net":
            return ids[end[1]] if end[1] in ids else self.net(design, end[1], ids)
        function, pins = design.next_state(end[1], end[2])
        return self.canon(function, {name: ids[pins[name]] if pins[name] in ids else
                                     self.net(design, pins[name], ids) for name in variables(function)})


class Prover:
    """Equivalence of canonical nodes over the shared inputs, by the SMT solver."""

    def __init__(self, structure, command, timeout_ms):
        self.structure = structure
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.defined = set()
        self.queries = 0
        self.send(f"(set-option :timeout {timeout_ms})")

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def term(self, top):
        nodes = self.structure.nodes
        stack = [(top, False)]
        while stack:
            node_id, ready = stack.pop()
            if node_id in self.defined or nodes[node_id][0] == "const":
                continue
            node = nodes[node_id]
            if node[0] == "source":
                self.send(f"(declare-const c{node_id} Bool)")
                self.defined.add(node_id)
                continue
            members = [node[1]] if node[0] == "not" else list(node[1])
            if not ready:
                stack.append((node_id, True))
                stack.extend((member, False) for member in members if member not in self.defined)
                continue
            names = " ".join(self.name(member) for member in members)
            self.send(f"(define-fun c{node_id} () Bool ({node[0]} {names}))")
            self.defined.add(node_id)
        return self.name(top)

    def name(self, node_id):
        node = self.structure.nodes[node_id]
        if node[0] == "const":
            return "true" if node[1] else "false"
        return f"c{node_id}"

    def equal(self, first, second, invert=False):
        if first == second and not invert:
            return True
        self.queries += 1
        left = self.term(first)
        right = self.term(second)
        right = f"(not {right})" if invert else right
        self.send(f"(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)")
        line = self.process.stdout.readline()
        if not line:
            raise PatchError("the solver ended unexpectedly")
        result = line.strip()
        if result == "unsat":
            return True
        if result == "sat":
            return False
        raise PatchError(f"the solver gave '{result}' on c{first} against c{second}")

    def support(self, top):
        nodes = self.structure.nodes
        found = set()
        seen = set()
        stack = [top]
        while stack:
            node_id = stack.pop()
            if node_id in seen:
                continue
            seen.add(node_id)
            node = nodes[node_id]
            if node[0] == "source":
                found.add(node_id)
            elif node[0] == "not":
                stack.append(node[1])
            elif node[0] != "const":
                stack.extend(node[1])
        return sorted(found)

    def models(self, top, count):
        """Up to count assignments of the shared inputs that set the node, each a dict by source key."""
        support = self.support(top)
        term = self.term(top)
        names = " ".join(f"c{node_id}" for node_id in support)
        found = []
        self.send(f"(push 1)\n(assert {term})")
        for _ in range(count):
            self.send("(check-sat)")
            result = self.process.stdout.readline().strip()
            if result == "unsat":
                break
            if result != "sat":
                raise PatchError(f"the solver gave '{result}' while looking for inputs that set c{top}")
            self.send(f"(get-value ({names}))")
            text = ""
            while True:
                line = self.process.stdout.readline()
                if not line:
                    raise PatchError("the solver ended unexpectedly")
                text += line
                if text.count("(") == text.count(")"):
                    break
            values = dict(re.findall(r"\(c(\d+)\s+(true|false)\)", text))
            if len(values) != len(support):
                raise PatchError(f"cannot read the solver's model: {text[:200]}")
            model = {self.structure.nodes[int(node_id)][1]: value == "true" for node_id, value in values.items()}
            found.append(model)
            literals = " ".join(f"c{node_id}" if values[str(node_id)] == "true" else f"(not c{node_id})"
                                for node_id in support)
            self.send(f"(assert (not (and {literals})))")
        self.send("(pop 1)")
        return found

    def close(self):
        self.send("(exit)")
        self.process.wait(timeout=60)


class PatternSimulator(Simulator):
    """Simulation of given assignments, each with every other input drawn at random."""

    def __init__(self, models, seed):
        patterns = []
        for model in models:
            patterns.append(model)
            for key in model:
                flipped = dict(model)
                flipped[key] = not flipped[key]
                patterns.append(flipped)
        super().__init__(max(1, len(patterns)), seed)
        keys = set(key for pattern in patterns for key in pattern)
        for key in keys:
            value = self.source(key)
            for bit, pattern in enumerate(patterns):
                if key in pattern:
                    value = value | (1 << bit) if pattern[key] else value & ~(1 << bit)
            self.inputs[key] = value


def merge(structure, design, prover, simulator, values, reference_ids, reference_values):
    """Canonical ids of a design's nets, each net that equals a net of the reference taking its id."""
    known = set(reference_ids.values())
    by_signature = {}
    for net, value in reference_values.items():
        if net in reference_ids:
            by_signature.setdefault(value, reference_ids[net])
    ids = {}
    merged = 0
    for net in design.order():
        node_id = structure.net(design, net, ids)
        if node_id not in known and structure.nodes[node_id][0] not in ("source", "const"):
            value = values[net]
            for invert, signature in ((False, value), (True, value ^ simulator.mask)):
                twin = by_signature.get(signature)
                if twin is not None and prover.equal(twin, node_id, invert):
                    node_id = structure.canon(("not", ("var", "x")), {"x": twin}) if invert else twin
                    merged += 1
                    break
        ids[net] = node_id
    return ids, merged


# the patch

def identity_cell(cell, pin):
    function = cell.functions.get(pin)
    return function is not None and function[0] == "var"


def inverter_cell(cell, pin):
    function = cell.functions.get(pin)
    return function is not None and function[0] == "not" and function[1][0] == "var"


class Patch:
    def __init__(self, args, cells, new, old, prover, values_new, values_old, simulator, structure, ids_new, ids_old):
        self.structure = structure
        self.ids_new = ids_new
        self.ids_old = ids_old
        self.args = args
        self.cells = cells
        self.new = new
        self.old = old
        self.prover = prover
        self.values_new = values_new
        self.values_old = values_old
        self.mask = simulator.mask
        self.by_signature = collections.defaultdict(list)
        self.level = self.levels(old)
        held_cone = self.held_cone(old)
        for net, value in values_old.items():
            if net in held_cone or old.driver.get(net, (None,))[0] is None:
                continue
            inst = old.driver[net][0]
            if inst != "<port>" and old.kind[inst] not in ("logic", "flop", "macro"):
                continue
            if value in (0, self.mask) and not self.tie(old, net):
                continue
            self.by_signature[value].append(net)
        for candidates in self.by_signature.values():
            candidates.sort(key=lambda net: (self.buffered(old, net), self.level[net], net))
        self.matched = {}
        self.costs = {}
        self.copies = {}
        self.disproved = 0
        self.proved = 0
        self.cells_added = []
        self.nets_added = []
        self.net_of = {}
        self.count = 0

    def tie(self, design, net):
        inst = design.driver[net][0]
        return inst != "<port>" and design.kind[inst] == "logic" and \
            design.cells[design.master(inst)].functions[design.driver[net][1]][0] == "const"

    def buffered(self, design, net):
        inst, pin = design.driver[net]
        if inst == "<port>" or design.kind[inst] != "logic":
            return 0
        return 1 if identity_cell(design.cells[design.master(inst)], pin) else 0

    def levels(self, design):
        level = {}
        for net in design.order():
            inputs = design.gate_inputs(net)
            level[net] = 1 + max((level[input_net] for input_net in inputs), default=-1)
        return level

    def held_cone(self, design):
        cone = set()
        for net in design.order():
            inst, pin = design.driver.get(net, (None, None))
            if inst == "<port>" and pin in design.held:
                cone.add(net)
            elif any(input_net in cone for input_net in design.gate_inputs(net)):
                cone.add(net)
        return cone

    def match(self, net):
        """An old net with the function of this new net, or its complement, proven by the solver."""
        if net in self.matched:
            return self.matched[net]
        found = None
        key = self.new.source_key(net)
        if key is not None and not key.startswith("undriven:"):
            inst = key.rsplit("/", 1)[0] if "/" in key else None
            if key.startswith("port:"):
                port = key[5:]
                if port not in self.old.netlist.ports:
                    raise PatchError(f"port {port} is missing in the routed design")
                found = (port, False)
            elif inst in self.old.netlist.insts:
                pin = key.rsplit("/", 1)[1]
                old_net = self.old.pins(inst).get(pin)
                if old_net is None:
                    raise PatchError(f"{inst}/{pin} is open in the routed design")
                found = (old_net, False)
            else:
                found = ("<new>", False)
        elif net.startswith("<const"):
            found = None
        else:
            value = self.values_new[net]
            for invert, signature in ((False, value), (True, value ^ self.mask)):
                for candidate in self.by_signature.get(signature, []):
                    if self.prover.equal(self.ids_new[net], self.ids_old[candidate], invert):
                        self.proved += 1
                        found = (candidate, invert)
                        break
                    self.disproved += 1
                if found:
                    break
        self.matched[net] = found
        return found

    def cost(self, net):
        """Cells that the patch needs for this net: 0 where the routed design has it."""
        if net in self.costs:
            return self.costs[net]
        found = self.match(net)
        copy = None
        gate = self.new.gate(net)
        if not (found and not found[1]) and gate is not None:
            inst, pin = gate
            cell = self.cells[self.new.master(inst)]
            own = 0 if identity_cell(cell, pin) else 1
            copy = own + sum(self.cost(input_net) for input_net in self.new.gate_inputs(net))
        if found and not found[1]:
            result = 0
        elif found:
            result = 1 if copy is None else min(copy, 1)
        elif copy is None:
            raise PatchError(f"new net {net} has no driver that the patch can copy")
        else:
            result = copy
        self.copies[net] = copy
        self.costs[net] = result
        return result

    def add_terms(self, d_net, old_net, flops, pool, care):
        """The new function as the old net with one term added (or, with AND, taken away), where
        the term is a product of up to three existing or cheap nets; None if no such form is proven."""
        structure = self.structure
        fn = self.ids_new[d_net]
        fo = self.ids_old[old_net]
        either = lambda a, b, kind: structure.canon((kind, ("var", "a"), ("var", "b")), {"a": a, "b": b})
        negate = lambda a: structure.canon(("not", ("var", "a")), {"a": a})
        implies = lambda a, b: self.prover.equal(either(a, negate(b), "and"), structure.zero)
        if implies(fo, fn):
            mode, low, high = "or", either(fn, negate(fo), "and"), fn
        elif implies(fn, fo):
            mode, low, high = "and", fn, either(fn, negate(fo), "or")
        else:
            return None
        simulators, values = care
        signatures = []
        for index, (sim_new, sim_old) in enumerate(simulators):
            mask = sim_new.mask
            value_new = values[index][0][d_net]
            value_old = values[index][1][old_net]
            if mode == "or":
                signatures.append((value_new & ~value_old & mask, value_new, mask))
            else:
                signatures.append((value_new, (value_new | ~value_old) & mask, mask))
        best = None
        for outer in (False, True):
            # outer: the term is the complement of the product
            bounds = [((high ^ mask) & mask, (low ^ mask) & mask, mask) if outer else (low, high, mask)
                      for low, high, mask in signatures]
            covering = [item for item in pool if all((bound[0] & ~item[2][index]) == 0
                                                     for index, bound in enumerate(bounds))]
            # the tightest nets first: those that are set least often where the term must be clear
            covering.sort(key=lambda item: (sum(bin(item[2][index] & ~bound[1] & bound[2]).count("1")
                                                for index, bound in enumerate(bounds)), item[0]))
            covering = covering[:48]
            for size in (1, 2, 3):
                for combination in itertools.combinations(covering, size):
                    cost = sum(item[0] for item in combination) + (size > 1) + outer + 1
                    if best is not None and cost >= best[0]:
                        continue
                    fits = True
                    for index, bound in enumerate(bounds):
                        product = bound[2]
                        for item in combination:
                            product &= item[2][index]
                        if product & ~bound[1]:
                            fits = False
                            break
                    if not fits:
                        continue
                    product = structure.one
                    for item in combination:
                        product = either(product, item[1], "and")
                    term = negate(product) if outer else product
                    if implies(low, term) and implies(term, high):
                        best = (cost, combination, outer)
        if best is None:
            return None
        cost, combination, outer = best
        if self.costs.get(d_net) is not None and cost >= self.costs[d_net]:
            return None
        inputs = []
        for item in combination:
            kind, net, inverted = item[3]
            source = net if kind == "old" else self.build(net, flops)
            if inverted:
                inverted_net = self.new_net()
                self.new_cell(self.args.inverter, {"A": source, "Y": inverted_net}, f"not {net}")
                source = inverted_net
            inputs.append(source)
        if len(inputs) > 1:
            product_net = self.new_net()
            pins = dict(zip("ABCD", inputs))
            pins["Y"] = product_net
            self.new_cell(self.args.and_cells[len(inputs) - 2], pins, "term")
        else:
            product_net = inputs[0]
        if outer:
            inverted_net = self.new_net()
            self.new_cell(self.args.inverter, {"A": product_net, "Y": inverted_net}, "term")
            product_net = inverted_net
        result = self.new_net()
        master = self.args.or_cell if mode == "or" else self.args.and_cells[0]
        self.new_cell(master, {"A": old_net, "B": product_net, "Y": result}, f"{mode} term")
        self.net_of[d_net] = result
        return mode, cost

    def new_net(self):
        self.count += 1
        name = f"{self.args.prefix}n{self.count}"
        self.nets_added.append(name)
        return name

    def new_cell(self, master, pins, origin):
        name = f"{self.args.prefix}{len(self.cells_added) + 1}"
        self.cells_added.append((name, master, pins, origin))
        return name

    def build(self, net, flops):
        """The old or new net that carries this new net's function."""
        if net in self.net_of:
            return self.net_of[net]
        if net.startswith("<const"):
            raise PatchError(f"a constant reaches the patch at {net}; the patch has no tie cell")
        self.cost(net)
        found = self.matched.get(net)
        gate = self.new.gate(net)
        if found and found[0] == "<new>":
            inst = self.new.driver[net][0]
            if inst not in flops:
                raise PatchError(f"{inst} is missing in the routed design and is not a register")
            result = flops[inst]
        elif found and not found[1]:
            result = found[0]
        elif found and (self.copies[net] is None or self.copies[net] > 1):
            result = self.new_net()
            self.new_cell(self.args.inverter, {"A": found[0], "Y": result}, f"not {found[0]}")
        else:
            inst, pin = gate
            master, pins = self.new.netlist.insts[inst]
            cell = self.cells[master]
            if identity_cell(cell, pin):
                result = self.build(self.new.gate_inputs(net)[0], flops)
            else:
                connections = {}
                for name in sorted(variables(cell.functions[pin])):
                    connections[name] = self.build(pins[name], flops)
                result = self.new_net()
                connections[pin] = result
                self.new_cell(master, connections, inst)
        self.net_of[net] = result
        return result


def changed_ends(new, old, ends_new, ends_old, sim, values_new, values_old, prover, structure, ids_new, ids_old):
    changed = []
    added = []
    unchecked = []
    for key in sorted(ends_new):
        if key not in ends_old:
            added.append(key)
            continue
        if structure.end(new, ends_new[key], ids_new) == structure.end(old, ends_old[key], ids_old):
            continue
        first = sim.end_value(new, ends_new[key], values_new)
        second = sim.end_value(old, ends_old[key], values_old)
        if first != second:
            changed.append((key, "simulation"))
        elif not prover.equal(structure.end(new, ends_new[key], ids_new), structure.end(old, ends_old[key], ids_old)):
            changed.append((key, "solver"))
    missing = sorted(set(ends_old) - set(ends_new))
    return changed, added, missing


def register_of(key):
    return key.rsplit("/", 1)[0]


def sweep(old, removed_pins, added_loads):
    """Logic left without a load once the old D nets are cut off, as cells and nets."""
    loads = {net: set(items) for net, items in old.loads.items()}
    for net, item in removed_pins:
        loads.get(net, set()).discard(item)
    for net in added_loads:
        loads.setdefault(net, set()).add(("<patch>", net))
    removed = []
    dead_nets = []
    queue = [net for net, _ in removed_pins]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in old.netlist.ports:
            continue
        inst, pin = old.driver.get(net, (None, None))
        if inst is None or inst == "<port>" or old.kind[inst] != "logic" or inst in removed:
            continue
        cell = old.cells[old.master(inst)]
        outputs = [old.pins(inst)[name] for name in cell.outputs() if name in old.pins(inst)]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(inst)
        dead_nets.extend(outputs)
        for input_pin, input_net in old.pins(inst).items():
            if cell.directions.get(input_pin) == "input":
                loads.get(input_net, set()).discard((inst, input_pin))
                queue.append(input_net)
    return removed, dead_nets


def tcl_name(name):
    if re.search(r"[\s{}\\]", name):
        raise PatchError(f"name {name} cannot be written to Tcl")
    return "{" + name + "}" if re.search(r"[\[\]$;\"]", name) else name


def main():
    parser = argparse.ArgumentParser(description="derive the netlist edits that take a routed design to a new synthesis")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed start design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("MODULE", "VERILOG"),
                        help="a hardened block and the Verilog view that declares its ports")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--skip-port", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--physical", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--and-cells", nargs=3, required=True, metavar=("AND2", "AND3", "AND4"))
    parser.add_argument("--or-cell", required=True)
    parser.add_argument("--care-models", type=int, default=8)
    parser.add_argument("--buffer", required=True, help="buffer between a routed net and its new loads")
    parser.add_argument("--prefix", default="eco_mask_")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--solver", default="z3 -in -smt2")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    log = open(os.path.join(args.out, "patch.log"), "w")

    def note(text):
        print(text)
        log.write(text + "\n")
        log.flush()

    cells = read_liberty(args.liberty)
    macros = {module: read_port_ranges(path, module) for module, path in args.macro}
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    new = Design(read_verilog(args.new, args.top, macros, "new"), cells, macros, held, args.physical)
    old = Design(read_verilog(args.old, args.top, macros, "old"), cells, macros, held, args.physical)
    for port in held:
        if port not in new.netlist.ports or port not in old.netlist.ports:
            raise PatchError(f"held port {port} is missing")
    note(f"read {len(new.netlist.insts)} new and {len(old.netlist.insts)} routed instances, "
         f"{len(cells)} cells ({time.time() - started:.1f} s)")

    simulator = Simulator(args.width, args.seed)
    values_new = simulator.run(new)
    values_old = simulator.run(old)
    keys = collections.Counter(simulator.inputs.values())
    clashes = [value for value, count in keys.items() if count > 1]
    if clashes:
        raise PatchError(f"{len(clashes)} shared inputs drew the same signature")
    note(f"simulated {args.width} patterns over {len(simulator.inputs)} shared inputs ({time.time() - started:.1f} s)")

    structure = Structure()
    prover = Prover(structure, args.solver.split(), args.timeout_ms)
    ends_new = new.end_points(args.skip_port)
    ends_old = old.end_points(args.skip_port)
    ids_new = structure.run(new, new.order())
    ids_old, merged = merge(structure, old, prover, simulator, values_old, ids_new, values_new)
    note(f"{merged} routed nets proven equal to new ones that differ in structure "
         f"({prover.queries} solver queries, {time.time() - started:.1f} s)")
    changed, added, missing = changed_ends(new, old, ends_new, ends_old, simulator, values_new, values_old, prover,
                                           structure, ids_new, ids_old)
    if missing:
        raise PatchError(f"{len(missing)} end points of the routed design are missing in the new netlist: "
                         f"{' '.join(missing[:10])}")
    for key, _ in changed:
        if key.startswith("port:") or new.kind.get(register_of(key)) != "flop":
            raise PatchError(f"the change reaches {key}, which is not a register")
    for key in added:
        if key.startswith("port:") or new.kind.get(register_of(key)) != "flop":
            raise PatchError(f"new end point {key} is not a register")
    note(f"compared {len(ends_new)} end points: {len(changed)} changed, {len(added)} new "
         f"({prover.queries} solver queries, {time.time() - started:.1f} s)")

    patch = Patch(args, cells, new, old, prover, values_new, values_old, simulator, structure, ids_new, ids_old)

    # new registers: scan flops on the clock net of a register that shares their clock
    flops = {}
    flop_cells = []
    for key in added:
        inst = register_of(key)
        master, pins = new.netlist.insts[inst]
        if "CLK" not in pins or "D" not in pins:
            raise PatchError(f"new register {inst} ({master}) has no CLK or D pin")
        clock_nets = collections.Counter()
        for other, _ in new.loads[pins["CLK"]]:
            if other in old.netlist.insts and other != inst:
                clock_nets[old.pins(other).get("CLK")] += 1
        if not clock_nets:
            raise PatchError(f"no routed register shares the clock of {inst}")
        clock_net = sorted(clock_nets.items(), key=lambda item: (-item[1], item[0]))[0][0]
        flops[inst] = patch.new_net()
        flop_cells.append((inst, clock_net, pins["D"]))

    # the changed registers' cones, cut where the routed design already has the function
    reconnect = []
    removed_pins = []
    added_loads = []
    def head(inst):
        # hold buffers ahead of D stay; the chain is cut at its head
        at_inst, at_pin = inst, "D"
        while True:
            net = old.pins(at_inst)[at_pin]
            driver, driver_pin = old.driver[net]
            if driver == "<port>" or old.kind[driver] != "logic" or len(old.loads[net]) != 1 or \
                    net in old.netlist.ports or not identity_cell(cells[old.master(driver)], driver_pin):
                return at_inst, at_pin, net
            at_inst, at_pin = driver, [pin for pin in old.pins(driver) if pin != driver_pin][0]

    for inst, clock_net, d_net in flop_cells:
        patch.build(d_net, flops)
    for key, _ in changed:
        if "D" not in old.pins(register_of(key)):
            raise PatchError(f"routed register {register_of(key)} has no D pin")

    # inputs that show each change, for the search of added terms
    differences = []
    for key, _ in changed:
        inst = register_of(key)
        d_net = new.pins(inst)["D"]
        old_net = head(inst)[2]
        structure_diff = structure.canon(("xor", ("var", "a"), ("var", "b")),
                                         {"a": ids_new[d_net], "b": ids_old[old_net]})
        differences.extend(prover.models(structure_diff, args.care_models))
    care_sim = PatternSimulator(differences, args.seed + ":care")
    care = ([(simulator, simulator), (care_sim, care_sim)],
            [(values_new, values_old), (care_sim.run(new), care_sim.run(old))])
    cone_new = set()
    for inst in [item[0] for item in flop_cells] + [register_of(key) for key, _ in changed]:
        stack = [new.pins(inst)["D"]]
        while stack:
            net = stack.pop()
            if net not in cone_new:
                cone_new.add(net)
                stack.extend(new.gate_inputs(net))
    cone_old = set()
    for key, _ in changed:
        stack = [head(register_of(key))[2]]
        while stack:
            net = stack.pop()
            if net not in cone_old:
                cone_old.add(net)
                stack.extend(old.gate_inputs(net))
    pool = []
    seen = set()
    masks = [pair[0].mask for pair in care[0]]
    for kind, design, nets, ids in (("old", old, cone_old, ids_old), ("new", new, cone_new, ids_new)):
        for net in sorted(nets):
            if net.startswith("<const"):
                continue
            item_kind, item_net, cost = kind, net, 0
            if kind == "new":
                found = patch.match(net)
                if found and not found[1] and found[0] != "<new>":
                    item_kind, item_net = "old", found[0]
                else:
                    cost = patch.cost(net)
            signature = tuple(pair[0 if kind == "new" else 1][net] for pair in care[1])
            for inverted in (False, True):
                item_signature = tuple((value ^ mask) & mask if inverted else value
                                       for value, mask in zip(signature, masks))
                node = structure.canon(("not", ("var", "a")), {"a": ids[net]}) if inverted else ids[net]
                if node in seen:
                    continue
                seen.add(node)
                pool.append((cost + inverted, node, item_signature, (item_kind, item_net, inverted)))
    terms = {}
    for key, _ in changed:
        inst = register_of(key)
        d_net = new.pins(inst)["D"]
        patch.cost(d_net)
        found = patch.add_terms(d_net, head(inst)[2], flops, pool, care)
        if found:
            terms[inst] = found
        else:
            patch.build(d_net, flops)
    note(f"added terms on {len(terms)} of {len(changed)} changed registers "
         f"({', '.join(f'{inst} {mode} {cost}' for inst, (mode, cost) in sorted(terms.items()))})")
    for inst, clock_net, d_net in flop_cells:
        patch.cells_added.append((inst, args.scan_flop, {"D": patch.net_of[d_net], "QN": flops[inst],
                                                         "CLK": clock_net}, "register"))
    for key, how in changed:
        inst = register_of(key)
        target = patch.net_of[new.pins(inst)["D"]]
        at_inst, at_pin, old_net = head(inst)
        reconnect.append((inst, at_inst, at_pin, old_net, target, how))
        removed_pins.append((old_net, (at_inst, at_pin)))

    # Equal new gates are merged, and a routed net that feeds several new gates feeds them through
    # one buffer, so that the nets of the frozen logic gain at most one load each. Their timing and
    # their wire fit then stay close to the start's.
    renamed = {}
    while True:
        seen = {}
        merged_here = False
        kept = []
        for name, master, pins, origin in patch.cells_added:
            pins = {pin: renamed.get(net, net) for pin, net in pins.items()}
            if master == args.scan_flop:
                kept.append((name, master, pins, origin))
                continue
            outputs = [pin for pin in pins if cells[master].directions.get(pin) == "output"]
            inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in outputs))
            signature = (master, inputs)
            if signature in seen and len(outputs) == 1:
                renamed[pins[outputs[0]]] = seen[signature]
                merged_here = True
                continue
            if len(outputs) == 1:
                seen[signature] = pins[outputs[0]]
            kept.append((name, master, pins, origin))
        patch.cells_added = kept
        if not merged_here:
            break
    reconnect = [(inst, at_inst, at_pin, old_net, renamed.get(target, target), how)
                 for inst, at_inst, at_pin, old_net, target, how in reconnect]
    patch.nets_added = [net for net in patch.nets_added if net not in renamed]
    new_loads = collections.defaultdict(list)
    for index, (name, master, pins, origin) in enumerate(patch.cells_added):
        for pin, net in pins.items():
            if pin == "CLK" or net.startswith(args.prefix) or cells[master].directions.get(pin) != "input":
                continue
            new_loads[net].append((index, pin))
    for net, loads in sorted(new_loads.items()):
        if len(loads) < 2:
            continue
        buffered = patch.new_net()
        patch.new_cell(args.buffer, {"A": net, "Y": buffered}, f"loads of {net}")
        for index, pin in loads:
            name, master, pins, origin = patch.cells_added[index]
            pins = dict(pins)
            pins[pin] = buffered
            patch.cells_added[index] = (name, master, pins, origin)
    for name, master, pins, origin in patch.cells_added:
        for pin, net in pins.items():
            if not net.startswith(args.prefix) and cells[master].directions.get(pin) == "input":
                added_loads.append(net)
    for _, _, _, _, target, _ in reconnect:
        if not target.startswith(args.prefix):
            added_loads.append(target)
    removed, dead_nets = sweep(old, removed_pins, added_loads)
    note(f"patch: {len(patch.cells_added)} cells added, {len(removed)} removed, {len(reconnect)} pins reconnected; "
         f"{patch.proved} cut points proven, {patch.disproved} signature matches disproved")

    # the patched design must equal the new netlist at every end point
    patched = Netlist("patched")
    patched.ports = dict(old.netlist.ports)
    for name in old.netlist.order:
        if name not in removed:
            master, pins = old.netlist.insts[name]
            patched.add(name, master, dict(pins))
    for _, at_inst, at_pin, _, target, _ in reconnect:
        patched.insts[at_inst][1][at_pin] = target
    for name, master, pins, _ in patch.cells_added:
        pins = dict(pins)
        for pin in ("SE", "SI"):
            if master == args.scan_flop and pin in cells[master].directions:
                pins[pin] = "<const0>"
        patched.add(name, master, pins)
    check = Design(patched, cells, macros, held, args.physical)
    check_sim = Simulator(args.width, args.seed + ":check")
    values_check = check_sim.run(check)
    values_new_check = check_sim.run(new)
    ends_check = check.end_points(args.skip_port)
    checker = Prover(structure, args.solver.split(), args.timeout_ms)
    ids_check, _ = merge(structure, check, checker, check_sim, values_check, ids_new, values_new_check)
    failures = []
    proven = 0
    touched = set(patch.nets_added) | {target for *_, target, _ in reconnect}
    cone = set()
    for net in check.order():
        if net in touched or any(input_net in cone for input_net in check.gate_inputs(net)):
            cone.add(net)
    for key, end in ends_new.items():
        if key not in ends_check:
            failures.append(f"{key} missing")
            continue
        first = check_sim.end_value(new, end, values_new_check)
        second = check_sim.end_value(check, ends_check[key], values_check)
        if first != second:
            failures.append(f"{key} differs in simulation")
            continue
        end_check = ends_check[key]
        if end_check[0] == "next":
            inputs = check.pins(end_check[1]).values()
        else:
            inputs = [end_check[1]]
        if any(net in cone for net in inputs):
            proven += 1
            if structure.end(new, end, ids_new) == structure.end(check, end_check, ids_check):
                continue
            if not checker.equal(structure.end(new, end, ids_new), structure.end(check, end_check, ids_check)):
                failures.append(f"{key} differs for the solver")
    if failures:
        raise PatchError(f"the patched design differs from the new netlist: {'; '.join(failures[:10])}")
    note(f"check: {len(ends_new)} end points agree in simulation, {proven} patched ones proven equal")
    prover.close()
    checker.close()

    # outputs
    lines = []
    for net in patch.nets_added:
        lines.append(f"eco_net {tcl_name(net)}")
    for name, master, pins, origin in patch.cells_added:
        connections = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell {tcl_name(name)} {master} {{{connections}}}")
    for inst, at_inst, at_pin, old_net, target, how in reconnect:
        lines.append(f"eco_connect {tcl_name(at_inst)} {at_pin} {tcl_name(target)}")
    for inst in removed:
        lines.append(f"eco_remove {tcl_name(inst)}")
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "cells_added.txt"), "w") as handle:
        for name, master, pins, origin in patch.cells_added:
            handle.write(f"{name} {master} {origin}\n")
    with open(os.path.join(args.out, "cells_removed.txt"), "w") as handle:
        for inst in removed:
            handle.write(f"{inst} {old.master(inst)}\n")
    with open(os.path.join(args.out, "registers.txt"), "w") as handle:
        for inst, clock_net, d_net in flop_cells:
            handle.write(f"{inst} new clock {clock_net}\n")
        for inst, at_inst, at_pin, old_net, target, how in reconnect:
            handle.write(f"{inst} changed ({how}) {at_inst}/{at_pin} from {old_net} to {target}\n")
    nets = set(patch.nets_added) | set(dead_nets) | set(added_loads)
    for _, _, _, old_net, target, _ in reconnect:
        nets.update((old_net, target))
    with open(os.path.join(args.out, "nets.txt"), "w") as handle:
        for net in sorted(nets):
            state = "new" if net in patch.nets_added else "removed" if net in dead_nets else "touched"
            handle.write(f"{net} {state}\n")
    note(f"wrote {args.out}: {len(lines)} edits, {len(nets)} nets ({time.time() - started:.1f} s)")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
