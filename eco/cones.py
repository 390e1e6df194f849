#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cones.py : layout edits of a functional ECO from changed cones
# -----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_NAME = re.compile(r"^(.*?)x(p\d+|\d+)f?_ASAP7_75t_(L|R|SL)$")
REGISTER_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA)$")
GROUP_SYMMETRIC = re.compile(r"^(AOI?|OAI?)\d+$")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def function(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def register_base(name):
    match = REGISTER_SUFFIX.match(name)
    return match.group(1) if match else name


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


def is_clock_gate(master):
    return master.startswith("ICG")


# =============================================================================
# Cell views
# =============================================================================

def read_lefs(paths):
    """Pin directions of every cell and macro, with bus pins by bit."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def bus_widths(pins):
    widths = {}
    for name in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


# =============================================================================
# Netlists
# =============================================================================

class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.vectors = {}
        self.cells = []
        self.aliases = []


def constant_bits(token):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    if any(character in "xz" for character in digits):
        fail("unknown constant %s" % token)
    value = int(digits, base)
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            ports = [plain(token) for token in tokens[3:-1] if token != ","]
            module = Module(plain(tokens[1]), ports)
            modules[module.name] = module
        elif module is None:
            fail("%s: statement outside a module: %s" % (path, " ".join(tokens[:8])))
        elif head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            vector = None
            if rest and rest[0] == "[":
                vector = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = plain(token)
                if vector:
                    module.vectors[name] = vector
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            split = tokens.index("=")
            module.aliases.append((tokens[1:split], tokens[split + 1:]))
        else:
            module.cells.append((head, plain(tokens[1]), tokens[2:]))
    return modules


def expression_bits(tokens, vectors):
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
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


def connections(tokens, vectors):
    """Pin name and bits of each named connection of an instance."""
    result = {}
    position = 0
    if tokens[:1] != ["("]:
        fail("instance without connections")
    position = 1
    while position < len(tokens):
        if tokens[position] == ".":
            pin = plain(tokens[position + 1])
            depth = 0
            start = position + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            result[pin] = expression_bits(tokens[start:end], vectors)
            position = end + 1
        elif tokens[position] in (",", ")"):
            position += 1
        else:
            fail("positional connection near %s" % tokens[position])
    return result


class Netlist:
    """A flat netlist with kept modules expanded as INSTANCE/NAME."""

    def __init__(self, path, top, lef_pins):
        self.path = path
        self.lef_pins = lef_pins
        self.widths = {master: bus_widths(pins) for master, pins in lef_pins.items()}
        self.modules = read_verilog(path)
        if top not in self.modules:
            fail("%s: no module %s" % (path, top))
        self.cells = {}
        self.inputs = []
        self.outputs = []
        alias = {}
        top_module = self.modules[top]
        for port in top_module.ports:
            bits = expression_bits([port], top_module.vectors)
            if top_module.directions.get(port) == "input":
                self.inputs.extend(bits)
            elif top_module.directions.get(port) == "output":
                self.outputs.extend(bits)
        self.expand(top_module, "", {}, alias)
        self.resolve(alias)
        self.index()

    def expand(self, module, prefix, port_map, alias):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.aliases:
            targets = expression_bits(left, module.vectors)
            sources = expression_bits(right, module.vectors)
            for target, source in zip(targets, sources):
                alias[net(target)] = net(source)
        for master, name, tokens in module.cells:
            pins = connections(tokens, module.vectors)
            if master in self.modules:
                child = self.modules[master]
                child_map = {}
                for port, bits in pins.items():
                    port_bits = expression_bits([port], child.vectors)
                    if len(port_bits) != len(bits):
                        fail("%s: %d bits on port %s of %s" % (self.path, len(bits), port, name))
                    for port_bit, bit in zip(port_bits, bits):
                        child_map[port_bit] = net(bit)
                self.expand(child, prefix + name + "/", child_map, alias)
                continue
            if master not in self.lef_pins:
                fail("%s: no LEF view of %s" % (self.path, master))
            widths = self.widths[master]
            cell = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pin in widths:
                    if len(bits) != widths[pin]:
                        fail("%s: %d bits on %s/%s" % (self.path, len(bits), name, pin))
                    for index, bit in enumerate(bits):
                        cell["%s[%d]" % (pin, widths[pin] - 1 - index)] = net(bit)
                elif len(bits) == 1:
                    cell[pin] = net(bits[0])
                else:
                    fail("%s: %d bits on %s/%s" % (self.path, len(bits), name, pin))
            self.cells[prefix + name] = (master, cell)

    def resolve(self, alias):
        def final(bit):
            seen = 0
            while bit in alias:
                bit = alias[bit]
                seen += 1
                if seen > 1000:
                    fail("%s: assignment loop at %s" % (self.path, bit))
            return bit

        if alias:
            for name, (master, cell) in self.cells.items():
                for pin in cell:
                    cell[pin] = final(cell[pin])
            self.output_nets = {port: final(port) for port in self.outputs}
        else:
            self.output_nets = {port: port for port in self.outputs}

    def direction(self, master, pin):
        direction = self.lef_pins[master].get(pin)
        if direction is None:
            fail("%s: %s has no pin %s" % (self.path, master, pin))
        return direction

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, cell) in self.cells.items():
            for pin, net in cell.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        fail("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.output_nets.items():
            self.loads[net].append(("port", port))

    def registers(self):
        """Registers by their name without the synthesis suffix."""
        found = {}
        for name, (master, _) in self.cells.items():
            if is_register(master):
                base = register_base(name)
                if base in found:
                    fail("%s: registers %s and %s share a name" % (self.path, found[base], name))
                found[base] = name
        return found

    def input_pins(self, name):
        master, cell = self.cells[name]
        return sorted(pin for pin in cell if self.direction(master, pin) != "OUTPUT")

    def clock_source(self, net):
        """Driver of a clock net through buffers, as instance and pin."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return driver
            master, cell = self.cells[name]
            if not is_buffer(master):
                return driver
            net = cell["A"]
        fail("%s: clock net %s too deep" % (self.path, net))


# =============================================================================
# Cell functions
# =============================================================================

def read_functions(paths):
    """Python expressions of each cell output's Liberty function."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if "(" in line:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                    if match:
                        pin = match.group(1)
                        continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    """Liberty expression to Python over bit vectors, with M all ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                fail("unbalanced function %s" % text)
        elif token == "!":
            value = "(M ^ %s)" % primary()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif re.match(r"[A-Za-z_]", token):
            value = "v[%r]" % token
        else:
            fail("function %s not understood" % text)
        while peek() == "'":
            take()
            value = "(M ^ %s)" % value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, conjunction())
        return value

    expression = disjunction()
    if peek() is not None:
        fail("function %s not understood" % text)
    return eval("lambda v, M: " + expression)


# =============================================================================
# Cones
# =============================================================================

def digest(*parts):
    return hashlib.blake2b("\x1f".join(parts).encode(), digest_size=16).hexdigest()


RANDOM_WIDTH = 4096
WIDTH = RANDOM_WIDTH
MASK = (1 << WIDTH) - 1
QUARTER = RANDOM_WIDTH // 4

# Leaf values under which the release and the patched netlist differ, each
# given to a group of simulated cycles, with the other leaves random there
WITNESSES = []
WITNESS_COPIES = 32


def read_witnesses(path):
    """Witnesses of the netlist comparison's report, by leaf key."""
    global WIDTH, MASK
    with open(path) as report:
        differences = json.load(report)["comparison"]["differences"]
    for difference in differences:
        values = {}
        for name, value in difference["witness"].items():
            if name.startswith("$"):
                continue
            # The value of a register is that of its output pin, which
            # the kit's flops give inverted
            if name.endswith(":q"):
                base = register_base(name[:-2])
                values["register\x1f%s\x1fQN" % base] = value
                values["register\x1f%s\x1fQ" % base] = 1 - value
            else:
                values["port\x1f%s" % name] = value
        WITNESSES.append(values)
    WIDTH = RANDOM_WIDTH + WITNESS_COPIES * len(WITNESSES)
    MASK = (1 << WIDTH) - 1
    return len(WITNESSES)


def leaf_pattern(key):
    """Values of a leaf in every simulated cycle: half of them even, a
    quarter mostly low and a quarter mostly high, so that wide compares and
    decoders also fire, then the witnesses."""
    generator = random.Random(key)
    even = generator.getrandbits(RANDOM_WIDTH // 2)
    low = generator.getrandbits(QUARTER) & generator.getrandbits(QUARTER) & generator.getrandbits(QUARTER)
    high = generator.getrandbits(QUARTER) | generator.getrandbits(QUARTER) | generator.getrandbits(QUARTER)
    pattern = even | (low << (RANDOM_WIDTH // 2)) | (high << (3 * QUARTER))
    group = (1 << WITNESS_COPIES) - 1
    # The comparison names registers of kept modules with a dot
    plain_key = key.replace("/", ".")
    for index, witness in enumerate(WITNESSES):
        value = witness.get(plain_key)
        if value is None:
            bits = generator.getrandbits(WITNESS_COPIES)
        else:
            bits = group if value else 0
        pattern |= bits << (RANDOM_WIDTH + index * WITNESS_COPIES)
    return pattern


SUPPORT_BITS = 4096


def leaf_support(key):
    """Two bits of a wide mask for a leaf. The masks of a cone's leaves are
    ORed, so that cones over different leaves are told apart."""
    generator = random.Random("support" + key)
    return (1 << generator.randrange(SUPPORT_BITS)) | (1 << generator.randrange(SUPPORT_BITS))


EXHAUSTIVE_LEAVES = 16


def exhaustive_patterns(count):
    """Every assignment of COUNT leaves, one bit of each leaf a column."""
    width = 1 << count
    patterns = []
    for index in range(count):
        period = 1 << (index + 1)
        value = ((1 << (1 << index)) - 1) << (1 << index)
        span = period
        while span < width:
            value |= value << span
            span *= 2
        patterns.append(value & ((1 << width) - 1))
    return patterns, (1 << width) - 1


def informative(signature):
    """A signature that takes both values often enough to stand for its net."""
    ones = bin(signature).count("1")
    return 64 <= ones <= WIDTH - 64


class Cones:
    """Structural hash and simulated signature of each net's fan-in back to
    registers, macros, ports and constants. Registers are named without the
    synthesis suffix, buffers are transparent and symmetric inputs are
    sorted in the hash."""

    def __init__(self, netlist, macros, functions):
        self.netlist = netlist
        self.macros = macros
        self.functions = functions
        self.memo = {}
        self.signatures = {}
        self.supports = {}
        self.undriven = set()

    def leaf(self, net):
        """Hash key of a leaf net, or None for a net of logic."""
        if net.startswith("1'b"):
            return ("const", net[-1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            self.undriven.add(net)
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        master, _ = self.netlist.cells[name]
        if is_register(master):
            return ("register", register_base(name), pin)
        if master in self.macros:
            return ("macro", name, pin)
        if is_tie(master):
            return ("const", "1" if master.startswith("TIEHI") else "0")
        if is_clock_gate(master):
            return ("gate", name, pin)
        if master not in self.functions or pin not in self.functions[master]:
            fail("%s: no function for %s/%s" % (self.netlist.path, master, pin))
        return None

    def leaf_signature(self, key):
        if key[0] == "const":
            return MASK if key[1] == "1" else 0
        return leaf_pattern("\x1f".join(key))

    def combine(self, name, pin, hashes):
        master, _ = self.netlist.cells[name]
        kind = function(master)
        if SYMMETRIC.match(kind):
            parts = sorted(hashes.values())
        else:
            groups = defaultdict(list)
            for input_pin, value in hashes.items():
                groups[re.sub(r"\d+$", "", input_pin)].append(value)
            ordered = [(letter, sorted(values)) for letter, values in sorted(groups.items())]
            if GROUP_SYMMETRIC.match(kind):
                parts = sorted(",".join(values) for _, values in ordered)
            else:
                parts = ["%s=%s" % (letter, ",".join(values)) for letter, values in ordered]
        return digest("cell", kind, pin, *parts)

    def hash(self, net):
        self.visit(net)
        return self.memo[net]

    def signature(self, net):
        self.visit(net)
        return self.signatures[net]

    def visit(self, net):
        memo = self.memo
        if net in memo:
            return
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                memo[current] = digest(*key)
                self.signatures[current] = self.leaf_signature(key)
                self.supports[current] = 0 if key[0] == "const" else leaf_support("\x1f".join(key))
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, cell = self.netlist.cells[name]
            if is_buffer(master):
                inputs = [("A", cell["A"])]
            else:
                inputs = [(input_pin, cell[input_pin]) for input_pin in self.netlist.input_pins(name)]
            waiting = [input_net for _, input_net in inputs if input_net not in memo]
            if waiting:
                if current in active:
                    fail("%s: combinational loop through %s" % (self.netlist.path, name))
                active.add(current)
                stack.extend(waiting)
                continue
            active.discard(current)
            if is_buffer(master):
                memo[current] = memo[cell["A"]]
                self.signatures[current] = self.signatures[cell["A"]]
                self.supports[current] = self.supports[cell["A"]]
            else:
                support = 0
                for _, input_net in inputs:
                    support |= self.supports[input_net]
                self.supports[current] = support
                memo[current] = self.combine(name, pin, {input_pin: memo[input_net]
                                                         for input_pin, input_net in inputs})
                values = {input_pin: self.signatures[input_net] for input_pin, input_net in inputs}
                self.signatures[current] = self.functions[master][pin](values, MASK) & MASK
            stack.pop()

    def support(self, net):
        self.visit(net)
        return self.supports[net]

    def leaves(self, net, limit):
        """Leaf keys of a cone and its nets in order, or None past LIMIT leaves."""
        found = set()
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf(current)
            if key is not None:
                if key[0] != "const":
                    found.add(key)
                    if len(found) > limit:
                        return None, None
                continue
            name, _ = self.netlist.driver[current]
            master, cell = self.netlist.cells[name]
            stack.append((current, True))
            pins = ["A"] if is_buffer(master) else self.netlist.input_pins(name)
            stack.extend((cell[pin], False) for pin in pins)
        return found, order

    def evaluate(self, net, order, values, mask):
        result = {}
        for current in order:
            name, pin = self.netlist.driver[current]
            master, cell = self.netlist.cells[name]
            if is_buffer(master):
                result[current] = self.value(cell["A"], result, values, mask)
            else:
                inputs = {input_pin: self.value(cell[input_pin], result, values, mask)
                          for input_pin in self.netlist.input_pins(name)}
                result[current] = self.functions[master][pin](inputs, mask) & mask
        return self.value(net, result, values, mask)

    def value(self, net, result, values, mask):
        if net in result:
            return result[net]
        key = self.leaf(net)
        if key[0] == "const":
            return mask if key[1] == "1" else 0
        return values[key]

    def exhaustive(self, net, other, other_net):
        """Exact comparison over every assignment of a small support, or
        None where the support is too large."""
        leaves, order = self.leaves(net, EXHAUSTIVE_LEAVES)
        if leaves is None:
            return None
        other_leaves, other_order = other.leaves(other_net, EXHAUSTIVE_LEAVES)
        if other_leaves is None:
            return False
        keys = sorted(leaves | other_leaves)
        if len(keys) > EXHAUSTIVE_LEAVES:
            return False
        patterns, mask = exhaustive_patterns(len(keys))
        values = dict(zip(keys, patterns))
        return self.evaluate(net, order, values, mask) == other.evaluate(other_net, other_order, values, mask)

    def same(self, net, other, other_net, strict=True):
        """Same function as a net of another netlist: the same structure, an
        exhaustive match over a small support, or the same informative
        signature. Strict matches also need the same leaves, since logic that
        a leaf reaches only rarely is not seen in the signature."""
        if self.hash(net) == other.hash(other_net):
            return True
        if self.signature(net) != other.signature(other_net):
            return False
        if strict and self.support(net) != other.support(other_net):
            return False
        exact = self.exhaustive(net, other, other_net)
        if exact is not None:
            return exact
        return informative(self.signature(net))


def endpoints(netlist, macros):
    """Register data pins, macro inputs, gate enables and output ports."""
    found = {}
    for name, (master, cell) in netlist.cells.items():
        if is_register(master):
            for pin in netlist.input_pins(name):
                if pin not in CLOCK_PINS and pin not in SCAN_PINS:
                    found[("register", register_base(name), pin)] = cell[pin]
        elif master in macros:
            for pin in netlist.input_pins(name):
                if pin not in CLOCK_PINS:
                    found[("macro", name, pin)] = cell[pin]
        elif is_clock_gate(master):
            found[("gate", name, "ENA")] = cell["ENA"]
    for port, net in netlist.output_nets.items():
        if not port.startswith("scan_out"):
            found[("port", port)] = net
    return found


# =============================================================================
# Edit plan
# =============================================================================

def tcl(name):
    if any(character in name for character in "{}; \t\n"):
        fail("name %s can't be written to the edit script" % name)
    return "{%s}" % name


def odb_name(name):
    """The database keeps the brackets of escaped names escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Plan:
    def __init__(self, release, patched, routed, macros, lef_pins, functions):
        self.release = release
        self.patched = patched
        self.routed = routed
        self.macros = macros
        self.lef_pins = lef_pins
        self.functions = functions
        self.release_cones = Cones(release, macros, functions)
        self.patched_cones = Cones(patched, macros, functions)
        self.routed_cones = Cones(routed, macros, functions)
        self.release_registers = release.registers()
        self.patched_registers = patched.registers()
        self.routed_registers = routed.registers()
        self.names = set(routed.cells) | set(routed.driver) | set(routed.loads)
        self.counter = 0
        self.lines = {"nets": [], "flops": [], "cells": [], "rewires": [], "removals": [], "renames": []}
        self.targets = {}
        self.points = None
        self.new_registers = {}
        self.counts = defaultdict(int)
        self.tie_masters = {}
        for name, (master, _) in routed.cells.items():
            if is_tie(master):
                self.tie_masters.setdefault(master[:5], master)

    def new_name(self, kind):
        while True:
            self.counter += 1
            name = "eco_%s%d" % (kind, self.counter)
            if name not in self.names:
                self.names.add(name)
                return name

    def new_net(self):
        name = self.new_name("net_")
        self.lines["nets"].append("eco_net %s" % name)
        self.counts["nets created"] += 1
        return ("net", name)

    @staticmethod
    def reference(target):
        kind = target[0]
        if kind == "net":
            return "[eco_new_net %s]" % target[1]
        if kind == "pin":
            return "[eco_pin_net %s %s]" % (tcl(target[1]), tcl(target[2]))
        return "[eco_port_net %s]" % tcl(target[1])

    def routed_pin_target(self, name, pin):
        if name not in self.routed.cells:
            fail("no instance %s in the routed netlist" % name)
        if pin not in self.routed.cells[name][1]:
            fail("%s/%s is unconnected in the routed netlist" % (name, pin))
        return ("pin", name, pin)

    def port_target(self, port):
        """An input port's buffer output, where the port feeds one buffer."""
        loads = self.routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port":
            name, _ = loads[0]
            master, cell = self.routed.cells[name]
            if is_buffer(master) and "Y" in cell:
                return ("pin", name, "Y")
        if port not in self.routed.driver:
            fail("no input port %s in the routed netlist" % port)
        return ("port", port)

    def routed_net(self, target):
        if target[0] == "pin":
            return self.routed.cells[target[1]][1][target[2]]
        if target[0] == "port":
            return target[1]
        return None

    # -------------------------------------------------------------------------
    # Checks of what an ECO may change
    # -------------------------------------------------------------------------

    def check_frame(self):
        if self.release.inputs != self.patched.inputs or self.release.outputs != self.patched.outputs:
            fail("the ports of the patched netlist differ from the release")
        fixed = {}
        for netlist in (self.release, self.patched):
            fixed[netlist] = sorted((name, master) for name, (master, _) in netlist.cells.items()
                                    if master in self.macros or is_clock_gate(master))
        if fixed[self.release] != fixed[self.patched]:
            fail("the macros or clock gates of the patched netlist differ from the release")
        for base, name in self.patched_registers.items():
            if base not in self.release_registers:
                continue
            release_name = self.release_registers[base]
            release_master, release_cell = self.release.cells[release_name]
            master, cell = self.patched.cells[name]
            if function(release_master) != function(master):
                fail("register %s changes from %s to %s" % (base, release_master, master))
            if self.release.clock_source(release_cell.get("CLK", "")) != \
                    self.patched.clock_source(cell.get("CLK", "")):
                fail("register %s changes its clock" % base)
            if base not in self.routed_registers:
                fail("register %s is not in the routed netlist" % base)

    # -------------------------------------------------------------------------
    # Routed nets that the patched cones can reuse
    # -------------------------------------------------------------------------

    def index_routed(self):
        """Routed nets of logic by their own hash and signature. Timing repair
        changed some of the release's nets (inverter pairs, for one), so nets
        are matched in the routed netlist itself."""
        self.routed_nets = {}
        self.routed_signatures = {}
        for net, (name, pin) in self.routed.driver.items():
            if name == "port":
                continue
            master, _ = self.routed.cells[name]
            if is_register(master) or is_tie(master) or master in self.macros or is_clock_gate(master):
                continue
            if master not in self.functions or pin not in self.functions[master]:
                continue
            self.routed_nets.setdefault(self.routed_cones.hash(net), (name, pin))
            signature = self.routed_cones.signature(net)
            self.routed_signatures.setdefault((signature, self.routed_cones.support(net)), (net, name, pin))

    # -------------------------------------------------------------------------
    # Cone instantiation
    # -------------------------------------------------------------------------

    def tie(self, bit):
        kind = "TIEHI" if bit.endswith("1") else "TIELO"
        master = self.tie_masters.get(kind, kind + "x1_ASAP7_75t_L")
        net = self.new_net()
        self.lines["cells"].append("eco_cell %s %s %s %s" % (
            self.new_name(""), master, "H" if kind == "TIEHI" else "L", self.reference(net)))
        self.counts["ties added"] += 1
        return net

    def input_target(self, net):
        return self.tie(net) if net.startswith("1'b") else self.targets[net]

    def leaf_target(self, net):
        driver = self.patched.driver.get(net)
        if driver is None:
            fail("patched net %s has no driver" % net)
        name, pin = driver
        if name == "port":
            return self.port_target(pin)
        master, _ = self.patched.cells[name]
        if is_register(master):
            base = register_base(name)
            if base in self.new_registers:
                return self.new_registers[base]["outputs"][pin]
            return self.routed_pin_target(self.routed_registers[base], pin)
        if master in self.macros or is_clock_gate(master):
            return self.routed_pin_target(name, pin)
        if is_tie(master):
            return self.tie("1'b1" if master.startswith("TIEHI") else "1'b0")
        value = self.patched_cones.hash(net)
        if value in self.routed_nets:
            self.counts["routed nets reused by structure"] += 1
            return self.routed_pin_target(*self.routed_nets[value])
        key = (self.patched_cones.signature(net), self.patched_cones.support(net))
        if key in self.routed_signatures:
            routed_net, name, pin = self.routed_signatures[key]
            if self.patched_cones.same(net, self.routed_cones, routed_net):
                self.counts["routed nets reused by function"] += 1
                return self.routed_pin_target(name, pin)
        return None

    def instantiate(self, name, master, cell, inputs):
        pins = []
        for pin in sorted(cell):
            if self.patched.direction(master, pin) == "OUTPUT":
                net = self.new_net()
                self.targets[cell[pin]] = net
                pins.append("%s %s" % (pin, self.reference(net)))
        for input_pin, input_net in inputs:
            pins.append("%s %s" % (input_pin, self.reference(self.input_target(input_net))))
        self.lines["cells"].append("eco_cell %s %s %s" % (self.new_name(""), master, " ".join(pins)))
        self.counts["gates added"] += 1

    def target(self, net):
        """Routed net, or net of new cells, that carries a patched net."""
        if net.startswith("1'b"):
            return self.tie(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.targets:
                stack.pop()
                continue
            result = self.leaf_target(current)
            if result is not None:
                self.targets[current] = result
                stack.pop()
                continue
            name, _ = self.patched.driver[current]
            master, cell = self.patched.cells[name]
            if is_buffer(master):
                inputs = [("A", cell["A"])]
            else:
                inputs = [(pin, cell[pin]) for pin in self.patched.input_pins(name)]
            waiting = [input_net for _, input_net in inputs
                       if input_net not in self.targets and not input_net.startswith("1'b")]
            if waiting:
                if len(stack) > 100000:
                    fail("patched cone of %s too deep" % net)
                stack.extend(waiting)
                continue
            if is_buffer(master):
                self.targets[current] = self.input_target(cell["A"])
            else:
                self.instantiate(name, master, cell, inputs)
            stack.pop()
        return self.targets[net]

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def plan_new_registers(self):
        for base, name in sorted(self.patched_registers.items()):
            if base in self.release_registers:
                continue
            if base in self.routed_registers:
                fail("new register %s already is in the routed netlist" % name)
            master, cell = self.patched.cells[name]
            match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$", master)
            if match is None or "/" in name:
                fail("new register %s (%s) has no scan flop of its kind" % (name, master))
            scan_master = "SDFHx%s_ASAP7_75t_%s" % match.groups()
            if scan_master not in self.lef_pins:
                fail("no scan flop %s for %s" % (scan_master, name))
            source = self.patched.clock_source(cell.get("CLK", ""))
            if source is None:
                fail("new register %s has no clock" % name)
            if source[0] != "port" and source[0] not in self.routed.cells:
                fail("clock source %s of %s is not in the routed netlist" % (source[0], name))
            self.new_registers[base] = {"name": odb_name(name), "master": scan_master,
                                        "source": source, "outputs": {"QN": self.new_net()}}

    def emit_new_registers(self):
        for base, register in sorted(self.new_registers.items()):
            source_kind = "port" if register["source"][0] == "port" else "pin"
            source = register["source"][1] if source_kind == "port" else \
                "%s %s" % (tcl(register["source"][0]), tcl(register["source"][1]))
            self.lines["flops"].append("eco_flop %s %s %s %s %s" % (
                tcl(register["name"]), register["master"], self.reference(register["outputs"]["QN"]),
                source_kind, source))
            self.counts["flops added"] += 1

    # -------------------------------------------------------------------------
    # Endpoints
    # -------------------------------------------------------------------------

    def endpoint_pin(self, key):
        """Routed instance and pin of an endpoint."""
        if key[0] == "register":
            if key[1] in self.new_registers:
                return self.new_registers[key[1]]["name"], key[2], None
            name = self.routed_registers[key[1]]
            return name, key[2], self.routed.cells[name][1].get(key[2])
        if key[0] in ("macro", "gate"):
            if key[1] not in self.routed.cells:
                fail("no instance %s in the routed netlist" % key[1])
            return key[1], key[2], self.routed.cells[key[1]][1].get(key[2])
        driver = self.routed.driver.get(key[1])
        if driver is None:
            fail("output port %s has no driver in the routed netlist" % key[1])
        name, pin = driver
        master, cell = self.routed.cells[name]
        if not is_buffer(master):
            return None, key[1], key[1]
        return name, "A", cell.get("A")

    def plan(self):
        self.check_frame()
        release_points = endpoints(self.release, self.macros)
        patched_points = endpoints(self.patched, self.macros)
        for key in release_points:
            if key not in patched_points and not (key[0] == "register" and key[1] not in self.patched_registers):
                fail("endpoint %s is not in the patched netlist" % " ".join(key))
        changed = []
        for key, net in sorted(patched_points.items()):
            if self.points is not None:
                if key[0] == "register" and key[1] in self.points:
                    changed.append((key, net))
                elif key not in release_points:
                    fail("endpoint %s is new in the patched netlist" % " ".join(key))
                continue
            if key in release_points:
                if self.patched_cones.same(net, self.release_cones, release_points[key], strict=False):
                    continue
            elif not (key[0] == "register" and key[1] not in self.release_registers):
                fail("endpoint %s is new in the patched netlist" % " ".join(key))
            changed.append((key, net))
        if self.points is not None:
            found = {key[1] for key, _ in changed}
            missing = sorted(self.points - found)
            if missing:
                fail("changed registers %s have no data pin in the patched netlist" % ", ".join(missing))
        print("cones: %d endpoints of %d changed" % (len(changed), len(patched_points)))

        self.plan_new_registers()
        self.index_routed()
        self.emit_new_registers()

        for key, net in changed:
            target = self.target(net)
            name, pin, current = self.endpoint_pin(key)
            if current is not None and current == self.routed_net(target):
                self.counts["endpoints already right"] += 1
                continue
            if name is None:
                self.lines["rewires"].append("eco_drive_port %s %s" % (tcl(pin), self.reference(target)))
            else:
                self.lines["rewires"].append("eco_rewire %s %s %s" % (tcl(name), tcl(pin), self.reference(target)))
            self.counts["%s endpoints changed" % key[0]] += 1

        for base, name in sorted(self.release_registers.items()):
            if base in self.patched_registers:
                continue
            if base not in self.routed_registers:
                fail("removed register %s is not in the routed netlist" % name)
            self.lines["removals"].append("eco_remove_flop %s" % tcl(self.routed_registers[base]))
            self.counts["registers removed"] += 1

        # Registers take the patched netlist's names, which the equivalence
        # check pairs by
        for base, name in sorted(self.patched_registers.items()):
            routed_name = self.routed_registers.get(base)
            if routed_name is not None and routed_name != name:
                self.lines["renames"].append("eco_rename %s %s" % (tcl(routed_name), tcl(odb_name(name))))
                self.counts["registers renamed"] += 1

        for netlist, cones in ((self.release, self.release_cones), (self.patched, self.patched_cones)):
            if cones.undriven:
                print("cones: %d undriven nets in the cones of %s" % (len(cones.undriven), netlist.path))

    def write(self, path):
        with open(path, "w") as script:
            script.write("# Edits of the functional ECO, made by cones.py\n")
            for section in ("nets", "flops", "cells", "rewires", "removals", "renames"):
                script.write("\n# %s\n" % section)
                for line in self.lines[section]:
                    script.write(line + "\n")
        for name in sorted(self.counts):
            print("cones: %-28s %7d" % (name, self.counts[name]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="final netlist of the release layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--top", default="rndv_engine")
    parser.add_argument("--witnesses", help="report of the netlist comparison, whose witnesses join the simulated cycles")
    parser.add_argument("--points", help="registers whose next state changes, one a line; no other endpoint is edited")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if args.witnesses:
            print("cones: %d witnesses of the netlist comparison" % read_witnesses(args.witnesses))
        lef_pins = read_lefs(args.lef)
        functions = read_functions(args.liberty)
        macros = set(args.macros.split())
        release = Netlist(args.release, args.top, lef_pins)
        patched = Netlist(args.patched, args.top, lef_pins)
        routed = Netlist(args.routed, args.top, lef_pins)
        print("cones: %d, %d and %d cells in the release, patched and routed netlists"
              % (len(release.cells), len(patched.cells), len(routed.cells)))
        plan = Plan(release, patched, routed, macros, lef_pins, functions)
        if args.points:
            with open(args.points) as points:
                plan.points = {register_base(line.strip()) for line in points if line.strip()}
            if not plan.points:
                fail("%s lists no register" % args.points)
        plan.plan()
        plan.write(args.output)
    except EcoError as error:
        sys.exit("cones: error: %s" % error)


if __name__ == "__main__":
    main()
