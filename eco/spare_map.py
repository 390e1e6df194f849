#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_map.py : register interface fixes mapped onto spare cells
# -----------------------------------------------------------------------------

import argparse
import functools
import itertools
import math
import random
import re
import sys
from collections import defaultdict

import cones
from cones import EcoError, fail, is_buffer, is_register, odb_name, register_base

SLOT = "u_message_control.slot_active[%d]"
SLOTS = 64
READ = "u_csr_block.csr_rdata[%d]"
READ_BITS = [0, 1, 2, 3, 4, 5, 31]
VALID = "u_message_control.completion_valid_q"
SLOT_Q = "u_message_control.completion_slot_q[%d]"
CORE_DOWN = "rst_reg_cross_q"
QUEUE = "u_csr_block.u_completion_queue."
COMPLETION_WORD = 0xD

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEEDS = 3

# =============================================================================
# Simulation on chosen leaf values
# =============================================================================


def ones(generator, share):
    """A pattern whose bits are one with about the given share."""
    if share == 0.5:
        return generator.getrandbits(WIDTH)
    if share > 0.5:
        return MASK ^ ones(generator, 1 - share)
    value = generator.getrandbits(WIDTH)
    for _ in range(round(-math.log2(share)) - 1):
        value &= generator.getrandbits(WIDTH)
    return value


def register_value(key, value):
    """A register leaf takes the value of its output pin."""
    return MASK ^ value if key[2] == "QN" else value


class Simulation:
    def __init__(self, netlist, functions, macros):
        self.netlist = netlist
        self.functions = functions
        self.cones = cones.Cones(netlist, macros, functions)

    def cone(self, net):
        leaves, order = self.cones.leaves(net, 1000000)
        return set(leaves), order

    def evaluate(self, order, values, override=None):
        """Nets of ORDER from leaf VALUES; OVERRIDE gives a function of the
        values so far for some nets."""
        override = override or {}
        result = {}

        def value(net):
            if net in result:
                return result[net]
            key = self.cones.leaf(net)
            if key[0] == "const":
                return MASK if key[1] == "1" else 0
            return values[key]

        for net in order:
            if net in override:
                result[net] = override[net](value) & MASK
                continue
            name, pin = self.netlist.driver[net]
            master, cell = self.netlist.cells[name]
            if is_buffer(master):
                result[net] = value(cell["A"])
            else:
                inputs = {input_pin: value(cell[input_pin]) for input_pin in self.netlist.input_pins(name)}
                result[net] = self.functions[master][pin](inputs, MASK) & MASK
        return value


def slot_patterns(keys, slot, seed):
    """Leaf values that make the slot the first candidate, the offered slot
    or the posted slot often, with resets rare."""
    generator = random.Random("slot %d %d" % (slot, seed))
    offered = generator.getrandbits(WIDTH)
    posted = generator.getrandbits(WIDTH)
    values = {}
    for key in sorted(keys):
        name = key[1] if len(key) > 1 else ""
        match = re.match(r"u_message_control\.(\w+)\[(\d+)\]$", name)
        if key[0] == "register" and match:
            register, index = match.group(1), int(match.group(2))
            if register == "finished_q":
                value = ones(generator, 0.03 if index < slot else 0.875 if index == slot else 0.5)
            elif register == "slot_active":
                value = ones(generator, 0.875 if index == slot else 0.5)
            elif register in ("completion_slot_q", "post_slot_q"):
                same = offered if register == "completion_slot_q" else posted
                bit = MASK if (slot >> index) & 1 else 0
                value = (same & bit) | (~same & MASK & generator.getrandbits(WIDTH))
            else:
                value = generator.getrandbits(WIDTH)
            values[key] = register_value(key, value)
        elif key[0] == "register" and "rst" in name:
            values[key] = register_value(key, ones(generator, 0.125))
        else:
            values[key] = generator.getrandbits(WIDTH)
    return values


def read_patterns(keys, seed):
    """Leaf values with a register access taken on most cycles, to the
    completion word on half of them and to another mapped word on most of
    the rest, and the core in reset on half of them."""
    generator = random.Random("read %d" % seed)
    words = [COMPLETION_WORD if generator.random() < 0.5 else generator.randrange(16)
             if generator.random() < 0.9 else generator.getrandbits(14) for _ in range(WIDTH)]
    values = {}
    for key in sorted(keys):
        name = key[1] if len(key) > 1 else ""
        match = re.match(r"csr_addr\[(\d+)\]$", name)
        if key[0] == "port" and match:
            shift = int(match.group(1)) - 2
            values[key] = sum(((word >> shift) & 1) << cycle for cycle, word in enumerate(words)) if shift >= 0 \
                else generator.getrandbits(WIDTH)
        elif key[0] == "port" and name == "csr_req":
            values[key] = ones(generator, 0.875)
        elif key[0] == "register" and name in ("u_csr_block.csr_ack", "rst_reg_q"):
            values[key] = register_value(key, ones(generator, 0.125))
        else:
            values[key] = generator.getrandbits(WIDTH)
    return values


# =============================================================================
# Analysis of the release netlist
# =============================================================================


class Change:
    def __init__(self, routed, patched, functions, macros, points):
        self.routed = routed
        self.patched = patched
        self.old = Simulation(routed, functions, macros)
        self.new = Simulation(patched, functions, macros)
        self.routed_registers = routed.registers()
        self.patched_registers = patched.registers()
        expected = {SLOT % slot for slot in range(SLOTS)} | {READ % bit for bit in READ_BITS}
        if set(points) != expected:
            fail("the changed registers are not the 64 slot_active and 7 csr_rdata bits: %d listed, %d unexpected"
                 % (len(points), len(set(points) - expected)))

    def data_net(self, netlist, registers, base):
        return netlist.cells[registers[base]][1]["D"]

    def output(self, base):
        """Instance and output pin of a release register, and whether the
        pin is inverted."""
        name = self.routed_registers[base]
        _, cell = self.routed.cells[name]
        pin = "QN" if "QN" in cell else "Q"
        return name, pin, pin == "QN"

    def target(self, base, values):
        net = self.data_net(self.patched, self.patched_registers, base)
        _, order = self.new.cone(net)
        return self.new.evaluate(order, values)(net)

    # -------------------------------------------------------------------------
    # Completion acceptance
    # -------------------------------------------------------------------------

    def acceptance_signals(self, values):
        """Completion queue ready, from its registers as Interface 6 builds
        it: not full and the core side out of reset."""
        def q(base):
            return MASK ^ values[("register", base, "QN")]
        write = [q(QUEUE + "write_gray_q[%d]" % bit) for bit in range(4)]
        read = [q(QUEUE + "u_read_pointer_sync/stage2_q[%d]" % bit) for bit in range(4)]
        same = lambda a, b: MASK ^ (a ^ b)
        full = same(write[3], MASK ^ read[3]) & same(write[2], MASK ^ read[2]) & \
            same(write[1], read[1]) & same(write[0], read[0])
        return (MASK ^ q("rst_core_cross_q")) & (MASK ^ full)

    def find_ready(self):
        """The release net that carries the queue's ready, or its inverse,
        the first of a few by name with the true polarity first."""
        keys = set()
        for bit in range(4):
            keys.add(("register", QUEUE + "write_gray_q[%d]" % bit, "QN"))
            keys.add(("register", QUEUE + "u_read_pointer_sync/stage2_q[%d]" % bit, "QN"))
        keys.add(("register", "rst_core_cross_q", "QN"))
        values = {key: random.Random("ready %s" % "/".join(key)).getrandbits(WIDTH) for key in keys}
        ready = self.acceptance_signals(values)
        found = []
        for net, (name, pin) in self.routed.driver.items():
            if name == "port":
                continue
            master, _ = self.routed.cells[name]
            if is_register(master) or master in self.old.cones.macros:
                continue
            leaves, order = self.old.cone(net)
            if not leaves or not leaves <= keys:
                continue
            value = self.old.evaluate(order, values)(net)
            if value == ready:
                found.append((name, pin, False))
            elif value == MASK ^ ready:
                found.append((name, pin, True))
            if len(found) >= 4:
                break
        if not found:
            fail("no release net carries the completion queue's ready")
        found.sort(key=lambda item: (item[2], item[0]))
        return found[0]

    # -------------------------------------------------------------------------
    # slot_active: the old clear taken off, the new one put on
    # -------------------------------------------------------------------------

    def slot_cones(self):
        self.slot_data = {}
        self.slot_order = {}
        union = set()
        for slot in range(SLOTS):
            net = self.data_net(self.routed, self.routed_registers, SLOT % slot)
            _, order = self.old.cone(net)
            self.slot_data[slot] = net
            self.slot_order[slot] = order
            union |= set(order)
        data_nets = set(self.slot_data.values())

        # Nets whose every load lies in the slot_active cones
        exclusive = set(data_nets)
        changed = True
        while changed:
            changed = False
            for net in union - exclusive:
                loads = self.routed.loads.get(net, [])
                if not loads:
                    continue
                good = True
                for name, pin in loads:
                    if name == "port":
                        good = False
                        break
                    master, cell = self.routed.cells[name]
                    if is_register(master):
                        if pin == "D" and cell["D"] in data_nets:
                            continue
                        good = False
                        break
                    outputs = [cell[p] for p in cell if self.routed.direction(master, p) == "OUTPUT"]
                    if not all(output in exclusive for output in outputs):
                        good = False
                        break
                if good:
                    exclusive.add(net)
                    changed = True
        self.exclusive = exclusive
        return union

    def kill_pins(self):
        """Pins at which the pick enters the slot_active logic. With the
        valid flag held set no pick is made, and each such pin then takes a
        constant, which it is tied to."""
        union = self.slot_cones()
        valid_name, valid_pin, inverted = self.output(VALID)
        valid_net = self.routed.cells[valid_name][1][valid_pin]
        order = []
        seen = set()
        for slot in range(SLOTS):
            for net in self.slot_order[slot]:
                if net not in seen:
                    seen.add(net)
                    order.append(net)
        signatures = self.old.cones
        for net in order:
            signatures.visit(net)
        held = {valid_net: (lambda value: 0) if inverted else (lambda value: MASK)}
        forced = {}

        def value_of(net):
            if net in forced:
                return forced[net]
            return signatures.signatures.get(net)

        for net in order:
            if net in held:
                continue
            name, pin = self.routed.driver[net]
            master, cell = self.routed.cells[name]
            inputs = {p: cell[p] for p in (["A"] if is_buffer(master) else self.routed.input_pins(name))}
            if not any(i in forced or i == valid_net for i in inputs.values()):
                continue
            values = {p: (held[i](None) if i in held else value_of(i)) for p, i in inputs.items()}
            forced[net] = values["A"] if is_buffer(master) else self.old.functions[master][pin](values, cones.MASK) & cones.MASK
        self.kills = []
        for net in self.exclusive:
            name, _ = self.routed.driver[net]
            master, cell = self.routed.cells[name]
            for pin in self.routed.input_pins(name):
                source = cell[pin]
                if source in self.exclusive:
                    continue
                if source == valid_net:
                    value = held[source](None)
                elif source in forced and forced[source] != signatures.signatures.get(source):
                    value = forced[source]
                else:
                    continue
                if value not in (0, cones.MASK):
                    fail("pick enters the slot_active logic at %s/%s with no constant value" % (name, pin))
                self.kills.append((name, pin, 1 if value else 0))
        self.kills.sort()
        return self.kills

    def kill_override(self, slot):
        order = set(self.slot_order[slot])
        by_gate = defaultdict(dict)
        for name, pin, value in self.kills:
            by_gate[name][pin] = value
        override = {}
        for name, pins in by_gate.items():
            master, cell = self.routed.cells[name]
            output_pin = [p for p in cell if self.routed.direction(master, p) == "OUTPUT"][0]
            if cell[output_pin] not in order:
                continue

            def function(value, name=name, pins=pins, master=master, cell=cell, output_pin=output_pin):
                inputs = {p: (MASK if pins[p] else 0) if p in pins else value(cell[p])
                          for p in self.routed.input_pins(name)}
                return self.old.functions[master][output_pin](inputs, MASK)
            override[cell[output_pin]] = function
        return override

    def check_kill(self):
        """With the pins tied, each bit's old logic gives the next state of
        the patched RTL with no completion accepted."""
        valid_key = ("register", VALID, self.output(VALID)[1])
        for slot in range(SLOTS):
            base = SLOT % slot
            net = self.slot_data[slot]
            patched_leaves, _ = self.new.cone(self.data_net(self.patched, self.patched_registers, base))
            leaves, order = self.old.cone(net)
            for seed in range(SEEDS):
                values = slot_patterns(leaves | patched_leaves, slot, seed)
                idle = dict(values)
                idle[valid_key] = register_value(valid_key, 0)
                expected = self.target(base, idle)
                value = self.old.evaluate(order, values, self.kill_override(slot))(net)
                if value != expected:
                    fail("slot_active[%d]: the old logic with the pick tied off is not the patched next state "
                         "without an accept (%d cycles differ)" % (slot, bin(value ^ expected).count("1")))

    # -------------------------------------------------------------------------
    # csr_rdata: a COMPLETION read lost in a core reset reads 0
    # -------------------------------------------------------------------------

    def find_read(self):
        """Release nets whose AND, Z, makes each changed csr_rdata bit its
        old next state with Z and core_down both set forcing it to 0: one
        net if one serves, else two."""
        down_name, down_pin, down_inverted = self.output(CORE_DOWN)
        orders = {}
        union = []
        keys = set()
        for bit in READ_BITS:
            base = READ % bit
            net = self.data_net(self.routed, self.routed_registers, base)
            leaves, order = self.old.cone(net)
            patched_leaves, _ = self.new.cone(self.data_net(self.patched, self.patched_registers, base))
            orders[bit] = (net, order)
            keys |= leaves | patched_leaves
            union.extend(order)
        candidates = list(dict.fromkeys(union))
        down_key = ("register", CORE_DOWN, down_pin)
        passing = None
        for seed in range(SEEDS):
            values = read_patterns(keys, seed)
            down = register_value(down_key, values[down_key])
            results = {}
            targets = {}
            value_of = {}
            for bit in READ_BITS:
                net, order = orders[bit]
                function = self.old.evaluate(order, values)
                results[bit] = function(net)
                targets[bit] = self.target(READ % bit, values)
                for candidate in order:
                    value_of[candidate] = function(candidate)

            def serves(z):
                lost = z & down
                return all(results[bit] & (MASK ^ lost) == targets[bit] for bit in READ_BITS)

            terms = [(net, polarity) for net in candidates for polarity in (False, True)]
            value = {term: value_of[term[0]] ^ (MASK if term[1] else 0) for term in terms}
            if passing is None:
                found = [(term,) for term in terms if serves(value[term])]
                if not found:
                    # Only terms that hold wherever a lost read must read 0
                    # can be part of a pair
                    useful = [term for term in terms if value[term] & down]
                    found = []
                    for first, second in itertools.combinations(useful, 2):
                        if serves(value[first] & value[second]):
                            found.append((first, second))
                            if len(found) >= 64:
                                break
            else:
                found = [combination for combination in passing
                         if serves(functools.reduce(lambda a, b: a & b, [value[term] for term in combination]))]
            if not found:
                fail("no release net or pair of nets marks a COMPLETION read for the csr_rdata change")
            passing = found
        best = sorted(passing, key=lambda combination: (len(combination),
                      sum(len(self.routed.loads.get(net, [])) for net, _ in combination)))[0]
        return [self.routed.driver[net] + (polarity,) for net, polarity in best]


# =============================================================================
# Spare cells
# =============================================================================

KINDS = {"NAND2": "nand2", "NOR2": "nor2", "INV": "inv", "AOI22": "aoi22", "OAI22": "oai22", "AO22": "ao22",
         "BUF": "buf"}

# Logic functions and the spare kinds that give them, with the pins of each
# input; a pin given as "0" stays on its tie
USES = {
    "nand2": [("nand2", {"a": ["A"], "b": ["B"]}), ("oai22", {"a": ["A1", "A2"], "b": ["B1", "B2"]})],
    "nor2":  [("nor2", {"a": ["A"], "b": ["B"]}), ("aoi22", {"a": ["A1", "A2"], "b": ["B1", "B2"]})],
    "inv":   [("inv", {"a": ["A"]})],
    "and2":  [("ao22", {"a": ["A1"], "b": ["A2"]})],
    "ao22":  [("ao22", {"a": ["A1"], "b": ["A2"], "c": ["B1"], "d": ["B2"]})],
    "buf":   [("buf", {"a": ["A"]})],
}

FUNCTIONS = {
    "nand2": lambda v: MASK ^ (v["a"] & v["b"]),
    "nor2":  lambda v: MASK ^ (v["a"] | v["b"]),
    "inv":   lambda v: MASK ^ v["a"],
    "and2":  lambda v: v["a"] & v["b"],
    "ao22":  lambda v: (v["a"] & v["b"]) | (v["c"] & v["d"]),
}


def read_def(path):
    """Places of the components of a DEF, in um."""
    places = {}
    pattern = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                          int(match.group(4)) / units)
    return places


class Spares:
    def __init__(self, places):
        self.free = defaultdict(list)
        for name, (master, x, y) in places.items():
            match = re.match(r"^spare_.*_(nand2|nor2|inv|aoi22|oai22|ao22|buf)_\d+$", name)
            if match:
                self.free[match.group(1)].append((name, master, x, y))
        self.used = []

    @staticmethod
    def bank(name):
        return re.sub(r"_(nand2|nor2|inv|aoi22|oai22|ao22|buf)_\d+$", "", name)

    def banks_near(self, x, y):
        """Banks by the distance of their nearest free spare."""
        distance = {}
        for entries in self.free.values():
            for name, _, ex, ey in entries:
                bank = self.bank(name)
                d = abs(ex - x) + abs(ey - y)
                if bank not in distance or d < distance[bank]:
                    distance[bank] = d
        return sorted(distance, key=lambda bank: distance[bank])

    def fits(self, bank, functions):
        """Whether the bank has free spares for all FUNCTIONS at once."""
        free = {kind: [entry for entry in entries if self.bank(entry[0]) == bank]
                for kind, entries in self.free.items()}
        for function in functions:
            for kind, _ in USES[function]:
                if free.get(kind):
                    free[kind].pop()
                    break
            else:
                return False
        return True

    def take(self, function, x, y, bank=None):
        """The nearest free spare that gives FUNCTION, in BANK if given."""
        best = None
        for kind, pins in USES[function]:
            for entry in self.free[kind]:
                if bank is not None and self.bank(entry[0]) != bank:
                    continue
                distance = abs(entry[2] - x) + abs(entry[3] - y)
                if best is None or distance < best[0]:
                    best = (distance, kind, pins, entry)
        if best is None:
            fail("no free spare gives %s" % function)
        distance, kind, pins, entry = best
        self.free[kind].remove(entry)
        self.used.append(entry)
        return entry[0], entry[1], pins, distance


# =============================================================================
# Mapping
# =============================================================================


class Mapping:
    def __init__(self, change, places, spares, mode):
        self.change = change
        self.places = places
        self.spares = spares
        self.mode = mode
        self.lines = []
        self.gates = []
        self.count = 0

    def place_of(self, reference):
        kind = reference[0]
        if kind == "pin":
            entry = self.places.get(reference[1].replace("\\", ""))
            if entry is None:
                fail("no place for %s" % reference[1])
            return entry[1], entry[2]
        if kind == "new":
            return self.net_places[reference[1]]
        return None

    def gate(self, function, inputs, near, label, bank=None):
        """A spare that gives FUNCTION of the input references, nearest to
        NEAR; returns the reference of its output."""
        name, master, pins, distance = self.spares.take(function, *near, bank=bank)
        self.count += 1
        output = "eco_%s" % label
        self.lines.append("eco_spare_out {%s} Y %s" % (name, output))
        for letter, reference in inputs.items():
            for pin in pins[letter]:
                self.lines.append("eco_spare_in {%s} %s %s" % (name, pin, self.text(reference)))
        self.gates.append((label, function, name, master, distance, near))
        self.net_places[output] = (self.places[name][1], self.places[name][2])
        return ("new", output)

    @staticmethod
    def text(reference):
        if reference[0] == "pin":
            return "[eco_pin_net {%s} %s]" % (odb_name(reference[1]), reference[2])
        return "[eco_new_net %s]" % reference[1]

    def build(self):
        self.net_places = {}
        change = self.change
        routed = change.routed

        # Sources
        valid_name, valid_pin, valid_inverted = change.output(VALID)
        ready_name, ready_pin, ready_inverted = change.find_ready()
        slot_q = [change.output(SLOT_Q % bit) for bit in range(6)]
        if not valid_inverted or not ready_inverted or not all(inverted for _, _, inverted in slot_q):
            fail("the mapping takes the valid flag, ready and the slot register inverted")
        flops = [change.output(SLOT % slot)[0] for slot in range(SLOTS)]
        centre = (sum(self.places[f.replace("\\", "")][1] for f in flops) / SLOTS,
                  sum(self.places[f.replace("\\", "")][2] for f in flops) / SLOTS)

        # Kill of the old clear: constants from one spare inverter on its tie
        # and the tie of that inverter's input
        kills = change.kill_pins()
        change.check_kill()
        one_name, one_master, _, _ = self.spares.take("inv", *centre)
        self.count += 1
        self.lines.append("eco_spare_out {%s} Y eco_one" % one_name)
        self.gates.append(("one", "inv", one_name, one_master, 0.0, centre))
        zero = "[eco_tie_net {%s} A]" % one_name
        for name, pin, value in kills:
            self.lines.append("eco_pin {%s} %s %s" % (odb_name(name), pin,
                                                      "[eco_new_net eco_one]" if value else zero))

        # Accept and the decoded offered slot: Han[i] low where the accept
        # meets slot_q[5:3] = i, Ln[j] low where slot_q[2:0] = j
        not_valid = ("pin", valid_name, valid_pin)
        not_ready = ("pin", ready_name, ready_pin)
        if self.mode == "grouped":
            # The far sources drive a spare buffer beside them
            not_valid = self.gate("buf", {"a": not_valid}, self.place_of(("pin", valid_name)), "valid_n")
            not_ready = self.gate("buf", {"a": not_ready}, self.place_of(("pin", ready_name)), "ready_n")
        accept = self.gate("nor2", {"a": not_valid, "b": not_ready}, centre, "accept")
        not_accept = self.gate("inv", {"a": accept}, centre, "accept_n")
        literal = {}
        for bit in range(6):
            name, pin, _ = slot_q[bit]
            literal[(bit, 0)] = ("pin", name, pin)
            literal[(bit, 1)] = self.gate("inv", {"a": literal[(bit, 0)]}, centre, "slot_%d" % bit)

        def not_literal(bit, value):
            return literal[(bit, 1 - value)]

        upper = {}
        for high in range(2):
            for low in range(2):
                upper[(high, low)] = self.gate("nor2", {"a": not_literal(5, high), "b": not_literal(4, low)},
                                               centre, "slot_54_%d%d" % (high, low))
        third = {value: self.gate("nor2", {"a": not_accept, "b": not_literal(3, value)}, centre,
                                  "accept_3_%d" % value) for value in range(2)}
        han = {}
        for index in range(8):
            han[index] = self.gate("nand2", {"a": upper[(index >> 2 & 1, index >> 1 & 1)], "b": third[index & 1]},
                                   centre, "high_n_%d" % index)
        lower = {}
        for high in range(2):
            for low in range(2):
                lower[(high, low)] = self.gate("nor2", {"a": not_literal(1, high), "b": not_literal(0, low)},
                                               centre, "slot_10_%d%d" % (high, low))
        ln = {}
        for index in range(8):
            ln[index] = self.gate("nand2", {"a": lower[(index >> 1 & 1, index & 1)], "b": literal[(2, index >> 2 & 1)]},
                                  centre, "low_n_%d" % index)

        # In the grouped mapping each line drives a spare buffer at the
        # centre of the bits that it serves
        if self.mode == "grouped":
            for index in range(8):
                bits = [self.places[flops[slot].replace("\\", "")] for slot in range(SLOTS) if slot >> 3 == index]
                han[index] = self.gate("buf", {"a": han[index]}, (sum(b[1] for b in bits) / 8,
                                       sum(b[2] for b in bits) / 8), "high_n_%d_buffer" % index)
                bits = [self.places[flops[slot].replace("\\", "")] for slot in range(SLOTS) if slot & 7 == index]
                ln[index] = self.gate("buf", {"a": ln[index]}, (sum(b[1] for b in bits) / 8,
                                      sum(b[2] for b in bits) / 8), "low_n_%d_buffer" % index)

        # Each slot_active bit: its old next state while Han or Ln is high
        moves = []
        order = sorted(range(SLOTS), key=lambda slot: -len(self.spares.free["ao22"]))
        for slot in order:
            flop = flops[slot]
            place = self.places[flop.replace("\\", "")]
            near = (place[1], place[2])
            old = ("pin", flop, "D")
            high, low = han[slot >> 3], ln[slot & 7]
            if self.mode == "grouped":
                # The cells of one bit come from one bank, the nearest that
                # has an AO22 or two NOR2 and an inverter free
                for bank in self.spares.banks_near(*near):
                    if self.spares.fits(bank, ["ao22"]):
                        data = self.gate("ao22", {"a": old, "b": high, "c": old, "d": low}, near,
                                         "slot_active_%d" % slot, bank)
                        break
                    if self.spares.fits(bank, ["nor2", "nor2", "inv"]):
                        clear = self.gate("nor2", {"a": high, "b": low}, near, "clear_%d" % slot, bank)
                        old_n = self.gate("inv", {"a": old}, near, "old_n_%d" % slot, bank)
                        data = self.gate("nor2", {"a": old_n, "b": clear}, near, "slot_active_%d" % slot, bank)
                        break
                else:
                    fail("no bank is left for slot_active[%d]" % slot)
            elif self.mode == "direct" or self.spares.free["ao22"] and self.nearest("ao22", near) <= \
                    self.nearest("nor2", near):
                data = self.gate("ao22", {"a": old, "b": high, "c": old, "d": low}, near, "slot_active_%d" % slot)
            else:
                clear = self.gate("nor2", {"a": high, "b": low}, near, "clear_%d" % slot)
                old_n = self.gate("inv", {"a": old}, near, "old_n_%d" % slot)
                data = self.gate("nor2", {"a": old_n, "b": clear}, near, "slot_active_%d" % slot)
            moves.append("eco_pin {%s} D %s" % (odb_name(flop), self.text(data)))

        # csr_rdata: the old next state unless a COMPLETION read meets core_down
        read_terms = change.find_read()
        down_name, down_pin, down_inverted = change.output(CORE_DOWN)
        read_flops = [change.output(READ % bit)[0] for bit in READ_BITS]
        read_centre = (sum(self.places[f.replace("\\", "")][1] for f in read_flops) / len(read_flops),
                       sum(self.places[f.replace("\\", "")][2] for f in read_flops) / len(read_flops))
        terms = []
        for index, (name, pin, inverted) in enumerate(read_terms):
            term = ("pin", name, pin)
            if inverted:
                term = self.gate("inv", {"a": term}, read_centre, "read_%d" % index)
            terms.append(term)
        read = terms[0]
        if len(terms) == 2:
            read = self.gate("and2", {"a": terms[0], "b": terms[1]}, read_centre, "read")
        down = ("pin", down_name, down_pin)
        if down_inverted:
            down = self.gate("inv", {"a": down}, read_centre, "core_down")
        kept = self.gate("nand2", {"a": read, "b": down}, read_centre, "read_kept")
        for bit, flop in zip(READ_BITS, read_flops):
            place = self.places[flop.replace("\\", "")]
            data = self.gate("and2", {"a": ("pin", flop, "D"), "b": kept}, (place[1], place[2]),
                             "csr_rdata_%d" % bit)
            moves.append("eco_pin {%s} D %s" % (odb_name(flop), self.text(data)))
        self.lines.extend(moves)
        self.kills = kills

    def nearest(self, kind, near):
        distances = [abs(entry[2] - near[0]) + abs(entry[3] - near[1]) for entry in self.spares.free[kind]]
        return min(distances) if distances else float("inf")

    def write(self, path, report):
        with open(path, "w") as script:
            script.write("# Edits of the register interface fixes on spare cells, made by spare_map.py (%s)\n"
                         % self.mode)
            for line in self.lines:
                script.write(line + "\n")
        with open(report, "w") as out:
            out.write("# %d pins tied where the pick entered the slot_active logic\n" % len(self.kills))
            for name, pin, value in self.kills:
                out.write("tie %s/%s %d\n" % (name, pin, value))
            out.write("# spare cells: signal, function, spare, cell, Manhattan distance in um from where it is needed\n")
            for label, function, name, master, distance, near in self.gates:
                out.write("spare %-18s %-6s %-34s %-24s %6.1f\n" % (label, function, name, master, distance))
            out.write("# %d spare cells used\n" % self.count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="final netlist of the release layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the release layout")
    parser.add_argument("--points", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--mode", choices=["direct", "packed", "grouped"], default="packed")
    parser.add_argument("--top", default="rndv_engine")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lef_pins = cones.read_lefs(args.lef)
        functions = cones.read_functions(args.liberty)
        macros = set(args.macros.split())
        routed = cones.Netlist(args.routed, args.top, lef_pins)
        patched = cones.Netlist(args.patched, args.top, lef_pins)
        with open(args.points) as points:
            changed = [register_base(line.strip()) for line in points if line.strip()]
        change = Change(routed, patched, functions, macros, changed)
        places = read_def(args.layout)
        mapping = Mapping(change, places, Spares(places), args.mode)
        mapping.build()
        mapping.write(args.output, args.report)
        print("spare_map: %d pins tied, %d spare cells, %d edits" % (len(mapping.kills), mapping.count,
                                                                    len(mapping.lines)))
    except EcoError as error:
        sys.exit("spare_map: error: %s" % error)


if __name__ == "__main__":
    main()
