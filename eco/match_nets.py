#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# match_nets.py : gate nets that carry given RTL signals
# -----------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

REGISTER_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
BIT_SELECT = re.compile(r"^(.*)\[(\d+)\]$")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
LIBERTY_TOKEN = re.compile(
    r"\b(?P<kind>cell|pin|bus|ff|latch|statetable|type)\s*\((?P<arguments>[^)]*)\)\s*\{"
    r"|(?P<open>\{)|(?P<close>\})"
    r"|\b(?P<attribute>direction|function|state_function|next_state|bus_type|bit_from|bit_to)"
    r"\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*);")
SCAN_ENABLE_PINS = {"SE"}
NO_OUTPUT_CELLS = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair"}
LOW_ACTIVITY = 32
BLOCK = 64
WEIGHTS = ((None, 1), (None, 1), (None, 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3))


class MatchError(Exception):
    pass


def fail(message):
    raise MatchError(message)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# =============================================================================
# Liberty functions
# =============================================================================

def parse_function(text, variables):
    """Liberty expression to a Python expression over bit vectors (M all ones)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else fail("function %r ends early" % text)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail("function %r: unbalanced parentheses" % text)
            result = inner
        elif token == "!":
            result = "(%s ^ M)" % primary()
            return result
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.match(r"[A-Za-z_]", token):
            if token not in variables:
                variables[token] = "v%d" % len(variables)
            result = variables[token]
        else:
            fail("function %r: unexpected %r" % (text, token))
        while peek() == "'":
            take()
            result = "(%s ^ M)" % result
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, conjunction())
        return result

    expression = disjunction()
    if peek() is not None:
        fail("function %r: trailing %r" % (text, peek()))
    return expression


def compile_function(text, pins):
    """Callable f(M, *pin values) and the pins it reads, in order."""
    variables = {}
    expression = parse_function(text, variables)
    unknown = [name for name in variables if name not in pins]
    if unknown:
        fail("function %r names %s, which is no input pin" % (text, ", ".join(unknown)))
    order = list(variables)
    arguments = ", ".join(["M"] + [variables[name] for name in order])
    return eval("lambda %s: %s" % (arguments, expression)), order


class CellModel:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.clock_outputs = set()
        self.state = None
        self.opaque = False
        self.outputs = {}

    def bits(self, pin):
        """Bit names of a pin, most significant first."""
        if pin in self.buses:
            first, last = self.buses[pin]
            step = -1 if first >= last else 1
            return ["%s[%d]" % (pin, bit) for bit in range(first, last + step, step)]
        return [pin]

    def direction(self, bit):
        if bit in self.directions:
            return self.directions[bit]
        return self.directions.get(BIT_SELECT.sub(r"\1", bit))


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        types = {}
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                stack.append((None, None))
                continue
            if match.group("close"):
                if not stack:
                    fail("%s: unbalanced braces" % path)
                kind, name = stack.pop()
                if kind == "cell":
                    cell = None
                continue
            if match.group("kind"):
                kind = match.group("kind")
                arguments = match.group("arguments").strip().strip('"')
                stack.append((kind, arguments))
                if kind == "cell":
                    cell = None
                    if wanted is None or arguments in wanted:
                        cell = cells.setdefault(arguments, CellModel(arguments))
                elif cell and kind == "ff":
                    names = [name.strip().strip('"') for name in arguments.split(",")]
                    cell.state = {"variables": names, "next_state": None}
                elif cell and kind in ("latch", "statetable"):
                    cell.opaque = True
                continue
            attribute = match.group("attribute")
            value = match.group("value").strip().strip('"')
            group = next(((kind, name) for kind, name in reversed(stack) if kind), (None, None))
            kind, name = group
            if kind == "type" and attribute in ("bit_from", "bit_to"):
                types.setdefault(name, {})[attribute] = int(value)
            if not cell:
                continue
            if kind in ("pin", "bus"):
                if attribute == "direction":
                    cell.directions[name] = value
                elif attribute == "function":
                    cell.functions[name] = value
                elif attribute == "state_function":
                    cell.clock_outputs.add(name)
                elif attribute == "bus_type" and kind == "bus":
                    if value not in types or len(types[value]) != 2:
                        fail("%s: bus type %s of %s/%s is not defined" % (path, value, cell.name, name))
                    cell.buses[name] = (types[value]["bit_from"], types[value]["bit_to"])
            elif kind == "ff" and attribute == "next_state":
                cell.state["next_state"] = value
        if stack:
            fail("%s: unbalanced braces" % path)
    for cell in cells.values():
        classify_outputs(cell)
    return cells


def classify_outputs(cell):
    """Sort each output into logic, register state, clock or macro output."""
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    state_variables = set(cell.state["variables"]) if cell.state else set()
    for pin, direction in cell.directions.items():
        if direction != "output":
            continue
        text = cell.functions.get(pin)
        if pin in cell.clock_outputs or cell.opaque:
            kind = ("clock", None)
        elif text is None:
            kind = ("macro", None)
        elif state_variables and set(re.findall(r"[A-Za-z_]\w*", text)) <= state_variables:
            kind = ("register", state_polarity(cell, text))
        else:
            kind = ("logic", compile_function(text, inputs))
        for bit in cell.bits(pin):
            cell.outputs[bit] = kind


def state_polarity(cell, text):
    """True where the output shows the captured D, False for its complement."""
    first, second = cell.state["variables"]
    next_state = cell.state["next_state"]
    if next_state is None or "D" not in cell.directions:
        fail("%s: no next_state on D" % cell.name)
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    capture, capture_order = compile_function(next_state, inputs)
    others = [pin for pin in capture_order if pin != "D" and pin not in SCAN_ENABLE_PINS]
    stored = set()
    for combination in range(1 << (len(others) + 1)):
        values = {pin: (combination >> index) & 1 for index, pin in enumerate(others)}
        values["D"] = (combination >> len(others)) & 1
        for pin in SCAN_ENABLE_PINS:
            values[pin] = 0
        state = capture(1, *[values[pin] for pin in capture_order])
        stored.add(state == values["D"])
    if len(stored) != 1:
        fail("%s: next state %r is no plain copy of D" % (cell.name, next_state))
    output, output_order = compile_function(text, [first, second])
    shown = set()
    for state in (0, 1):
        values = {first: state, second: 1 - state}
        shown.add(output(1, *[values[pin] for pin in output_order]) == state)
    if len(shown) != 1:
        fail("%s: output function %r" % (cell.name, text))
    return stored.pop() == shown.pop()


# =============================================================================
# Shared stimulus
# =============================================================================

class Stimulus:
    """Random vectors by source name, equal on both sides for equal names."""

    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.cache = {}
        self.fresh_count = 0

    def vector(self, key):
        if key not in self.cache:
            self.cache[key] = self.draw(random.Random("%s/%r" % (self.seed, key)))
        return self.cache[key]

    def fresh(self):
        self.fresh_count += 1
        return self.draw(random.Random("%s/fresh/%d" % (self.seed, self.fresh_count)))

    def draw(self, generator):
        # Three blocks in seven are uniform and the others lean towards 0 or
        # 1, so that wide AND and OR terms see both values.
        vector = 0
        for start in range(0, self.patterns, BLOCK):
            operation, count = generator.choice(WEIGHTS)
            block = generator.getrandbits(BLOCK)
            for _ in range(count - 1):
                word = generator.getrandbits(BLOCK)
                block = block & word if operation == "and" else block | word
            vector |= block << start
        return vector & self.mask


# =============================================================================
# Evaluation
# =============================================================================

class Graph:
    """Nets with a preset source vector or a driving function."""

    def __init__(self, side):
        self.side = side
        self.logic = {}
        self.values = {}
        self.unmatched = {}
        self.dont_care = set()

    def source(self, net, vector, unmatched=None):
        self.values[net] = vector
        if unmatched:
            self.unmatched[net] = unmatched

    def undefined(self, net, stimulus):
        """An undriven or undefined bit, which synthesis was free to choose."""
        self.values[net] = stimulus.fresh()
        self.dont_care.add(net)

    def evaluate(self, roots, stimulus):
        values = self.values
        mask = stimulus.mask
        for root in roots:
            stack = [root]
            pending = set()
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver = self.logic.get(net)
                if driver is None:
                    self.undefined(net, stimulus)
                    stack.pop()
                    continue
                function, inputs = driver
                missing = [bit for bit in inputs if bit not in values]
                if missing:
                    if net in pending:
                        fail("%s: combinational loop through %s" % (self.side, net))
                    pending.add(net)
                    stack.extend(missing)
                    continue
                values[net] = function(mask, *[values[bit] for bit in inputs])
                stack.pop()

    def cone_sources(self, root):
        """Nets without a driving function in the fan-in of a net."""
        seen = {root}
        stack = [root]
        sources = set()
        while stack:
            net = stack.pop()
            driver = self.logic.get(net)
            if driver is None:
                sources.add(net)
                continue
            for bit in driver[1]:
                if bit not in seen:
                    seen.add(bit)
                    stack.append(bit)
        return sources


# =============================================================================
# Gate netlist
# =============================================================================

def constant_bits(token):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    if any(character in "xz" for character in digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class GateNetlist:
    def __init__(self, path):
        self.path = path
        self.instances = []
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.aliases = {}
        self.read()

    def read(self):
        text = open(self.path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = 0
        for statement in text.split(";"):
            tokens = VERILOG_TOKEN.findall(statement)
            while tokens and tokens[0] == "endmodule":
                tokens = tokens[1:]
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    fail("%s: more than one module, a flat netlist is needed" % self.path)
            elif head in ("input", "output", "inout", "wire"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                split = tokens.index("=")
                for target, source in zip(self.bits(tokens[1:split]), self.bits(tokens[split + 1:])):
                    self.aliases[target] = source
            elif len(tokens) > 2:
                self.instances.append((head, plain(tokens[1]), self.connections(tokens[2:])))
            else:
                fail("%s: cannot read statement %s" % (self.path, " ".join(tokens[:8])))

    def declare(self, head, tokens):
        vector = None
        if tokens and tokens[0] == "[":
            vector = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            if vector:
                self.vectors[plain(token)] = vector
            if head == "input":
                self.inputs.extend(self.bits([token]))
            elif head == "output":
                self.outputs.extend(self.bits([token]))
            elif head == "inout":
                fail("%s: inout port %s" % (self.path, plain(token)))

    def bits(self, tokens):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                bits.extend(constant_bits(token))
                position += 1
                continue
            name = plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                    position += 6
                else:
                    bits.append("%s[%s]" % (name, tokens[position + 2]))
                    position += 4
                continue
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def connections(self, tokens):
        result = {}
        if tokens[:1] != ["("]:
            fail("%s: instance without connections near %s" % (self.path, " ".join(tokens[:6])))
        position = 1
        while position < len(tokens):
            if tokens[position] == ".":
                pin = plain(tokens[position + 1])
                depth = 0
                end = position + 3
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                result[pin] = self.bits(tokens[position + 3:end])
                position = end + 1
            elif tokens[position] in (",", ")"):
                position += 1
            else:
                fail("%s: positional connection near %s" % (self.path, tokens[position]))
        return result

    def resolve(self, net):
        for _ in range(1000):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        fail("%s: assignment loop at %s" % (self.path, net))

    def index(self, cells):
        """Pin bits of every instance, and the driver and load count of every net."""
        self.cells = cells
        self.pins = []
        self.driver = {}
        self.loads = defaultdict(int)
        for port in self.inputs:
            self.driver[port] = ("input port", port, None)
        for master, name, connections in self.instances:
            if master not in cells:
                fail("%s: no Liberty cell %s (instance %s)" % (self.path, master, name))
            model = cells[master]
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                names = model.bits(pin)
                if len(names) != len(bits):
                    fail("%s: %d bits on %s/%s, %s has %d" % (self.path, len(bits), name, pin, master, len(names)))
                for bit_name, bit in zip(names, bits):
                    if model.direction(bit_name) is None:
                        fail("%s: %s has no pin %s" % (self.path, master, bit_name))
                    pins[bit_name] = self.resolve(bit)
            for bit_name, net in pins.items():
                if model.direction(bit_name) == "output":
                    if net in self.driver:
                        fail("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (name, bit_name, master)
                else:
                    self.loads[net] += 1
            self.pins.append((master, name, pins))
        for port in self.outputs:
            self.loads[self.resolve(port)] += 1

    def registers(self):
        """Register bit name and polarity of each flop output net."""
        found = {}
        for master, name, pins in self.pins:
            for pin, (kind, polarity) in self.cells[master].outputs.items():
                if kind == "register" and pin in pins:
                    match = REGISTER_SUFFIX.match(name)
                    # Flops of kept modules carry a slash before their own name
                    base = (match.group(1) if match else name).replace("/", ".")
                    found[pins[pin]] = (base, polarity, name)
        return found

    def macros(self):
        return {name for master, name, _ in self.pins
                if any(kind == "macro" for kind, _ in self.cells[master].outputs.values())}

    def describe(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "constant" if net.startswith("1'b") else "undriven"
        name, pin, master = driver
        if master is None:
            return "input port %s" % pin
        return "%s %s/%s" % (master, name, pin)


# =============================================================================
# RTL netlist
# =============================================================================

RTL_GATES = {
    "$_BUF_":    (("A",),                lambda M, a: a),
    "$_NOT_":    (("A",),                lambda M, a: a ^ M),
    "$_AND_":    (("A", "B"),            lambda M, a, b: a & b),
    "$_NAND_":   (("A", "B"),            lambda M, a, b: (a & b) ^ M),
    "$_OR_":     (("A", "B"),            lambda M, a, b: a | b),
    "$_NOR_":    (("A", "B"),            lambda M, a, b: (a | b) ^ M),
    "$_XOR_":    (("A", "B"),            lambda M, a, b: a ^ b),
    "$_XNOR_":   (("A", "B"),            lambda M, a, b: a ^ b ^ M),
    "$_ANDNOT_": (("A", "B"),            lambda M, a, b: a & (b ^ M)),
    "$_ORNOT_":  (("A", "B"),            lambda M, a, b: a | (b ^ M)),
    "$_MUX_":    (("A", "B", "S"),       lambda M, a, b, s: (a & (s ^ M)) | (b & s)),
    "$_NMUX_":   (("A", "B", "S"),       lambda M, a, b, s: ((a & (s ^ M)) | (b & s)) ^ M),
    "$_AOI3_":   (("A", "B", "C"),       lambda M, a, b, c: ((a & b) | c) ^ M),
    "$_OAI3_":   (("A", "B", "C"),       lambda M, a, b, c: ((a | b) & c) ^ M),
    "$_AOI4_":   (("A", "B", "C", "D"),  lambda M, a, b, c, d: ((a & b) | (c & d)) ^ M),
    "$_OAI4_":   (("A", "B", "C", "D"),  lambda M, a, b, c, d: ((a | b) & (c | d)) ^ M),
}
RTL_STATE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR)_")


def rtl_net(bit):
    return bit if isinstance(bit, int) else "const_" + bit


class RtlNetlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0")]
            if len(tops) != 1:
                fail("%s: no single top module, give --top" % path)
            top = tops[0]
        if top not in modules:
            fail("%s: no module %s" % (path, top))
        module = modules[top]
        self.path = path
        self.cells = module["cells"]

        # Names of every bit
        self.wires = {}
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            if net.get("upto", 0):
                indices = [offset + len(bits) - 1 - position for position in range(len(bits))]
            else:
                indices = [offset + position for position in range(len(bits))]
            self.wires[name] = dict(zip(indices, bits))
            if net.get("hide_name"):
                continue
            for index, bit in zip(indices, bits):
                if isinstance(bit, int):
                    if len(bits) == 1:
                        self.names[bit].append(name)
                    self.names[bit].append("%s[%d]" % (name, index))

        # Port bits named as in a netlist
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            wire = self.wires.get(name, dict(enumerate(port["bits"])))
            for index, bit in wire.items():
                label = name if len(wire) == 1 else "%s[%d]" % (name, index)
                self.inputs[label] = bit

    def bit(self, signal):
        """Net of a signal bit, given as a wire name or a bit of one."""
        if signal in self.wires and len(self.wires[signal]) == 1:
            return rtl_net(next(iter(self.wires[signal].values())))
        match = BIT_SELECT.match(signal)
        if match and match.group(1) in self.wires and int(match.group(2)) in self.wires[match.group(1)]:
            return rtl_net(self.wires[match.group(1)][int(match.group(2))])
        if signal in self.wires:
            fail("%s is %d bits wide, give one bit as %s[N]" % (signal, len(self.wires[signal]), signal))
        fail("%s: no signal %s" % (self.path, signal))

    def name(self, bit):
        return self.names[bit][0] if self.names.get(bit) else "$%s" % bit

    def registers(self):
        return {cell["connections"]["Q"][0]: name for name, cell in self.cells.items() if RTL_STATE.match(cell["type"])}

    def macros(self, cells):
        return {name for name, cell in self.cells.items() if cell["type"] in cells
                and any(kind == "macro" for kind, _ in cells[cell["type"]].outputs.values())}


# =============================================================================
# Matching
# =============================================================================

def match_registers(rtl, rtl_registers, gate_registers):
    """Shared stimulus key of each matched register bit on both sides."""
    by_name = defaultdict(set)
    for bit in rtl_registers:
        for name in rtl.names.get(bit, []):
            by_name[name].add(bit)
    ambiguous = sorted(name for name, bits in by_name.items() if len(bits) > 1)
    rtl_keys = {}
    gate_keys = {}
    gate_unmatched = []
    for net, (name, _, instance) in sorted(gate_registers.items()):
        bits = by_name.get(name, set())
        if len(bits) != 1:
            gate_unmatched.append(instance)
            continue
        bit = next(iter(bits))
        rtl_keys.setdefault(bit, ("register", name))
        gate_keys[net] = rtl_keys[bit]
    rtl_unmatched = sorted(rtl.name(bit) for bit in rtl_registers if bit not in rtl_keys)
    return rtl_keys, gate_keys, rtl_unmatched, gate_unmatched, ambiguous


def build_rtl_graph(rtl, cells, stimulus, rtl_keys, gate_inputs, gate_macros, ties):
    graph = Graph("RTL")
    graph.source("const_0", 0)
    graph.source("const_1", stimulus.mask)
    graph.undefined("const_x", stimulus)
    graph.undefined("const_z", stimulus)

    # Cells
    for name, cell in rtl.cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in RTL_GATES:
            pins, function = RTL_GATES[kind]
            graph.logic[rtl_net(connections["Y"][0])] = (function, [rtl_net(connections[pin][0]) for pin in pins])
        elif RTL_STATE.match(kind):
            bit = connections["Q"][0]
            if bit in rtl_keys:
                graph.source(bit, stimulus.vector(rtl_keys[bit]))
            else:
                graph.source(bit, stimulus.fresh(), "unmatched register %s" % rtl.name(bit))
        elif kind in cells:
            model = cells[kind]
            pins = {}
            for pin, bits in connections.items():
                names = model.bits(pin)
                if len(names) != len(bits):
                    fail("RTL: %d bits on %s/%s, %s has %d" % (len(bits), name, pin, kind, len(names)))
                pins.update(zip(reversed(names), (rtl_net(bit) for bit in bits)))
            for pin, (output, detail) in model.outputs.items():
                if pin not in pins:
                    continue
                if output == "logic":
                    function, order = detail
                    graph.logic[pins[pin]] = (function, [pins[input_pin] for input_pin in order])
                elif output == "macro" and name in gate_macros:
                    graph.source(pins[pin], stimulus.vector(("macro", name, pin)))
                else:
                    graph.source(pins[pin], stimulus.fresh(), "%s output %s/%s" % (output, name, pin))
        elif kind not in NO_OUTPUT_CELLS:
            fail("RTL: cell type %s of %s is not a fine gate, run techmap first" % (kind, name))

    # Primary inputs
    for label, bit in rtl.inputs.items():
        if not isinstance(bit, int):
            continue
        if label in ties:
            graph.source(bit, stimulus.mask if ties[label] else 0)
        elif label in gate_inputs:
            graph.source(bit, stimulus.vector(("port", label)))
        else:
            graph.source(bit, stimulus.fresh(), "input %s not in the netlist" % label)
    return graph


def build_gate_graph(gate, stimulus, gate_keys, rtl_inputs, rtl_macros, ties):
    graph = Graph("gate")
    graph.source("1'b0", 0)
    graph.source("1'b1", stimulus.mask)
    graph.undefined("1'bx", stimulus)
    for port in gate.inputs:
        if port in ties:
            graph.source(port, stimulus.mask if ties[port] else 0)
        elif port in rtl_inputs:
            graph.source(port, stimulus.vector(("port", port)))
        else:
            graph.source(port, stimulus.fresh(), "input %s not in the RTL" % port)
    for master, name, pins in gate.pins:
        for pin, (kind, detail) in gate.cells[master].outputs.items():
            if pin not in pins:
                continue
            net = pins[pin]
            if kind == "logic":
                function, order = detail
                missing = [input_pin for input_pin in order if input_pin not in pins]
                if missing:
                    fail("%s: %s has nothing on %s" % (gate.path, name, ", ".join(missing)))
                graph.logic[net] = (function, [pins[input_pin] for input_pin in order])
            elif kind == "register":
                if net in gate_keys:
                    vector = stimulus.vector(gate_keys[net])
                    graph.source(net, vector if detail else vector ^ stimulus.mask)
                else:
                    graph.source(net, stimulus.fresh(), "unmatched register %s" % name)
            elif kind == "macro" and name in rtl_macros:
                graph.source(net, stimulus.vector(("macro", name, pin)))
            else:
                graph.source(net, stimulus.fresh(), "%s output %s/%s" % (kind, name, pin))
    return graph


def verdict(ones, patterns, matches, unmatched):
    if ones in (0, patterns):
        return "constant"
    if not matches:
        return "no match"
    if unmatched:
        return "match, but the cone reaches unmatched sources"
    if min(ones, patterns - ones) < LOW_ACTIVITY:
        return "unverified, the signal toggles too rarely to rule out chance"
    return "match"


# =============================================================================
# RTL elaboration
# =============================================================================

def elaborate(files, top, parameters, liberty, signals, work, threads):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "rtl.ys")
    output = os.path.join(work, "rtl.json")
    log = os.path.join(work, "rtl.log")
    wires = sorted({BIT_SELECT.sub(r"\1", signal) for signal in signals} | set(signals))
    lines = ["read_liberty -lib %s" % path for path in liberty]
    lines.append("read_slang -j %d --top %s %s %s" % (
        threads, top, " ".join("-G %s" % parameter for parameter in parameters), " ".join(files)))
    lines += ["hierarchy -top %s" % top, "proc", "flatten"]
    # An exact name wins in a selection, so the brackets of generate scopes
    # can stay; a look-alike that the pattern also catches only keeps a wire.
    lines += ["setattr -set keep 1 w:%s" % wire for wire in wires]
    lines += ["memory -nowiden", "techmap", "write_json %s" % output]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, YOSYS_MAX_THREADS=str(threads), TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        fail("yosys failed (exit %d), see %s\n%s" % (result.returncode, log, result.stderr[-2000:]))
    return output


# =============================================================================
# Main
# =============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Find the gate nets that carry RTL signals.")
    parser.add_argument("--netlist", required=True, help="flat gate netlist")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True,
                        help="Liberty files of the cells and macros")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl-json", help="flat netlist of fine gates from yosys")
    source.add_argument("--rtl-files", nargs="+", help="RTL sources, elaborated here with yosys")
    source.add_argument("--design", help="design.json with the RTL file list and top")
    parser.add_argument("--top", help="top module of the RTL")
    parser.add_argument("--parameter", action="append", default=[], help="top parameter NAME=VALUE")
    parser.add_argument("--signal", action="append", required=True, help="flat RTL name of one bit")
    parser.add_argument("--tie", action="append", help="input held at NAME=0 or NAME=1 (default scan_en=0)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", type=int, default=4, help="yosys threads, at most 4")
    parser.add_argument("--work-dir", help="folder of the yosys files, by default that of --output")
    parser.add_argument("--output", required=True, help="report file")
    return parser.parse_args()


def run(options):
    started = time.time()
    threads = max(1, min(options.threads, 4))
    ties = {}
    for tie in options.tie or ["scan_en=0"]:
        name, _, value = tie.partition("=")
        if value not in ("0", "1"):
            fail("--tie %s: the value must be 0 or 1" % tie)
        ties[name] = int(value)
    work = options.work_dir or os.path.dirname(os.path.abspath(options.output))

    # RTL
    top = options.top
    rtl_json = options.rtl_json
    if not rtl_json:
        files = options.rtl_files
        if options.design:
            with open(options.design) as handle:
                design = json.load(handle)
            root = os.path.dirname(os.path.abspath(options.design))
            files = [os.path.join(root, path) for path in design["files"]]
            top = top or design["top"]
        if not top:
            fail("--rtl-files needs --top")
        rtl_json = elaborate(files, top, options.parameter, options.liberty, options.signal, work, threads)
    rtl = RtlNetlist(rtl_json, top)
    targets = [(signal, rtl.bit(signal)) for signal in options.signal]
    elaborated = time.time()

    # Gate netlist and cells
    gate = GateNetlist(options.netlist)
    wanted = {master for master, _, _ in gate.instances}
    wanted |= {cell["type"] for cell in rtl.cells.values() if not cell["type"].startswith("$")}
    cells = read_liberty(options.liberty, wanted)
    gate.index(cells)
    gate_registers = gate.registers()
    read = time.time()

    # Sources shared by name
    stimulus = Stimulus(options.patterns, options.seed)
    rtl_registers = rtl.registers()
    rtl_keys, gate_keys, rtl_unmatched, gate_unmatched, ambiguous = match_registers(rtl, rtl_registers, gate_registers)
    gate_macros = gate.macros()
    rtl_macros = rtl.macros(cells)
    rtl_graph = build_rtl_graph(rtl, cells, stimulus, rtl_keys, set(gate.inputs), gate_macros, ties)
    gate_graph = build_gate_graph(gate, stimulus, gate_keys, set(rtl.inputs), rtl_macros, ties)

    # Simulation
    rtl_graph.evaluate([bit for _, bit in targets], stimulus)
    gate_graph.evaluate(list(gate_graph.logic), stimulus)
    by_vector = defaultdict(list)
    for net, vector in gate_graph.values.items():
        if net in gate.driver or net.startswith("1'b"):
            by_vector[vector].append(net)
    simulated = time.time()

    # Report
    lines = [
        "netlist    %s" % os.path.abspath(options.netlist),
        "rtl        %s" % os.path.abspath(rtl_json),
        "patterns   %d, seed %s" % (options.patterns, options.seed),
        "ties       %s" % (", ".join("%s=%d" % item for item in sorted(ties.items())) or "none"),
        "registers  %d RTL bits, %d gate flops, %d RTL bits matched by name" % (
            len(rtl_registers), len(gate_registers), len(rtl_keys)),
        "unmatched  %d RTL bits without a gate flop, %d gate flops without an RTL bit" % (
            len(rtl_unmatched), len(gate_unmatched)),
        "macros     %d RTL, %d gate, %d matched by instance name" % (
            len(rtl_macros), len(gate_macros), len(rtl_macros & gate_macros)),
        "",
    ]
    status = 0
    for signal, bit in targets:
        vector = rtl_graph.values[bit]
        ones = bin(vector).count("1")
        cone = rtl_graph.cone_sources(bit)
        unmatched = sorted(rtl_graph.unmatched[source] for source in cone if source in rtl_graph.unmatched)
        dont_care = len(cone & rtl_graph.dont_care)
        matches = [(net, "same") for net in by_vector.get(vector, [])]
        matches += [(net, "inverted") for net in by_vector.get(vector ^ stimulus.mask, [])]
        result = verdict(ones, options.patterns, matches, unmatched)
        if result != "match":
            status = 1
        lines.append("signal %s" % signal)
        lines.append("  result   %s" % result)
        lines.append("  patterns %d, signal 1 in %d" % (options.patterns, ones))
        lines += ["  unmatched source %s" % source for source in unmatched]
        if dont_care:
            lines.append("  don't-care bits %d in the cone, random on every pattern" % dont_care)
        for net, polarity in sorted(matches, key=lambda item: (item[1], item[0])):
            lines.append("  net %-44s %-8s %-64s fanout %d" % (
                net, polarity, gate.describe(net), gate.loads.get(net, 0)))
        lines.append("")
    lines.append("time       %.1f s elaboration, %.1f s reading, %.1f s simulation" % (
        elaborated - started, read - elaborated, simulated - read))
    report = "\n".join(lines)
    print(report)

    # Register lists, in the file only
    details = ["", "RTL register bits without a gate flop"] + ["  %s" % name for name in rtl_unmatched]
    details += ["", "gate flops without an RTL register bit"] + ["  %s" % name for name in gate_unmatched]
    details += ["", "names shared by more than one RTL register bit"] + ["  %s" % name for name in ambiguous]
    with open(options.output, "w") as handle:
        handle.write(report + "\n" + "\n".join(details) + "\n")
    return status


def main():
    options = arguments()
    try:
        return run(options)
    except MatchError as error:
        print("match_nets: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
