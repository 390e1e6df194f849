#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_change.py : resumed-run fix mapped onto spare cells
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

import cones

ITERATOR = "gen_iterator[%d].u_layout_iterator."
STATE_READY = 5
STATE_BITS = 3

# =============================================================================
# Change in spare kinds
# =============================================================================

# The fix ends a section in the ready state when a resumed run, which is
# already offered as the state emits it, is the section's last run and is
# taken in that cycle:
#
#   end_early     = state == READY && skip_first && all_last && run_ready
#   state_d[k]    = state_next[k] && !end_early      (IDLE is 0)
#   idle_d        = idle_next || end_early
#
# state_next and idle_next are the nets on the flops' data pins before the
# change. Each cell is a spare of the iterator's bank, named by its place in
# the bank; a pin given as 0 stays on its tie.
INPUTS = ["state_qn_0", "state_qn_1", "state_qn_2", "skip_first_qn", "all_last", "run_ready",
          "state_next_0", "state_next_1", "state_next_2", "idle_next"]
OUTPUTS = ["state_d_0", "state_d_1", "state_d_2", "idle_d"]

# Where the release carries run_ready only inverted, a spare inverter turns
# it back
INVERTED_INPUTS = [name if name != "run_ready" else "run_ready_n" for name in INPUTS]
RUN_READY_INVERTER = ("inv_3", "INVx2_ASAP7_75t_R", {"A": "run_ready_n", "Y": "run_ready"})

CELLS = [
    # state[2] and state[0] set
    ("nor2_0",  "NOR2xp33_ASAP7_75t_R",  {"A": "state_qn_2", "B": "state_qn_0", "Y": "ready_outer"}),
    # state[1] clear and every level at its last index
    ("nand2_0", "NAND2xp5_ASAP7_75t_R",  {"A": "state_qn_1", "B": "all_last", "Y": "last_inner_n"}),
    ("nor2_1",  "NOR2xp33_ASAP7_75t_R",  {"A": "skip_first_qn", "B": "last_inner_n", "Y": "last_inner"}),
    ("nand2_1", "NAND2xp5_ASAP7_75t_R",  {"A": "ready_outer", "B": "last_inner", "Y": "armed_n"}),
    ("inv_0",   "INVx2_ASAP7_75t_R",     {"A": "armed_n", "Y": "armed"}),

    # run taken
    ("nand2_2", "NAND2xp5_ASAP7_75t_R",  {"A": "armed", "B": "run_ready", "Y": "end_early_n"}),

    # state to IDLE
    ("ao22_0",  "AO22x1_ASAP7_75t_R",    {"A1": "state_next_0", "A2": "end_early_n", "B1": "0", "B2": "0",
                                          "Y": "state_d_0"}),
    ("ao22_1",  "AO22x1_ASAP7_75t_R",    {"A1": "state_next_1", "A2": "end_early_n", "B1": "0", "B2": "0",
                                          "Y": "state_d_1"}),
    ("aoi22_0", "AOI22xp5_ASAP7_75t_R",  {"A1": "state_next_2", "A2": "end_early_n", "B1": "0", "B2": "0",
                                          "Y": "state_d_2_n"}),
    ("inv_1",   "INVx2_ASAP7_75t_R",     {"A": "state_d_2_n", "Y": "state_d_2"}),

    # idle set
    ("inv_2",   "INVx2_ASAP7_75t_R",     {"A": "idle_next", "Y": "idle_next_n"}),
    ("nand2_3", "NAND2xp5_ASAP7_75t_R",  {"A": "idle_next_n", "B": "end_early_n", "Y": "idle_d"}),
]

OUTPUT_PINS = {"Y"}


def buffered(cells):
    """The same change with the bank's two buffers driving the wires back to
    state[0] and state[1]."""
    result = []
    for name, master, pins in cells:
        pins = dict(pins)
        if pins.get("Y") in ("state_d_0", "state_d_1"):
            bit = pins["Y"][-1]
            pins["Y"] = "state_a_" + bit
            result.append((name, master, pins))
            result.append(("buf_" + bit, "BUFx4_ASAP7_75t_R", {"A": "state_a_" + bit, "Y": "state_d_" + bit}))
        else:
            result.append((name, master, pins))
    return result


# run_ready is the request generator's load and pick, whose inverted copies
# have drivers to spare where run_ready's own driver has none
REBUILT_INPUTS = [name for name in INPUTS if name != "run_ready"] + ["load_n", "pick_n"]
RUN_READY_REBUILT = ("nor2_2", "NOR2xp33_ASAP7_75t_R", {"A": "load_n", "B": "pick_n", "Y": "run_ready"})

# Mappings of the change, by name: the cells as above, the same with the
# wires back to two of the state flops driven by buffers, and the same with
# run_ready built again in the bank
MAPPINGS = {"direct": CELLS, "buffered": buffered(CELLS), "rebuilt": CELLS}


def variants(mapping):
    cells = MAPPINGS[mapping]
    if mapping == "rebuilt":
        return {"resumed_end_change_rebuilt": (REBUILT_INPUTS, [RUN_READY_REBUILT] + cells)}
    return {"resumed_end_change": (INPUTS, cells),
            "resumed_end_change_inverted": (INVERTED_INPUTS, [RUN_READY_INVERTER] + cells)}


def expected(values, mask):
    """The fix's outputs from its equations, bit-parallel."""
    state = [mask ^ values["state_qn_%d" % bit] for bit in range(STATE_BITS)]
    ready = mask
    for bit in range(STATE_BITS):
        ready &= state[bit] if (STATE_READY >> bit) & 1 else mask ^ state[bit]
    end_early = ready & (mask ^ values["skip_first_qn"]) & values["all_last"] & values["run_ready"]
    result = {"state_d_%d" % bit: values["state_next_%d" % bit] & (mask ^ end_early) for bit in range(STATE_BITS)}
    result["idle_d"] = values["idle_next"] | end_early
    return result


def mapped(values, mask, functions, cells):
    """The outputs of the spare cells, with the kit's cell functions."""
    nets = dict(values)
    nets["0"] = 0
    for _, master, pins in cells:
        if master not in functions:
            cones.fail("no function for %s" % master)
        inputs = {pin: nets[net] for pin, net in pins.items() if pin not in OUTPUT_PINS}
        for pin in OUTPUT_PINS & set(pins):
            nets[pins[pin]] = functions[master][pin](inputs, mask) & mask
    return {name: nets[name] for name in OUTPUTS}


def check_mapping(functions, inputs, cells):
    """Every assignment of the inputs gives the equations' outputs."""
    patterns, mask = cones.exhaustive_patterns(len(inputs))
    values = dict(zip(inputs, patterns))
    if "run_ready_n" in values:
        values["run_ready"] = mask ^ values["run_ready_n"]
    if "load_n" in values:
        values["run_ready"] = (mask ^ values["load_n"]) & (mask ^ values["pick_n"])
    want = expected(values, mask)
    have = mapped(dict(zip(inputs, patterns)), mask, functions, cells)
    for name in OUTPUTS:
        if want[name] != have[name]:
            cones.fail("the spare cells differ from the equations at %s" % name)
    drivers = Counter()
    for _, _, pins in cells:
        for pin in OUTPUT_PINS & set(pins):
            drivers[pins[pin]] += 1
    for net, count in drivers.items():
        if count != 1 or net in inputs:
            cones.fail("net %s has %d drivers among the spare cells" % (net, count))
    return 1 << len(inputs)


def bank_kinds(spare_cells):
    """Spare kinds of a bank and their counts, from SPARE_CELLS."""
    kinds = {}
    for entry in spare_cells.split():
        master, count = entry.split(":")
        kind = re.match(r"^([A-Za-z0-9]+?)x[0-9p]+_", master).group(1).lower()
        kinds[kind] = (master, int(count))
    return kinds


def check_bank(kinds, cells):
    used = Counter()
    for name, master, _ in cells:
        kind, index = name.rsplit("_", 1)
        if kind not in kinds:
            cones.fail("no spare kind %s in the bank" % kind)
        if master != kinds[kind][0]:
            cones.fail("%s is a %s, the bank holds %s" % (name, master, kinds[kind][0]))
        if int(index) >= kinds[kind][1]:
            cones.fail("the bank has %d cells of kind %s, %s is past them" % (kinds[kind][1], kind, name))
        used[kind] += 1
    if len(set(name for name, _, _ in cells)) != len(cells):
        cones.fail("a spare cell is used twice")
    return used


def module_lines(name, inputs, cells, patterns, used, kinds):
    lines = ["// %d spare cells, checked against the equations over all %d input values" % (len(cells), patterns),
             "// Bank use: " + ", ".join("%s %d of %d" % (kind, used.get(kind, 0), count)
                                         for kind, (_, count) in sorted(kinds.items())),
             "module %s (" % name]
    ports = ["  input  %s" % port for port in inputs] + ["  output %s" % port for port in OUTPUTS]
    lines.append(",\n".join(ports))
    lines.append(");")
    internal = sorted({net for _, _, pins in cells for net in pins.values()} - set(inputs) - set(OUTPUTS) - {"0"})
    lines.append("")
    for net in internal:
        lines.append("  wire %s;" % net)
    lines.append("")
    for cell, master, pins in cells:
        connections = ", ".join(".%s(%s)" % (pin, "1'b0" if net == "0" else net) for pin, net in pins.items())
        lines.append("  %s %s (%s);" % (master, cell, connections))
    lines.append("")
    lines.append("endmodule")
    return lines


def write_netlist(path, modules):
    lines = ["// Generated by eco/spare_change.py (write); edit the generator, not this file.",
             "// Resumed-run fix of the layout iterator in the spare kinds of one bank.",
             "// A pin tied to 1'b0 stays on its tie cell."]
    for module in modules:
        lines.append("")
        lines.extend(module)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# =============================================================================
# Cones of the resynthesized RTL
# =============================================================================

def cone_cells(netlist, cone, net):
    """Logic cells of the fan-in cone of NET, back to registers, macros,
    clock gates, ports and ties."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or cone.leaf(current) is not None:
            continue
        seen.add(current)
        name, _ = netlist.driver[current]
        master, cell = netlist.cells[name]
        cells.add(name)
        pins = ["A"] if cones.is_buffer(master) else netlist.input_pins(name)
        stack.extend(cell[pin] for pin in pins)
    return cells


def report_cones(args, kinds):
    lef_pins = cones.read_lefs(args.lef)
    functions = cones.read_functions(args.liberty)
    macros = set(args.macros.split())
    release = cones.Netlist(args.release, args.top, lef_pins)
    patched = cones.Netlist(args.patched, args.top, lef_pins)
    release_cones = cones.Cones(release, macros, functions)
    patched_cones = cones.Cones(patched, macros, functions)
    release_points = cones.endpoints(release, macros)
    patched_points = cones.endpoints(patched, macros)

    points = [line.split()[0] for line in open(args.points) if line.strip()]
    if not points:
        cones.fail("%s lists no changed register" % args.points)

    # Structure of every net of logic in each netlist
    def hashes(netlist, cone):
        found = set()
        for net, (name, _) in netlist.driver.items():
            if name == "port":
                continue
            master, _ = netlist.cells[name]
            if cone.leaf(net) is None and not cones.is_buffer(master):
                found.add(cone.hash(net))
        return found

    release_hashes = hashes(release, release_cones)
    patched_hashes = hashes(patched, patched_cones)

    # Functions of the release's nets by simulated signature, which may also
    # pair nets that differ only in cases that the patterns miss
    release_signatures = set()
    for net, (name, _) in release.driver.items():
        if name != "port" and release_cones.leaf(net) is None:
            release_signatures.add((release_cones.signature(net), release_cones.support(net)))

    groups = {}
    for point in points:
        match = re.match(r"^(gen_iterator\[(\d+)\]\.u_layout_iterator\.\S+?)\$_\w+_$", point)
        if match is None:
            cones.fail("changed register %s is outside the iterators" % point)
        groups.setdefault(int(match.group(2)), []).append(match.group(1))

    print("spare_change: %d changed registers in %d iterators" % (len(points), len(groups)))
    for iterator in sorted(groups):
        added = Counter()
        unmatched = Counter()
        removed = Counter()
        sizes = [0, 0]
        for register in sorted(groups[iterator]):
            key = ("register", register, "D")
            if key not in release_points or key not in patched_points:
                cones.fail("register %s has no data pin in both netlists" % register)
            new_cells = cone_cells(patched, patched_cones, patched_points[key])
            old_cells = cone_cells(release, release_cones, release_points[key])
            sizes[0] += len(old_cells)
            sizes[1] += len(new_cells)
            for name in new_cells:
                master, cell = patched.cells[name]
                outputs = [net for pin, net in cell.items() if patched.direction(master, pin) == "OUTPUT"]
                if not any(patched_cones.hash(net) in release_hashes for net in outputs):
                    added[cones.function(master)] += 1
                if not any((patched_cones.signature(net), patched_cones.support(net)) in release_signatures
                           for net in outputs):
                    unmatched[cones.function(master)] += 1
            for name in old_cells:
                master, cell = release.cells[name]
                outputs = [net for pin, net in cell.items() if release.direction(master, pin) == "OUTPUT"]
                if not any(release_cones.hash(net) in patched_hashes for net in outputs):
                    removed[cones.function(master)] += 1
        print("spare_change: iterator %d registers %s" % (iterator, " ".join(sorted(groups[iterator]))))
        print("spare_change: iterator %d cones of %d cells in the release and %d resynthesized"
              % (iterator, sizes[0], sizes[1]))
        print("spare_change: iterator %d resynthesized cells not in the release: %d (%s)"
              % (iterator, sum(added.values()), ", ".join("%s %d" % item for item in sorted(added.items()))))
        print("spare_change: iterator %d release cells not resynthesized: %d (%s)"
              % (iterator, sum(removed.values()), ", ".join("%s %d" % item for item in sorted(removed.items()))))
        print("spare_change: iterator %d resynthesized cells of no function in the release by simulation: %d (%s)"
              % (iterator, sum(unmatched.values()),
                 ", ".join("%s %d" % item for item in sorted(unmatched.items()))))
        in_bank = sum(count for kind, count in added.items() if kind.lower() in kinds)
        print("spare_change: iterator %d of the new cells, %d are of a kind in the bank, in %d of %d kinds"
              % (iterator, in_bank, len([kind for kind in added if kind.lower() in kinds]), len(added)))
        for kind in sorted(set(kind.upper() for kind in kinds)):
            bank = kinds[kind.lower()][1]
            print("spare_change: iterator %d kind %-7s new %4d of no function %3d bank %d"
                  % (iterator, kind, added.get(kind, 0), unmatched.get(kind, 0), bank))


# =============================================================================
# Edit script
# =============================================================================

def tcl(text):
    if any(character in text for character in "{}; \t\n"):
        cones.fail("name %s can't be written to the edit script" % text)
    return "{%s}" % text


def read_all_matches(path):
    """Every net that carries each signal, with its polarity."""
    found = {}
    signal = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "signal":
            signal = words[1]
            found[signal] = []
        elif len(words) >= 3 and words[0] == "net" and signal is not None:
            found[signal].append((words[2] == "inverted", words[1]))
    return found


def read_matches(path):
    """First net of each signal, the same polarity taken before the inverted."""
    found = {}
    signal = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "signal":
            signal = words[1]
            found[signal] = []
        elif len(words) >= 3 and words[0] == "net" and signal is not None:
            if words[2] not in ("same", "inverted"):
                cones.fail("%s: unknown polarity in '%s'" % (path, line.strip()))
            found[signal].append((words[2] != "same", words[1]))
    return {signal: sorted(nets)[0] for signal, nets in found.items() if nets}


def write_edits(args):
    matches = read_matches(args.matches)
    found = read_all_matches(args.matches)
    chosen = {}
    for entry in args.net:
        match = re.match(r"^(\d+):(\w+)=(\S+)$", entry)
        if match is None:
            cones.fail("can't read --net %s" % entry)
        chosen["%s:%s" % match.group(1, 2)] = match.group(3)
    moved = set()
    roles = {}
    with open(args.output + ".next", "w") as script:
        script.write("# Edits of the ECO, made by spare_change.py from the\n")
        script.write("# change in spare kinds and the nets that carry its inputs\n")
        for iterator in range(args.iterators):
            prefix = ITERATOR % iterator
            bank = "spare_iterator_%d_0_" % iterator
            flop = {"state_%d" % bit: "%sstate[%d]$_DFFE_PP_" % (prefix, bit) for bit in range(STATE_BITS)}
            flop["skip_first"] = prefix + "skip_first$_DFFE_PP_"
            flop["idle"] = prefix + "iterator_idle$_DFFE_PP_"
            flop["run_last"] = prefix + "run_last$_DFF_P_"
            if args.mapping != "rebuilt" and prefix + "run_ready" not in matches:
                cones.fail("no net carries %srun_ready" % prefix)
            roles = {"state_qn_%d" % bit: "pin %s QN" % tcl(flop["state_%d" % bit]) for bit in range(STATE_BITS)}
            roles["skip_first_qn"] = "pin %s QN" % tcl(flop["skip_first"])
            # run_last loads all_last on every edge of its gate
            roles["all_last"] = "pin %s D" % tcl(flop["run_last"])
            if args.mapping == "rebuilt":
                variant = "resumed_end_change_rebuilt"
                for role, signal in (("load_n", "u_request_generator.load"),
                                     ("pick_n", "u_request_generator.pick[%d]" % iterator)):
                    net = chosen.get("%d:%s" % (iterator, role))
                    if net is None:
                        cones.fail("no net is named for %s of iterator %d" % (role, iterator))
                    if (True, net) not in found.get(signal, []):
                        cones.fail("net %s does not carry %s inverted" % (net, signal))
                    roles[role] = "net %s" % tcl(net)
            else:
                inverted, run_ready = matches[prefix + "run_ready"]
                variant = "resumed_end_change_inverted" if inverted else "resumed_end_change"
                roles["run_ready_n" if inverted else "run_ready"] = "net %s" % tcl(run_ready)
            inputs, cells = variants(args.mapping)[variant]
            for bit in range(STATE_BITS):
                roles["state_next_%d" % bit] = "pin %s D" % tcl(flop["state_%d" % bit])
            roles["idle_next"] = "pin %s D" % tcl(flop["idle"])
            script.write("\n# iterator %d, %s\n" % (iterator, variant))
            # Nets are read before any pin moves
            for role in inputs:
                script.write("eco_role %d %s %s\n" % (iterator, role, roles[role]))
            for name, master, pins in cells:
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        script.write("eco_drive %d %s %s %s %s\n" % (iterator, tcl(bank + name), master, pin, net))
            for name, master, pins in cells:
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and net != "0":
                        script.write("eco_take %d %s %s %s %s\n" % (iterator, tcl(bank + name), master, pin, net))
                    elif pin not in OUTPUT_PINS:
                        script.write("eco_tie %d %s %s %s\n" % (iterator, tcl(bank + name), master, pin))
            for bit in range(STATE_BITS):
                script.write("eco_move %d %s D state_d_%d\n" % (iterator, tcl(flop["state_%d" % bit]), bit))
                moved.add(flop["state_%d" % bit])
            script.write("eco_move %d %s D idle_d\n" % (iterator, tcl(flop["idle"])))
            moved.add(flop["idle"])
    if args.points:
        changed = {line.split()[0] for line in open(args.points) if line.strip()}
        if changed != moved:
            cones.fail("the edits change %s, the netlists differ at %s"
                       % (" ".join(sorted(moved - changed)) or "nothing more",
                          " ".join(sorted(changed - moved)) or "nothing more"))
        print("spare_change: the edits change exactly the %d registers that the netlists differ at" % len(moved))
    os.replace(args.output + ".next", args.output)
    print("spare_change: edits of %d iterators in %s" % (args.iterators, args.output))


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["write", "cones", "edits"])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spare-cells", default="", help="SPARE_CELLS of the flow settings")
    parser.add_argument("--release", help="synthesized netlist of the release")
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--points", help="registers that the equivalence check found changed")
    parser.add_argument("--macros", default="")
    parser.add_argument("--matches", help="nets found to carry the inputs")
    parser.add_argument("--iterators", type=int, default=2)
    parser.add_argument("--mapping", choices=sorted(MAPPINGS), default="direct")
    parser.add_argument("--net", action="append", default=[],
                        help="ITERATOR:ROLE=NET, a net named for an input of the rebuilt mapping")
    parser.add_argument("--top", default="rndv_engine")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        kinds = bank_kinds(args.spare_cells)
        if args.command == "write":
            functions = cones.read_functions(args.liberty)
            modules = []
            for name, (inputs, cells) in variants(args.mapping).items():
                patterns = check_mapping(functions, inputs, cells)
                used = check_bank(kinds, cells)
                modules.append(module_lines(name, inputs, cells, patterns, used, kinds))
                print("spare_change: %s, %d spare cells checked over %d input values"
                      % (name, len(cells), patterns))
                print("spare_change: %s uses %s" % (name, ", ".join(
                    "%s %d of %d" % (kind, used.get(kind, 0), count) for kind, (_, count) in sorted(kinds.items()))))
            write_netlist(args.output, modules)
        elif args.command == "cones":
            report_cones(args, kinds)
        else:
            for _, cells in variants(args.mapping).values():
                check_bank(kinds, cells)
            write_edits(args)
    except cones.EcoError as error:
        sys.exit("spare_change: error: %s" % error)


if __name__ == "__main__":
    main()
