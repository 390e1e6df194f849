#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_profile.py : sign-off power by kind, region, unit and register bank
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import os
import re
import statistics
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

from netlist import Netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEST = "workload"
RUN_SECONDS = 600

# Limits of the checks
SUM_TOLERANCE_MW = 0.1
SHARE_TOLERANCE = 0.002
CYCLE_TOLERANCE = 2

# A bank holds when its data changes in under half the cycles its clock runs
HOLD_RATIO = 0.5

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = ("CLK", "clk")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
REGIONAL_GATE = re.compile(r"^(?:gen_\w+\[(\d+)\]\.)?u_(\w+)_gate/")

# Instance prefix of the spare cells placed by the layout
SPARE = re.compile(r"^spare_")

KINDS = ["flop internal", "flop switching", "clock tree", "clock gate", "macro", "combinational",
         "spare", "physical", "leakage"]
ALLOWANCE = "SRAM allowance"
TOP_UNIT = "top level"
SPARE_UNIT = "spare cells"
NO_CLOCK = "no clock"

# Banks that the plan gave fine-grain gates, reported as planned or as built
PLANNED_GATES = [
    ("message slot context", ["u_message_control.slot_peer", "u_message_control.slot_type",
                              "u_message_control.outstanding"]),
    ("iterator levels", ["gen_iterator*.u_layout_iterator." + name for name in
                         ("slot_*", "leaf_word*", "first_displacement", "first_valid", "next_displacement",
                          "next_index", "next_valid")]),
    ("iterator checkpoints", ["gen_iterator*.u_layout_iterator." + name for name in
                              ("start_index", "resume_done", "packed_offset", "outer_end", "outer_final",
                               "out_done", "out_packed", "out_index_field")]),
    ("descriptor fetch buffers", ["u_descriptor_fetch.fifo_entry", "u_descriptor_fetch.response_data"]),
    ("tag_table staging", ["u_tag_table.pending_entry", "u_tag_table.pending_request"]),
    ("request_generator park stage", ["u_request_generator.park_stage_*"]),
    ("request_generator take stage", ["u_request_generator.take_*"]),
]

# Enable taken for an iterator's own gate where none is built: busy or offered a grant
ITERATOR_MODULE = "layout_iterator"
ITERATOR_ENABLE = ["busy", "grant_valid"]


class Failure(Exception):
    pass


def region_label(gate):
    """Region opened by a regional gate (iterator, tables, iterator 0), else None."""
    match = REGIONAL_GATE.match(gate)
    if not match:
        return None
    index, label = match.groups()
    return "%s %s" % (label, index) if index is not None else label


def gate_label(gate):
    return gate[:-len("/u_icg")] if gate.endswith("/u_icg") else gate


def milliwatts(watts):
    return watts * 1e3


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
def read_figures(run_dir):
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise Failure("no %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure("%s has no figure %s" % (path, name))
    return figures


def read_instances(run_dir):
    path = os.path.join(run_dir, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure("no %s" % path)
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure("%s: header is not %s" % (path, " ".join(header)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure("%s line %d not understood: %s" % (path, number, line.strip()[:100]))
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure("%s line %d: the parts do not add up to the total" % (path, number))
            if fields[0] in instances:
                raise Failure("%s line %d: %s given twice" % (path, number, fields[0]))
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise Failure("%s has no instances" % path)
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def activity_key(name):
    return name.replace("\\", "").replace("/", ".")


def read_activity(run_dir):
    """Toggle rate and duty of each pin, keyed instance.pin with / as a dot."""
    path = os.path.join(run_dir, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise Failure("no %s" % path)
    activity = {}
    tail = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = ACTIVITY.match(line)
        if match and not tail:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure("%s line %d not understood: %s" % (path, number, line[:100]))
        elif line.startswith("foreach ") or tail:
            tail.append(line)
        elif line.strip():
            raise Failure("%s line %d not understood: %s" % (path, number, line[:100]))

    # The file ends in the loop that applies the table, and in nothing else
    text = "\n".join(tail)
    if not activity or text.count("{") != text.count("}") or "::so::activity" not in text:
        raise Failure("%s: no activity table, or no complete loop after it" % path)
    return activity


def read_macro_views(run_dir, macros):
    """Clock pin energy (J) of each macro's rise and fall, from its Liberty view."""
    folder = os.path.join(run_dir, "power")
    energy = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lib"):
            continue
        text = open(os.path.join(folder, name)).read()
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volt = re.search(r'voltage_unit\s*:\s*"([\d.]+)(m?V)"', text)
        if not load or not volt:
            raise Failure("%s: no load or voltage unit" % name)
        scale = {"ff": 1e-15, "pf": 1e-12}[load.group(2).lower()] * float(load.group(1))
        scale *= (float(volt.group(1)) * (1e-3 if volt.group(2) == "mV" else 1.0)) ** 2
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*)", text, re.S):
            pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)", body, re.S)
            if not pin:
                raise Failure("%s: no clk pin in %s" % (name, cell))
            edges = []
            for edge in ("rise_power", "fall_power"):
                values = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
                if not values:
                    raise Failure("%s: no clk %s in %s" % (name, edge, cell))
                edges.append(statistics.mean(float(value) for value in values.group(1).split(",")) * scale)
            energy[cell] = tuple(edges)
    missing = [macro for macro in macros if macro not in energy]
    if missing:
        raise Failure("no Liberty view in %s for %s" % (folder, " ".join(missing)))
    return energy


def enable_active_high(master):
    """Polarity of ce_in in the SRAM's simulation model."""
    path = os.path.join(ROOT, "sim", master + ".v")
    if not os.path.isfile(path):
        raise Failure("no simulation model %s" % path)
    text = open(path).read()
    high = re.search(r"\bif\s*\(\s*ce_in\b", text)
    low = re.search(r"\bif\s*\(\s*[!~]\s*ce_in\b", text)
    if bool(high) == bool(low):
        raise Failure("%s: polarity of ce_in not found" % path)
    return bool(high)


def read_allowance(path):
    if not os.path.isfile(path):
        raise Failure("no %s" % path)
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    allowance = limits.get("power", {}).get("macro_mw")
    if not allowance:
        raise Failure("%s has no power.macro_mw" % path)
    return allowance


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Design:
    """Cells of the final netlist with their kind, clock region and unit."""

    def __init__(self, path, macros):
        netlist = Netlist(path)
        self.ports = netlist.ports
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in netlist.cells.items():
            pins = {}
            for pin, net in connections.items():
                if net.startswith("{"):
                    pins[pin] = [bit.strip() for bit in net.strip("{}").split(",") if bit.strip()]
                else:
                    pins[pin] = [net]
            self.cells[name] = (master, pins)
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            if not outputs and not PHYSICAL.match(master) and not SPARE.match(name):
                raise Failure("%s (%s) has no known output pin" % (name, master))
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.drivers:
                            raise Failure("net %s has two drivers" % net)
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.spares, self.spares_used = self.find_spares()
        self.kind = {}
        for name, (master, _) in self.cells.items():
            if name in self.spares:
                self.kind[name] = "spare"
            elif master in macros:
                self.kind[name] = "macro"
            elif SEQUENTIAL.match(master):
                self.kind[name] = "flop"
            elif CLOCK_GATE.match(master):
                self.kind[name] = "clock gate"
            elif PHYSICAL.match(master):
                self.kind[name] = "physical"
            else:
                self.kind[name] = "combinational"
        self.source_memo = {}

    def find_spares(self):
        """Spare cells left unused, with their ties, and the spares taken into use."""
        unused = set()
        driving = []
        for name, (master, pins) in self.cells.items():
            if not SPARE.match(name):
                continue
            outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
            if outputs:
                driving.append((name, outputs))
            else:
                unused.add(name)

        # A spare whose output is connected but read by nothing is neither unused
        # nor taken into use, so it is refused rather than given a kind.
        spares = set(unused)
        used = []
        for name, outputs in driving:
            for net in outputs:
                if not self.loads.get(net) and net not in self.ports:
                    raise Failure("spare cell %s (%s) drives %s, which nothing reads"
                                  % (name, self.cells[name][0], net))
            loads = {load for net in outputs for load, _ in self.loads.get(net, [])}
            if loads <= unused and not any(net in self.ports for net in outputs):
                spares.add(name)
            else:
                used.append(name)
        return spares, used

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin)
        return nets[0] if nets else None

    def clock_pin(self, name):
        return next((pin for pin in CLOCK_PINS if pin in self.cells[name][1]), None)

    def clock_network(self, roots):
        """Cells that carry a clock from the root ports to the clock pins."""
        network = set()
        pending = list(roots)
        seen = set(pending)
        while pending:
            net = pending.pop()
            for cell, pin in self.loads.get(net, []):
                kind = self.kind[cell]
                if kind in ("flop", "macro", "spare") or (kind == "clock gate" and pin != "CLK"):
                    continue
                if kind == "clock gate" or kind == "combinational":
                    if kind == "combinational":
                        network.add(cell)
                    for out_pin, nets in self.cells[cell][1].items():
                        if out_pin in OUTPUT_PINS:
                            for out in nets:
                                if out not in seen:
                                    seen.add(out)
                                    pending.append(out)
        for cell in network:
            if self.kind[cell] == "combinational":
                self.kind[cell] = "clock tree"
        return network

    def clock_source(self, net, functional, depth=0):
        """Root clock port behind a clock net, with the gates on the way from the root down."""
        if net in self.source_memo:
            return self.source_memo[net]
        if depth > 200:
            raise Failure("clock trace too deep at %s" % net)
        result = (None, ())
        if net in self.ports:
            result = (net, ())
        elif net in self.drivers:
            cell, _ = self.drivers[net]
            master, pins = self.cells[cell]
            if self.kind[cell] == "clock gate":
                clock, chain = self.clock_source(pins["CLK"][0], functional, depth + 1)
                result = (clock, chain + (cell,))
            elif BUFFER.match(master) and "A" in pins:
                result = self.clock_source(pins["A"][0], functional, depth + 1)
            else:
                # A root mux: the functional clock among its inputs
                found = {self.clock_source(nets[0], functional, depth + 1)
                         for pin, nets in pins.items() if pin not in OUTPUT_PINS}
                found = [source for source in found if source[0] in functional]
                if len(found) == 1:
                    result = found[0]
        self.source_memo[net] = result
        return result

    def region_of_source(self, source, gated_clocks, regional):
        clock, chain = source
        if clock is None:
            return NO_CLOCK
        if chain and chain[0] in regional:
            return region_label(chain[0])
        return "ungated " + clock if clock in gated_clocks else clock


def unit_of_name(name):
    if "." in name:
        head = name.split(".")[0]
        if "/" not in head:
            return head
    return TOP_UNIT


def bank_of_name(name):
    bank = re.sub(r"\$.*$", "", name)
    bank = re.sub(r"(\[\d+\])+$", "", bank)
    return bank.replace("/", ".")


def assign_homes(design, fixed):
    """Unit and region of every cell: fixed ones by name and clock, others by the majority of their loads."""
    home = dict(fixed)
    state = {}
    for start in design.cells:
        if start in home:
            continue
        stack = [start]
        while stack:
            cell = stack[-1]
            if cell in home:
                stack.pop()
                continue
            loads = []
            for pin, nets in design.cells[cell][1].items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        loads.extend(load for load, _ in design.loads.get(net, []))
            waiting = [load for load in loads if load not in home and state.get(load) != "open"]
            if state.get(cell) != "open" and waiting:
                state[cell] = "open"
                stack.extend(waiting)
                continue
            votes = Counter(home[load] for load in loads if home.get(load) is not None)
            home[cell] = min(votes, key=lambda key: (-votes[key], key)) if votes else None
            state[cell] = "done"
            stack.pop()

    # Cells that drive only ports take the majority of their drivers
    changed = True
    while changed:
        changed = False
        for cell, value in home.items():
            if value is not None:
                continue
            votes = Counter()
            for pin, nets in design.cells[cell][1].items():
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        driver = design.drivers.get(net)
                        if driver and home.get(driver[0]) is not None:
                            votes[home[driver[0]]] += 1
            if votes:
                home[cell] = min(votes, key=lambda key: (-votes[key], key))
                changed = True
    return {cell: value or (TOP_UNIT, NO_CLOCK) for cell, value in home.items()}


# -----------------------------------------------------------------------------
# RTL names and the bench probe
# -----------------------------------------------------------------------------
def rtl_modules(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    modules = {}
    for name in design["files"]:
        text = open(os.path.join(ROOT, name)).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[module] = body
    return design, modules


def instance_module(modules, body, instance):
    pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b%s\s*\(" % re.escape(instance)
    for match in re.finditer(pattern, body):
        if match.group(1) in modules:
            return match.group(1)
    return None


def resolve(modules, top, path):
    """Module of an RTL path and whether the name is declared there, with its unpacked form."""
    parts = path.split(".")
    module = top
    for part in parts[:-1]:
        plain = re.sub(r"\[\d+\]$", "", part)
        body = modules[module]
        inner = instance_module(modules, body, plain)
        if inner:
            module = inner
        elif not re.search(r"\bbegin\s*:\s*%s\b" % re.escape(plain), body):
            return module, None
    name = parts[-1]
    declaration = re.search(r"\b(?:logic|reg|bit|wire|\w+_t)\b(?:\s+signed)?\s*(?:\[[^\]]*\]\s*)*"
                            r"(?:\w+\s*(?:\[[^\]]*\]\s*)*,\s*)*%s\s*((?:\[[^\]]*\]\s*)*)[;,)=]"
                            % re.escape(name), modules[module])
    if not declaration:
        return module, None
    return module, bool(declaration.group(1).strip())


BLOCK_TOKEN = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b")


def named_blocks(body):
    """Outermost named begin-end blocks of a body by label, and the text outside them."""
    blocks = {}
    outside = []
    depth = 0
    opened = None
    last = 0
    for token in BLOCK_TOKEN.finditer(body):
        if token.group(0) == "end":
            depth -= 1
            if opened and depth == opened[0]:
                blocks[opened[1]] = body[opened[2]:token.start()]
                last = token.end()
                opened = None
        else:
            if opened is None and token.group(1):
                outside.append(body[last:token.start()])
                opened = (depth, token.group(1), token.end())
            depth += 1
    outside.append(body[last:])
    return blocks, "".join(outside)


def gate_enable(modules, top, gate):
    """RTL path of the signal on the enable of a clock gate wrapper, or None."""
    parts = gate.split("/")[0].split(".")
    body = modules[top]
    for part in parts[:-1]:
        plain = re.sub(r"\[\d+\]$", "", part)
        blocks, outside = named_blocks(body)
        inner = instance_module(modules, outside, plain)
        if inner:
            body = modules[inner]
        elif plain in blocks:
            body = blocks[plain]
        else:
            return None
    found = re.search(r"\b%s\s*\((.*?)\);" % re.escape(parts[-1]), named_blocks(body)[1], re.S)
    signal = found and re.search(r"\.enable\s*\(\s*(\w+)\s*\)", found.group(1))
    return ".".join(parts[:-1] + [signal.group(1)]) if signal else None


def probe_source(banks, clocks, labels, macros, enables, iterators, gates=(), flats=()):
    """Probe top that counts, once a cycle, each bank's changes, the enabled cycles and the SRAM accesses."""
    core_clock = clocks[0]

    def bank_value(index):
        path, unpacked, _ = banks[index]
        return "{>>{bench.dut.%s}}" % path if unpacked else "bench.dut." + path

    lines = ["`timescale 1ns / 1ps", "", "module power_probe;", "", "  rndv_engine_tb bench ();", "",
             "  string  counts_path;",
             "  longint cycles [%d];" % len(clocks),
             "  bit     started [%d];" % len(clocks),
             "  longint count [%d];" % len(labels),
             "  longint changes [%d];" % max(1, len(banks))]
    for index, (path, _, _) in enumerate(banks):
        lines.append("  logic [$bits(bench.dut.%s)-1:0] last_%d;" % (path, index))
    for index, path in enumerate(flats):
        lines.append("  logic [$bits(bench.dut.%s)-1:0] flat_%d;" % (path, index))
    for index, (_, _, parts) in enumerate(gates):
        for part, (_, ranges) in enumerate(parts):
            width = sum(high - low + 1 for high, low in ranges)
            lines.append("  logic [%d:0] part_%d_%d;" % (width - 1, index, part))
    lines += ["", "  initial begin",
              "    if (!$value$plusargs(\"counts=%s\", counts_path)) counts_path = \"power_probe.counts\";",
              "    foreach (cycles[index]) begin cycles[index] = 0; started[index] = 1'b0; end",
              "    foreach (count[index]) count[index] = 0;",
              "    foreach (changes[index]) changes[index] = 0;",
              "  end", ""]

    def counted(label, condition):
        lines.append("    if (%s) count[%d] += 1;" % (condition, labels.index(label)))

    for clock_index, clock in enumerate(clocks):
        lines.append("  // Sampled at the falling edge, the value that the next rising edge takes")
        lines.append("  always @(negedge bench.%s) begin" % clock)
        lines.append("    cycles[%d] += 1;" % clock_index)
        if clock == core_clock:
            for index, path in enumerate(flats):
                lines.append("    flat_%d = bench.dut.%s;" % (index, path))
            for region, signal in sorted(enables.items()):
                counted("enable " + region, "bench.dut." + signal)
            for unit, path in iterators:
                counted("iterator " + unit, " || ".join("bench.dut.%s.%s" % (path, name) for name in ITERATOR_ENABLE))
            for name, path, enable in macros:
                macro = "bench.dut." + path
                clocked = "bench.dut." + enable if enable else "1'b1"
                counted("write " + name, "%s && %s.ce_in && %s.we_in" % (clocked, macro, macro))
                counted("read " + name, "%s && %s.ce_in && !%s.we_in" % (clocked, macro, macro))
                counted("stray " + name, "!(%s) && %s.ce_in" % (clocked, macro))
        for index, (path, unpacked, root) in enumerate(banks):
            if root != clock:
                continue
            lines.append("    if (started[%d] && %s != last_%d) changes[%d] += 1;"
                         % (clock_index, bank_value(index), index, index))
            lines.append("    last_%d <= %s;" % (index, bank_value(index)))

        # Fine gates: a change of any of their flops, whole banks or parts of banks
        if clock == core_clock:
            for index, (label, whole, parts) in enumerate(gates):
                terms = ["%s != last_%d" % (bank_value(bank), bank) for bank in whole]
                updates = []
                for part, (flat, ranges) in enumerate(parts):
                    select = "{%s}" % ", ".join("flat_%d[%d:%d]" % (flat, high, low) for high, low in ranges)
                    terms.append("%s != part_%d_%d" % (select, index, part))
                    updates.append("    part_%d_%d <= %s;" % (index, part, select))
                lines.append("    if (started[%d] && (%s)) count[%d] += 1;"
                             % (clock_index, " || ".join(terms), labels.index("change " + label)))
                lines.extend(updates)
        lines.append("    started[%d] = 1'b1;" % clock_index)
        lines.append("  end")
        lines.append("")
    lines += ["  final begin", "    int handle;", "    handle = $fopen(counts_path, \"w\");"]
    for clock_index, clock in enumerate(clocks):
        lines.append("    $fwrite(handle, \"cycles %s %%0d\\n\", cycles[%d]);" % (clock, clock_index))
    for index, label in enumerate(labels):
        lines.append("    $fwrite(handle, \"count %s %%0d\\n\", count[%d]);" % (label, index))
    if banks:
        lines.append("    foreach (changes[index]) $fwrite(handle, \"bank %0d %0d\\n\", index, changes[index]);")
    lines += ["    $fclose(handle);", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def flat_bits(bank, names):
    """Bit of each flop in its packed bank, from names such as bank[103], or None."""
    bits = []
    for name in names:
        plain = re.sub(r"\$.*$", "", name).replace("/", ".")
        match = re.fullmatch(r"\[(\d+)\]", plain[len(bank):])
        if not plain.startswith(bank) or not match:
            return None
        bits.append(int(match.group(1)))
    return bits


def bit_ranges(bits):
    """Runs of adjacent bits as (high, low), highest first."""
    ranges = []
    for bit in sorted(set(bits), reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1] = (ranges[-1][0], bit)
        else:
            ranges.append((bit, bit))
    return ranges


def bench_sources(design, probe):
    sim_dir = os.path.join(ROOT, "sim")
    macros = [os.path.join(sim_dir, macro + ".v") for macro in design["macros"]]
    models = sorted(os.path.join(sim_dir, name) for name in os.listdir(sim_dir)
                    if name.endswith((".v", ".sv")))
    models = [path for path in models if path not in macros] + macros
    files = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    return models + files + [probe]


def run_probe(build_dir, verilate, jobs, sources, period_ns, counts_path, build):
    binary = os.path.join(build_dir, "obj", "power_probe")
    if build:
        if not verilate:
            raise Failure("no compile command: give --verilate or VERILATE")
        command = verilate.split() + ["--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
                                      "--top-module", "power_probe", "--Mdir", os.path.join(build_dir, "obj"),
                                      "-o", "power_probe"] + sources
        with open(os.path.join(build_dir, "build.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise Failure("probe build failed, see %s" % os.path.join(build_dir, "build.log"))
    log_path = os.path.join(build_dir, TEST + ".log")
    command = [binary, "+test=" + TEST, "+period_ns=%g" % period_ns, "+counts=" + counts_path]
    if os.path.exists(counts_path):
        os.remove(counts_path)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise Failure("bench run took longer than %d s" % RUN_SECONDS)
    lines = open(log_path).read().splitlines()
    if status != 0 or not lines or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Failure("the bench run did not pass (status %d), see %s" % (status, log_path))


def read_counts(path, bank_count, labels):
    if not os.path.isfile(path):
        raise Failure("no probe counts %s" % path)
    cycles, counts, changes = {}, {}, {}
    for line in open(path):
        words = line.split()
        try:
            if words[0] == "cycles" and len(words) == 3:
                cycles[words[1]] = int(words[2])
            elif words[0] == "count" and len(words) >= 4:
                counts[" ".join(words[1:-1])] = int(words[-1])
            elif words[0] == "bank" and len(words) == 3:
                changes[int(words[1])] = int(words[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure("%s: line not understood: %s" % (path, line.strip()[:80]))
    if sorted(changes) != list(range(bank_count)):
        raise Failure("%s: %d banks counted, %d probed" % (path, len(changes), bank_count))
    missing = [label for label in labels if label not in counts]
    if missing:
        raise Failure("%s: no count of %s" % (path, ", ".join(missing)))
    return cycles, counts, changes


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.summary = []

    def add(self, text="", summary=False):
        self.lines.append(text)
        if summary:
            self.summary.append(text)

    def title(self, text):
        self.add()
        self.add(text)
        self.add("=" * len(text))

    def table(self, header, rows, widths):
        def line(values):
            cells = []
            for value, width in zip(values, widths):
                text = value if isinstance(value, str) else ("%.3f" % value)
                cells.append(text.ljust(-width) if width < 0 else text.rjust(width))
            return "  ".join(cells).rstrip()
        self.add(line(header))
        self.add("  ".join("-" * abs(width) for width in widths))
        for row in rows:
            self.add(line(row))


def share(value):
    return "n/a" if value is None else "%.4f" % value


def settled_change(info):
    """Exact change share, else the upper bound, which gives the smaller idle cost."""
    if "change" in info:
        return info["change"]
    return info["bounds"][1] if info["bounds"] else None


def built_status(behind, flops):
    if flops and behind == flops:
        return "built"
    return "part" if behind else "planned"


def kind_columns(table):
    return [milliwatts(table.get(kind, 0.0)) for kind in KINDS] + [milliwatts(sum(table.values()))]


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of a layout by kind, clock region, unit "
                                     "and register bank, with the clock share and data change share of "
                                     "each bank from a probe run of the RTL workload.")
    parser.add_argument("--signoff-dir", required=True, help="sign-off run folder of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "rndv_engine.limits.toml"))
    parser.add_argument("--design", required=True, help="design description of the grade, with its clocks")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "power_profile"))
    parser.add_argument("--report", help="report file, default power_profile.rpt in the build folder")
    parser.add_argument("--verilate", default=os.environ.get("VERILATE"),
                        help="command that compiles the probe, with the options of Verilator (make gives it)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--no-build", action="store_true", help="run the probe already built")
    parser.add_argument("--counts", help="read these probe counts, without a run")
    args = parser.parse_args()

    report = Report()
    try:
        os.makedirs(args.build_dir, exist_ok=True)
        report_path = args.report or os.path.join(args.build_dir, "power_profile.rpt")
        status = profile(args, report)
    except (Failure, OSError) as problem:
        print("FAIL power_profile: %s" % problem)
        return 1
    with open(report_path, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    print("\n".join(report.summary))
    print("report: %s" % report_path)
    return status


def profile(args, report):
    figures = read_figures(args.signoff_dir)
    allowance = read_allowance(args.limits)
    instances = read_instances(args.signoff_dir)
    activity = read_activity(args.signoff_dir)
    rtl_design, modules = rtl_modules(args.design)
    design = Design(args.netlist, set(allowance))
    failures = []

    # Same layout on both sides
    for name in design.cells:
        if name not in instances:
            raise Failure("%s is in the netlist but not in the sign-off power table" % name)
        if instances[name][0] != design.cells[name][0]:
            raise Failure("%s is %s in the netlist and %s in the power table"
                          % (name, design.cells[name][0], instances[name][0]))
    for name, (master, *_) in instances.items():
        if name not in design.cells:
            if not PHYSICAL.match(master):
                raise Failure("%s (%s) is in the power table but not in the netlist" % (name, master))
            design.kind[name] = "physical"

    # Clock network, roots and regions
    clocks = [clock["port"] for clock in rtl_design["clocks"]]
    functional = [clock["port"] for clock in rtl_design["clocks"] if clock.get("period_ns")]
    core_clock = rtl_design["clocks"][0]["port"]
    period_ns = rtl_design["clocks"][0]["period_ns"]
    missing = [clock for clock in clocks if clock not in design.ports]
    if missing:
        raise Failure("netlist has no clock port %s" % " ".join(missing))
    design.clock_network(clocks)
    gates = [name for name, kind in design.kind.items() if kind == "clock gate"]
    gate_source = {gate: design.clock_source(design.net(gate, "CLK"), functional) for gate in gates}
    gated_clocks = {source[0] for source in gate_source.values()}
    regional = sorted(gate for gate in gates if not gate_source[gate][1] and region_label(gate))
    root_rate = {clock: activity.get(clock, (0.0, 0.0))[0] for clock in functional}
    for clock, rate in root_rate.items():
        if rate <= 0:
            raise Failure("activity gives no rate for clock port %s" % clock)

    fixed = {}
    region = {}
    clock_rate = {}
    source_of = {}
    for name, kind in design.kind.items():
        if name not in design.cells:
            fixed[name] = (TOP_UNIT, NO_CLOCK)
            continue
        if kind == "spare":
            pin = design.clock_pin(name)
            source = design.clock_source(design.net(name, pin), functional) if pin else (None, ())
            region[name] = design.region_of_source(source, gated_clocks, regional)
            fixed[name] = (SPARE_UNIT, region[name])
        elif kind in ("flop", "macro", "clock gate"):
            pin = design.clock_pin(name)
            source = design.clock_source(design.net(name, pin), functional) if pin else (None, ())
            source_of[name] = source
            region[name] = design.region_of_source(source, gated_clocks, regional)
            if source[0] is None:
                failures.append("%s: clock pin reaches no functional clock" % name)
            rate = activity.get("%s.%s" % (activity_key(name), pin))
            if rate is None:
                raise Failure("activity has no clock pin rate for %s" % name)
            clock_rate[name] = (source[0], rate[0])
            fixed[name] = (unit_of_name(name), region[name])
        elif kind == "clock tree":
            output = next(nets[0] for pin, nets in design.cells[name][1].items() if pin in OUTPUT_PINS)
            source_of[name] = design.clock_source(output, functional)
            region[name] = design.region_of_source(source_of[name], gated_clocks, regional)
        elif "." in name or "/" in name:
            fixed[name] = (unit_of_name(name), None)

    # Gates below the regions: memory gates clock SRAMs alone, fine gates flops
    below = defaultdict(list)
    tree_below = defaultdict(list)
    for name, (_, chain) in source_of.items():
        lower = [gate for gate in chain if gate not in regional]
        if design.kind[name] == "clock tree":
            if lower:
                tree_below[lower[-1]].append(name)
        elif design.kind[name] in ("flop", "macro") and lower:
            if len(lower) > 1:
                raise Failure("%s is below %s, more than one gate within its region" % (name, " and ".join(lower)))
            below[lower[0]].append(name)
    memory_gates = sorted(gate for gate, sinks in below.items() if all(design.kind[sink] == "macro" for sink in sinks))
    fine_gates = sorted(gate for gate in below if gate not in memory_gates)
    memory_of = {sink: gate for gate in memory_gates for sink in below[gate]}
    fine_of = {sink: gate for gate in fine_gates for sink in below[gate]}
    empty = [gate for gate in gates if gate not in regional and gate not in below]
    if empty:
        failures.append("%d clock gates clock no flop or SRAM: %s" % (len(empty), " ".join(sorted(empty))))
    homes = assign_homes(design, {name: value for name, value in fixed.items() if value[1] is not None})
    for name, value in fixed.items():
        if value[1] is None:
            homes[name] = (value[0], homes.get(name, (None, NO_CLOCK))[1])
    unit = {name: value[0] for name, value in homes.items()}
    for name in design.kind:
        region.setdefault(name, homes[name][1])

    # Power by kind, region and unit
    by_kind = defaultdict(float)
    by_region = defaultdict(lambda: defaultdict(float))
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, (master, internal, switching, leakage) in instances.items():
        kind = design.kind[name]
        parts = {"leakage": leakage}
        if kind == "flop":
            parts["flop internal"] = internal
            parts["flop switching"] = switching
        else:
            parts[kind] = internal + switching
        for part, watts in parts.items():
            by_kind[part] += watts
            by_region[region[name]][part] += watts
            by_unit[unit[name]][part] += watts
    macro_cells = [name for name, kind in design.kind.items() if kind == "macro"]
    allowance_w = sum(allowance[design.cells[name][0]] for name in macro_cells) * 1e-3
    total_mw = milliwatts(sum(by_kind.values()) + allowance_w)
    difference = total_mw - figures["power_mw"]

    report.add("Power profile of %s" % os.path.abspath(args.signoff_dir))
    report.add("netlist %s, %d cells, %d flops, %d macros" % (
        os.path.abspath(args.netlist), len(design.cells),
        sum(1 for kind in design.kind.values() if kind == "flop"), len(macro_cells)))
    report.add("workload %s, %.1f ns" % (TEST, figures["workload_ns"]))

    report.title("1 Power by kind (mW)")
    rows = [(kind, milliwatts(by_kind.get(kind, 0.0))) for kind in KINDS]
    rows.append(("%s, %d x %s mW" % (ALLOWANCE, len(macro_cells),
                 "/".join(sorted({"%g" % allowance[design.cells[name][0]] for name in macro_cells}))),
                 milliwatts(allowance_w)))
    report.table(["kind", "mW"], rows, [-40, 10])
    report.add()
    report.add("total %.3f mW, sign-off power_mw %.3f mW" % (total_mw, figures["power_mw"]), True)
    report.add("difference %+.4f mW (limit %.1f)" % (difference, SUM_TOLERANCE_MW), True)
    if abs(difference) > SUM_TOLERANCE_MW:
        failures.append("the kinds add up to %.3f mW against sign-off's %.3f mW" % (total_mw, figures["power_mw"]))
    tree_parts = [sum(instances[name][column] for name, kind in design.kind.items() if kind == "clock tree")
                  for column in (1, 2)]
    report.add("Macro rows hold each macro's own view. Leakage is that of every cell, macros included.")
    report.add("The clock tree is %.3f mW internal and %.3f mW switching, whose leaf nets carry the clock"
               % tuple(milliwatts(part) for part in tree_parts))
    report.add("pins of the flops and SRAMs.")

    # Gate and spare figures
    classes = [("regional", regional), ("fine-grain", fine_gates), ("memory", memory_gates)]
    report.add("Clock gates: " + ", ".join("%d %s %.4f mW" % (len(members), label, milliwatts(
        sum(instances[gate][1] + instances[gate][2] for gate in members))) for label, members in classes))
    spare_flops = [name for name in design.spares if SEQUENTIAL.match(design.cells[name][0])]
    spare_ties = [name for name in design.spares if any(pin in OUTPUT_PINS for pin in design.cells[name][1])]
    report.add("Spare cells: %d unused, of which %d flops and %d ties, %.4f mW with leakage (flops %.4f mW "
               "internal); %d taken into use and counted by their cell"
               % (len(design.spares), len(spare_flops), len(spare_ties),
                  milliwatts(sum(sum(instances[name][1:]) for name in design.spares)),
                  milliwatts(sum(instances[name][1] for name in spare_flops)), len(design.spares_used)))

    header = ["", "flop int", "flop sw", "tree", "gate", "macro", "comb", "spare", "phys", "leak", "total"]
    widths = [-22] + [9] * 10
    report.title("2 Power by clock region (mW)")
    order = sorted(by_region, key=lambda key: -sum(by_region[key].values()))
    rows = [[name] + kind_columns(by_region[name]) for name in order]
    rows.append([ALLOWANCE] + [0.0] * 9 + [milliwatts(allowance_w)])
    report.table(header, rows, widths)
    flop_counts = Counter(region[name] for name, kind in design.kind.items() if kind == "flop")
    report.add()
    report.add("flops by region: " + ", ".join("%s %d" % (name, flop_counts[name])
                                               for name in order if flop_counts[name]))
    for name in order:
        fine_here = [gate for gate in fine_gates if region[gate] == name]
        memory_here = [gate for gate in memory_gates if region[gate] == name]
        if fine_here or memory_here:
            gated = sum(1 for flop in fine_of if region[flop] == name and design.kind[flop] == "flop")
            report.add("%s: %d fine-grain gates over %d flops, %d memory gates"
                       % (name, len(fine_here), gated, len(memory_here)))

    report.title("3 Power by unit (mW)")
    order = sorted(by_unit, key=lambda key: -sum(by_unit[key].values()))
    rows = [[name] + kind_columns(by_unit[name]) for name in order]
    rows.append([ALLOWANCE] + [0.0] * 9 + [milliwatts(allowance_w)])
    report.table(header, rows, [-26] + [9] * 10)

    # Clock pin energy of each flop cell, from flops whose data never moved
    flops = [name for name, kind in design.kind.items() if kind == "flop"]
    samples = defaultdict(list)
    ratios = defaultdict(list)
    for name in flops:
        master = design.cells[name][0]
        _, rate = clock_rate[name]
        if rate <= 0:
            continue
        key = activity_key(name)
        others = [activity.get("%s.%s" % (key, pin), (1.0, 0.0))[0]
                  for pin in design.cells[name][1] if pin not in CLOCK_PINS]
        ratio = instances[name][1] / rate
        ratios[master].append(ratio)
        if all(other == 0 for other in others):
            samples[master].append(ratio)
    clock_energy = {}
    bounded = []
    for master, values in ratios.items():
        if samples[master]:
            clock_energy[master] = statistics.median(samples[master])
        else:
            clock_energy[master] = min(values)
            bounded.append(master)

    # Register banks
    banks = defaultdict(list)
    for name in flops:
        banks[bank_of_name(name)].append(name)
    bank_info = {}
    for bank, members in banks.items():
        roots = {clock_rate[name][0] for name in members}
        regions = sorted({region[name] for name in members})
        root = roots.pop() if len(roots) == 1 else None
        internal = sum(instances[name][1] for name in members)
        clock_pin = sum(min(instances[name][1], clock_energy.get(design.cells[name][0], 0.0) * clock_rate[name][1])
                        for name in members)
        total = sum(sum(instances[name][1:]) for name in members)
        clock_share = None
        if root in root_rate:
            clock_share = statistics.mean(clock_rate[name][1] for name in members) / root_rate[root]
        bit_rates = [activity.get("%s.QN" % activity_key(name), (None,))[0] for name in members]
        bounds = None
        if root in root_rate and None not in bit_rates:
            cycle_rate = root_rate[root] / 2.0
            bounds = (max(bit_rates) / cycle_rate, min(1.0, sum(bit_rates) / cycle_rate))
        bank_info[bank] = {"flops": len(members), "root": root, "regions": regions, "internal": internal,
                           "clock_pin": clock_pin, "total": total, "clock": clock_share, "bounds": bounds,
                           "unit": unit[members[0]], "fine": {fine_of[name] for name in members if name in fine_of},
                           "behind": sum(1 for name in members if name in fine_of)}
        if root is None:
            failures.append("bank %s has flops on more than one root clock" % bank)

    # Exact change counts from the RTL run
    top = rtl_design["top"]
    probed = []
    not_probed = []
    for bank in sorted(bank_info):
        info = bank_info[bank]
        _, unpacked = resolve(modules, top, bank)
        if unpacked is None or info["root"] is None:
            not_probed.append(bank)
        else:
            probed.append((bank, unpacked, info["root"]))
    enables = {}
    for gate in regional:
        signal = gate_enable(modules, top, gate)
        if not signal:
            raise Failure("no enable signal in the RTL for gate %s" % gate)
        enables[region_label(gate)] = signal

    # Flops of each fine gate in the probe: whole banks, or bits of a packed bank
    # that several gates share
    bank_index = {bank: index for index, (bank, _, _) in enumerate(probed)}
    flats = []
    gate_groups = []
    gate_not_probed = {}
    for gate in fine_gates:
        members = defaultdict(list)
        for name in below[gate]:
            if design.kind[name] == "flop":
                members[bank_of_name(name)].append(name)
        whole, parts, missing = [], [], []
        for bank, names in sorted(members.items()):
            if bank not in bank_index or bank_info[bank]["root"] != core_clock:
                missing.append(bank)
            elif len(names) == bank_info[bank]["flops"]:
                whole.append(bank_index[bank])
            else:
                bits = flat_bits(bank, names)
                if bits is None or probed[bank_index[bank]][1]:
                    missing.append(bank)
                    continue
                if bank not in flats:
                    flats.append(bank)
                parts.append((flats.index(bank), bit_ranges(bits)))
        if missing:
            gate_not_probed[gate] = missing
        else:
            gate_groups.append((gate, whole, parts))
    iterators = []
    for unit_name in sorted(set(unit.values())):
        path = unit_name + ".u_layout_iterator"
        if resolve(modules, top, path + ".busy")[0] == ITERATOR_MODULE:
            iterators.append((unit_name, path))
    macro_probes = [(name, name, enables.get(region[name])) for name in sorted(macro_cells)]
    labels = (["enable " + name for name in sorted(enables)] + ["iterator " + name for name, _ in iterators] +
              ["%s %s" % (access, name) for name in sorted(macro_cells) for access in ("write", "read", "stray")] +
              ["change " + gate for gate, _, _ in gate_groups])

    counts_path = args.counts or os.path.join(args.build_dir, "power_probe.counts")
    if not args.counts:
        probe_path = os.path.join(args.build_dir, "power_probe.sv")
        with open(probe_path, "w") as handle:
            handle.write(probe_source(probed, functional, labels, macro_probes, enables, iterators,
                                      gate_groups, flats))
        run_probe(args.build_dir, args.verilate, args.jobs, bench_sources(rtl_design, probe_path),
                  period_ns, counts_path, not args.no_build)
    cycles, counts, changes = read_counts(counts_path, len(probed), labels)
    for clock in functional:
        if cycles.get(clock, 0) <= 0:
            raise Failure("the probe counted no cycles of %s" % clock)
    # The testbench toggles its clock every half period rounded to its 1 ps
    # precision, so 0.909 ns runs as 0.910 ns.
    simulated_ns = 2 * math.floor(period_ns * 1000.0 / 2 + 0.5) / 1000.0
    expected = figures["workload_ns"] / simulated_ns
    if abs(cycles[core_clock] - expected) > CYCLE_TOLERANCE:
        failures.append("the probe ran %d %s cycles, sign-off's workload %.1f"
                        % (cycles[core_clock], core_clock, expected))
    for index, (bank, _, root) in enumerate(probed):
        bank_info[bank]["change"] = changes[index] / cycles[root]

    # Probe against sign-off's activity
    report.title("4 Probe run against sign-off's activity")
    report.add("%s cycles: probe %d, sign-off workload %.1f ns at %g ns" % (
        core_clock, cycles[core_clock], figures["workload_ns"], simulated_ns))
    rows = []
    region_share = {}
    for gate in regional:
        name = region_label(gate)
        probe_share = counts.get("enable " + name, 0) / cycles[core_clock]
        gated = activity.get("%s.GCLK" % activity_key(gate), (0.0,))[0] / root_rate[core_clock]
        region_share[name] = gated
        rows.append((name, enables[name], share(probe_share), share(gated), "%+.4f" % (probe_share - gated)))
        if abs(probe_share - gated) > SHARE_TOLERANCE:
            failures.append("enable of %s high in %.4f of cycles, its gate passes %.4f" % (name, probe_share, gated))
    report.table(["region", "enable", "enabled", "gate runs", "diff"], rows, [-12, -26, 9, 10, 8])
    outside = []
    for bank, info in bank_info.items():
        if "change" in info and info["bounds"]:
            low, high = info["bounds"]
            if info["change"] < low - SHARE_TOLERANCE or info["change"] > high + SHARE_TOLERANCE:
                outside.append("%s %.4f not in %.4f..%.4f" % (bank, info["change"], low, high))

    # Fine gates: clock from the gate's output, changes from the probe
    gate_info = {}
    probed_gates = {gate for gate, _, _ in gate_groups}
    for gate in fine_gates:
        names = [name for name in below[gate] if design.kind[name] == "flop"]
        root = gate_source[gate][0]
        rate = activity.get("%s.GCLK" % activity_key(gate))
        if rate is None or root not in root_rate:
            raise Failure("activity has no gated clock rate for %s" % gate)
        bit_rates = [activity.get("%s.QN" % activity_key(name), (None,))[0] for name in names]
        bounds = None
        if names and None not in bit_rates:
            cycle_rate = root_rate[root] / 2.0
            bounds = (max(bit_rates) / cycle_rate, min(1.0, sum(bit_rates) / cycle_rate))
        info = {"flops": len(names), "banks": len({bank_of_name(name) for name in names}),
                "internal": sum(instances[name][1] for name in names),
                "switching": sum(instances[name][2] for name in names),
                "tree": sum(instances[name][1] + instances[name][2] for name in tree_below[gate] + [gate]),
                "clock": rate[0] / root_rate[root], "bounds": bounds}
        if gate in probed_gates:
            info["change"] = counts["change " + gate] / cycles[root]
            if info["change"] > info["clock"] + SHARE_TOLERANCE:
                failures.append("flops of %s change in %.4f of cycles, its clock runs in %.4f"
                                % (gate_label(gate), info["change"], info["clock"]))
            low, high = bounds or (0.0, 1.0)
            if info["change"] < low - SHARE_TOLERANCE or info["change"] > high + SHARE_TOLERANCE:
                outside.append("%s %.4f not in %.4f..%.4f" % (gate_label(gate), info["change"], *bounds))
        change = settled_change(info)
        info["idle"] = 0.0
        if change is not None and change < info["clock"]:
            info["idle"] = info["internal"] * (1 - change / info["clock"])
        gate_info[gate] = info

    report.add()
    report.add("%d banks probed, %d not probed; %d fine-grain gates probed, %d not probed; %d probed outside "
               "their bounds from the pin rates" % (len(probed), len(not_probed), len(probed_gates),
                                                   len(gate_not_probed), len(outside)))
    for line in outside:
        report.add("  " + line)
    if outside:
        failures.append("%d banks or gates change outside the bounds of sign-off's pin rates" % len(outside))

    # Banks
    report.title("5 Register banks")
    report.add("Clock is the share of cycles in which the bank's clock runs, change the share in which")
    report.add("any bit changes (exact from the probe, or bounds from the pin rates marked <, whose upper")
    report.add("end then sets the idle cost).")
    report.add("Clock pin is the flop clock pin's share of internal power, estimated from flops of the")
    report.add("same cell whose data pins never toggled. Idle is internal x (1 - change / clock).")
    report.add("Fine is the number of fine-grain gates over the bank. For a bank split between gates the clock")
    report.add("is the mean over its flops and the change is that of any bit, so section 6 judges it by gate.")
    report.add("Flop clock pin energy (fJ a toggle, with the flops it was taken from): " + ", ".join(
        "%s %.3f%s" % (master, clock_energy[master] * 1e15,
                       " (upper bound)" if master in bounded else " (%d)" % len(samples[master]))
        for master in sorted(clock_energy)))
    for info in bank_info.values():
        info["idle"] = info["idle_pin"] = 0.0
        change = settled_change(info)
        if info["clock"] and change is not None and change < info["clock"]:
            info["idle"] = info["internal"] * (1 - change / info["clock"])
            info["idle_pin"] = info["clock_pin"] * (1 - change / info["clock"])

    def bank_row(bank):
        info = bank_info[bank]
        if "change" in info:
            change = "%.4f" % info["change"]
        elif info["bounds"]:
            change = "<%.4f..%.4f" % info["bounds"]
        else:
            change = "n/a"
        return [bank, ",".join(info["regions"]), "%d" % len(info["fine"]) if info["fine"] else "-",
                "%d" % info["flops"], milliwatts(info["internal"]), milliwatts(info["clock_pin"]),
                milliwatts(info["total"]), share(info["clock"]), change, milliwatts(info["idle"]),
                milliwatts(info["idle_pin"])]

    bank_header = ["bank", "region", "fine", "flops", "internal", "clk pin", "total", "clock", "change", "idle",
                   "idle pin"]
    bank_widths = [-56, -16, 4, 6, 9, 9, 9, 7, 15, 8, 8]
    report.table(bank_header, [bank_row(bank) for bank in sorted(bank_info, key=lambda key: -bank_info[key]["total"])],
                 bank_widths)
    report.add()
    report.add("Not probed (no RTL register of that name), with bounds: " + (", ".join(not_probed) or "none"))
    flop_internal = sum(info["internal"] for info in bank_info.values())
    flop_pin = sum(info["clock_pin"] for info in bank_info.values())
    report.add("flop internal %.3f mW, of which clock pins %.3f mW (estimate)"
               % (milliwatts(flop_internal), milliwatts(flop_pin)))

    # Fine gates by region
    report.title("6 Fine-grain gates")
    report.add("Each gate below its region. Flop is the internal and switching power of its flops, tree that")
    report.add("of the gate and the buffers below it. Clock is the share of cycles in which the gate passes")
    report.add("the clock, region that of the region's gate, and change the share in which any of its flops")
    report.add("changes, from the probe. Idle is the flops' internal x (1 - change / clock).")
    rows = []
    region_order = sorted({region[gate] for gate in fine_gates}, key=lambda key: -sum(by_region[key].values()))
    for name in region_order:
        members = [gate for gate in fine_gates if region[gate] == name]
        for gate in members:
            info = gate_info[gate]
            if "change" in info:
                change = "%.4f" % info["change"]
            elif info["bounds"]:
                change = "<%.4f..%.4f" % info["bounds"]
            else:
                change = "n/a"
            rows.append([gate_label(gate), name, "%d" % info["flops"], "%d" % info["banks"],
                         milliwatts(info["internal"] + info["switching"]), milliwatts(info["tree"]),
                         share(info["clock"]), share(region_share.get(name, 1.0)), change, milliwatts(info["idle"])])
        infos = [gate_info[gate] for gate in members]
        rows.append(["all %d of %s" % (len(members), name), "", "%d" % sum(info["flops"] for info in infos), "",
                     milliwatts(sum(info["internal"] + info["switching"] for info in infos)),
                     milliwatts(sum(info["tree"] for info in infos)), "", "", "",
                     milliwatts(sum(info["idle"] for info in infos))])
    if rows:
        report.table(["gate", "region", "flops", "banks", "flop", "tree", "clock", "region", "change", "idle"],
                     rows, [-58, -16, 6, 5, 8, 8, 7, 7, 15, 8])
        report.add()
        unprobed = ["%s (%s)" % (gate_label(gate), " ".join(banks)) for gate, banks in sorted(gate_not_probed.items())]
        report.add("Not probed (a bank without an RTL name or split other than by bit): "
                   + (", ".join(unprobed) or "none"))
    else:
        report.add("The netlist has no fine-grain gates.")

    # Macros
    report.title("7 SRAM macros")
    energy = read_macro_views(args.signoff_dir, {design.cells[name][0] for name in macro_cells})
    macro_rows = []
    macro_idle = {}
    for name in sorted(macro_cells):
        master = design.cells[name][0]
        key = activity_key(name)
        root, rate = clock_rate[name]
        clock_share = rate / root_rate[root] if root in root_rate else 0.0
        pin_power = rate / 2.0 * sum(energy[master])
        internal = instances[name][1]
        if pin_power > internal * (1 + 1e-3) + 1e-9:
            failures.append("%s: clock pin %.4f mW above its internal %.4f mW"
                            % (name, milliwatts(pin_power), milliwatts(internal)))
        duty = activity.get(key + ".ce_in", (None, None))[1]
        if duty is None:
            raise Failure("activity has no ce_in duty for %s" % name)
        if not enable_active_high(master):
            duty = 1.0 - duty
        reads = counts.get("read " + name, 0) / cycles[core_clock]
        writes = counts.get("write " + name, 0) / cycles[core_clock]
        stray = counts.get("stray " + name, 0)
        if stray:
            failures.append("%s: chip enable high in %d cycles without a clock" % (name, stray))
        accessed = reads + writes
        idle = pin_power * (1 - accessed / clock_share) if clock_share > accessed else 0.0
        macro_idle[name] = (idle, clock_share, accessed)
        gate = memory_of.get(name)
        gate_share = "none"
        if gate:
            gate_rate = activity.get("%s.GCLK" % activity_key(gate))
            gate_share = share(gate_rate[0] / root_rate[root]) if gate_rate and root in root_rate else "n/a"
            if clock_share < accessed - SHARE_TOLERANCE:
                failures.append("%s: clocked in %.4f of cycles behind %s, accessed in %.4f"
                                % (name, clock_share, gate_label(gate), accessed))
        macro_rows.append([name, master, region[name], gate_share, share(clock_share), share(duty), share(accessed),
                           share(reads), share(writes), milliwatts(pin_power), milliwatts(sum(instances[name][1:])),
                           milliwatts(idle)])
    report.add("Gate is the share of cycles in which the macro's own memory gate passes the clock, and clock")
    report.add("that of the macro's clock pin. ce on is the share of time that sign-off's activity has the chip")
    report.add("enable asserted, with the polarity of the SRAM model. Access, read and write are cycles with")
    report.add("the region clocked and ce_in asserted, from the probe. Clock pin is the clock pin energy of the")
    report.add("macro's view at its pin rate, and idle is that power times the share of clocked cycles")
    report.add("without an access.")
    report.table(["macro", "cell", "region", "gate", "clock", "ce on", "access", "read", "write", "clk pin",
                  "own view", "idle"], macro_rows, [-40, -16, -9, 7, 7, 7, 7, 7, 7, 8, 8, 7])

    # Clocked while holding
    report.title("8 Clocked while holding")
    holding = [bank for bank, info in bank_info.items() if info["clock"] and info["idle"] > 0
               and settled_change(info) < HOLD_RATIO * info["clock"]]
    holding.sort(key=lambda key: -bank_info[key]["idle"])
    report.add("Banks whose data changes in under %d%% of the cycles their clock runs, by idle cost."
               % (100 * HOLD_RATIO))
    report.table(bank_header, [bank_row(bank) for bank in holding], bank_widths)
    report.add()
    report.add("%d banks, %d flops, idle %.3f mW (clock pins %.3f mW)" % (
        len(holding), sum(bank_info[bank]["flops"] for bank in holding),
        milliwatts(sum(bank_info[bank]["idle"] for bank in holding)),
        milliwatts(sum(bank_info[bank]["idle_pin"] for bank in holding))))
    report.add()
    idle_macros = sorted((name for name in macro_idle if macro_idle[name][0] > 0), key=lambda key: -macro_idle[key][0])
    report.table(["macro", "clock", "access", "idle mW"],
                 [[name, share(macro_idle[name][1]), share(macro_idle[name][2]), milliwatts(macro_idle[name][0])]
                  for name in idle_macros],
                 [-40, 7, 7, 8])

    # Planned gates, estimated or as built
    report.title("9 Planned clock gates, estimated or built")
    report.add("a) Fine-grain gates on the listed banks, each clocked only when its data changes. A group is")
    report.add("built when its flops are behind fine-grain gates, and its idle is then what the gates leave.")
    rows = []
    fine_grain = set()
    for label, patterns in PLANNED_GATES:
        members = [bank for bank in bank_info if any(fnmatch.fnmatchcase(bank, pattern) for pattern in patterns)]
        fine_grain.update(members)
        if not members:
            failures.append("planned gate %s matches no bank" % label)
        count = sum(bank_info[bank]["flops"] for bank in members)
        behind = sum(bank_info[bank]["behind"] for bank in members)
        rows.append([label, built_status(behind, count), "%d" % len(members), "%d" % count, "%d" % behind,
                     milliwatts(sum(bank_info[bank]["internal"] for bank in members)),
                     milliwatts(sum(bank_info[bank]["idle"] for bank in members)),
                     milliwatts(sum(bank_info[bank]["idle_pin"] for bank in members))])
    rows.append(["all", built_status(sum(int(row[4]) for row in rows), sum(int(row[3]) for row in rows))] +
                ["%d" % sum(int(row[column]) for row in rows) for column in (2, 3, 4)] +
                [sum(row[column] for row in rows) for column in (5, 6, 7)])
    report.table(["group", "status", "banks", "flops", "gated", "internal", "idle", "idle pin"], rows,
                 [-28, -7, 6, 6, 6, 9, 8, 9])
    fine_grain_idle = rows[-1][6]
    if fine_gates:
        gated = sum(info["flops"] for info in gate_info.values())
        report.add("a) fine-grain gates: %d built over %d flops; the planned banks (%s flops, %s gated) keep "
                   "%.3f mW idle (clock pins %.3f mW)"
                   % (len(fine_gates), gated, rows[-1][3], rows[-1][4], rows[-1][6], rows[-1][7]), True)
    else:
        report.add("a) fine-grain gates: %s flops, %.3f mW idle (clock pins %.3f mW)"
                   % (rows[-1][3], rows[-1][6], rows[-1][7]), True)

    report.add()
    report.add("b) One regional gate per iterator. Built, its clock share is that of its own gate. Planned, the")
    report.add("saving takes an enable of %s, counted by the probe." % " or ".join(ITERATOR_ENABLE))
    rows = []
    overlap = 0.0
    built = []
    for unit_name, path in iterators:
        own = counts.get("iterator " + unit_name, 0) / cycles[core_clock]
        cells = [name for name in design.kind if unit.get(name) == unit_name]
        walk_flops = [name for name in cells if design.kind[name] == "flop" and name.startswith(path + ".")]
        flop_internal = sum(instances[name][1] for name in walk_flops)
        tree = sum(instances[name][1] + instances[name][2] for name in cells if design.kind[name] == "clock tree")
        regions = {region[name] for name in walk_flops}
        name = regions.pop() if len(regions) == 1 else None
        base = region_share.get(name)
        if base is None:
            failures.append("%s flops are not behind one regional gate" % unit_name)
            continue
        if any(gate.startswith(unit_name + ".") and region_label(gate) == name for gate in regional):
            built.append((unit_name, base, own))
            rows.append([unit_name, "built", share(base), share(own), milliwatts(flop_internal), milliwatts(tree),
                         "n/a"])
            continue
        saving = (flop_internal + tree) * (1 - own / base) if base > own else 0.0
        if base > own:
            overlap += sum(bank_info[bank]["internal"] for bank in fine_grain
                           if bank_info[bank]["unit"] == unit_name) * (1 - own / base)
        rows.append([unit_name, "planned", share(base), share(own), milliwatts(flop_internal), milliwatts(tree),
                     milliwatts(saving)])
    report.table(["iterator", "status", "clock", "busy/grant", "flop int", "tree", "saving"], rows,
                 [-18, -7, 7, 10, 9, 8, 8])
    saving = sum(row[6] for row in rows if row[1] != "built")
    if built:
        report.add("b) gate per iterator: built on %d, clocked in %s of cycles (%s: %s)" % (
            len(built), " and ".join(share(base) for _, base, _ in built), " or ".join(ITERATOR_ENABLE),
            " and ".join(share(own) for _, _, own in built)), True)
    else:
        report.add("b) gate per iterator: %.3f mW" % saving, True)
    if not built and not fine_gates:
        report.add("a) and b) together: %.3f mW, since the iterator banks of a) save %.3f mW of b) already"
                   % (fine_grain_idle + saving - milliwatts(overlap), milliwatts(overlap)), True)

    report.add()
    report.add("c) A clock gate on each SRAM clock pin, opened by its chip enable.")
    report.add("The typical view charges clock pin energy whatever the chip enable, so the idle is an estimate.")
    macro_saving = milliwatts(sum(value[0] for value in macro_idle.values()))
    gated_macros = [name for name in macro_cells if name in memory_of]
    if gated_macros:
        report.add("c) SRAM clock gates: built on %d of %d macros, clock pins %.3f mW, %.3f mW idle"
                   % (len(gated_macros), len(macro_cells), sum(row[9] for row in macro_rows), macro_saving), True)
    else:
        report.add("c) SRAM clock gates: %d macros, clock pins %.3f mW, %.3f mW idle"
                   % (len(macro_cells), sum(row[9] for row in macro_rows), macro_saving), True)

    report.title("10 Verdict")
    for failure in failures:
        report.add("FAIL power_profile: %s" % failure, True)
    if failures:
        return 1
    report.add("PASS power_profile: %.3f mW in %d kinds, %d regions, %d units, %d banks (%d probed), %d macros, "
               "%d fine-grain gates (%d probed), %d spare cells"
               % (total_mw, len(KINDS) + 1, len(by_region), len(by_unit), len(bank_info), len(probed),
                  len(macro_cells), len(fine_gates), len(probed_gates), len(design.spares)), True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
