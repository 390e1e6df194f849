#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------
"""Hold a placed DEF to the floorplan and scan targets.

Each check prints PASS or FAIL with its figures, and the exit code is 1 if
any check fails or cannot run.
"""
import argparse
import re
import sys
from collections import defaultdict

WEST_INTERFACES = [
    ["reply_valid", "reply_ready", "reply_tag", "reply_offset", "reply_bytes",
     "reply_last", "reply_data"],
    ["readreq_valid", "readreq_ready", "readreq_data"],
    ["hostwr_valid", "hostwr_credit", "hostwr_addr", "hostwr_be", "hostwr_data"],
    ["descreq_valid", "descreq_ready", "descreq_addr", "descrsp_valid", "descrsp_data"],
]
EAST_PREFIXES = ("csr_", "scan_", "core_clk", "reg_clk", "core_rst_n", "reg_rst_n")
MACRO_ORIENTATIONS = {"N", "FN"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# =============================================================================
# Readers
# =============================================================================

class Lef:
    """Macro sizes, classes and pin directions from LEF files."""

    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                self.block.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


class Def:
    """Die, rows, components, pins, blockages and nets of a DEF file."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(self.um(value) for value in die.groups())
        self.rows = [(self.um(x), self.um(y), self.um(int(x) + int(count) * int(step)))
                     for x, y, count, step in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, self.um(x), self.um(y), orient)
            else:
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            self.pins[name] = {
                "net": net,
                "layer": layer.group(1) if layer else None,
                "x": self.um(place.group(1)) if place else None,
                "y": self.um(place.group(2)) if place else None,
                "direction": direction.group(1) if direction else None,
            }
        self.blockages = []
        for block in re.findall(r"-\s+PLACEMENT(.*?);", self.section(text, "BLOCKAGES"), re.S):
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
                self.blockages.append(tuple(self.um(value) for value in box))
        self.nets = {}
        for entry in self.section(text, "NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))
            self.nets[name] = {"connections": connections, "layers": layers}

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print("%-4s %-18s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def core_box(design):
    """Core from the rows: lower left, right end and the last row's origin."""
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows))


def cell_box(design, lef, name):
    master, _, x, y, orient = design.components[name]
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(design, args, report):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = height / width
    report.result("outline", abs(ratio - args.aspect_ratio) <= 0.01 * args.aspect_ratio,
                  "die %.2f x %.2f um, height/width %.3f (target %.2f, taller than wide)"
                  % (width, height, ratio, args.aspect_ratio))
    if args.max_die_area is not None:
        report.result("die_area", width * height <= args.max_die_area,
                      "die %.1f um2 (at most %.0f um2)" % (width * height, args.max_die_area))


def check_utilization(design, lef, args, report):
    if not design.rows:
        report.result("utilization", False, "no rows")
        return
    row_height = 0.27
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    cells = macros = 0.0
    unplaced = []
    for name, (master, status, _, _, _) in design.components.items():
        if status == "UNPLACED":
            unplaced.append(name)
        width, height = lef.size.get(master, (0.0, 0.0))
        if master in lef.block:
            macros += width * height
        else:
            cells += width * height
    placed = 100.0 * (cells + macros) / core_area
    report.result("placed", not unplaced, "%d unplaced components" % len(unplaced))
    detail = "placed %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" % (placed, cells, macros, core_area)
    if args.synth_counts:
        counts = dict(line.split()[:2] for line in open(args.synth_counts) if len(line.split()) >= 2)
        start = 100.0 * (float(counts["cell_area"]) + macros) / core_area
        ok = abs(start - args.utilization) <= args.utilization_tolerance
        detail = "starting %.1f%% (target %g%%, tolerance %.1f points), " % (
            start, args.utilization, args.utilization_tolerance) + detail
    else:
        ok = placed >= args.utilization - args.utilization_tolerance
    report.result("utilization", ok, detail)


def check_macros(design, lef, args, report):
    core = core_box(design)
    row_height = 0.27
    site_width = 0.054
    top = core[3] + row_height
    macros = [name for name, values in design.components.items() if values[0] in lef.block]
    faults = []
    for name in macros:
        master, status, x, y, orient = design.components[name]
        if orient not in MACRO_ORIENTATIONS:
            faults.append("%s orientation %s" % (name, orient))
        if status not in ("FIXED", "FIRM", "PLACED"):
            faults.append("%s %s" % (name, status))
            continue
        box = cell_box(design, lef, name)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > top + 1e-6:
            faults.append("%s outside the core" % name)
        steps_x = (x - core[0]) / site_width
        steps_y = (y - core[1]) / row_height
        if abs(steps_x - round(steps_x)) > 1e-3 or abs(steps_y - round(steps_y)) > 1e-3:
            faults.append("%s off the placement grid" % name)
        for other in macros:
            if other > name and overlaps(box, cell_box(design, lef, other)):
                faults.append("%s overlaps %s" % (name, other))
    report.result("macros", bool(macros) and not faults,
                  "%d macros, R0 or MY on the grid; %s" % (len(macros), "; ".join(faults[:6]) or "no faults"))


def check_keepouts(design, lef, args, report):
    macros = [cell_box(design, lef, name) for name, values in design.components.items() if values[0] in lef.block]
    halos = [(box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo) for box in macros]

    # Rows stop at the halos, whatever the placement
    row_height = 0.27
    crossing = [row for row in design.rows
                if any(overlaps((row[0], row[1], row[2], row[1] + row_height), halo) for halo in halos)]
    report.result("keepout_rows", not crossing,
                  "%d row segments in macro halos of %.1f um" % (len(crossing), args.halo))

    # Cells only once placement is legal
    if not args.legal:
        print("%-4s %-18s %s" % ("----", "keepouts", "cells are held to the keep-outs after detailed placement"))
    intruders = []
    for name, (master, status, x, y, _) in design.components.items():
        if not args.legal or master in lef.block or status == "UNPLACED" or master not in lef.size:
            continue
        box = cell_box(design, lef, name)
        for area in halos + design.blockages:
            if overlaps(box, area):
                intruders.append(name)
                break
    if args.legal:
        report.result("keepouts", not intruders,
                      "%d cells in macro halos of %.1f um or blockages %s"
                      % (len(intruders), args.halo, " ".join(intruders[:5])))

    # Narrow channels between macros carry a blockage
    unblocked = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            for low, high in ((first, second), (second, first)):
                gap_y = high[1] - low[3]
                shared_x = min(low[2], high[2]) - max(low[0], high[0])
                gap_x = high[0] - low[2]
                shared_y = min(low[3], high[3]) - max(low[1], high[1])
                if 0 < gap_y < args.narrow_channel and shared_x > 0:
                    channel = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
                elif 0 < gap_x < args.narrow_channel and shared_y > 0:
                    channel = (low[2], max(low[1], high[1]), high[0], min(low[3], high[3]))
                else:
                    continue
                if not any(overlaps(channel, area) for area in design.blockages):
                    unblocked.append("%.1f,%.1f" % (channel[0], channel[1]))
    report.result("channels", not unblocked,
                  "%d narrow channels without a blockage %s" % (len(unblocked), " ".join(unblocked)))


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_pins(design, args, report):
    x0, y0, x1, y1 = design.die
    tolerance = 0.5
    unplaced = [name for name, pin in design.pins.items() if pin["x"] is None]
    report.result("pins_placed", not unplaced, "%d unplaced pins %s" % (len(unplaced), " ".join(unplaced[:5])))
    placed = {name: pin for name, pin in design.pins.items() if pin["x"] is not None}

    # West edge: interfaces in order from north to south, each bus low bit north
    order = []
    for interface in WEST_INTERFACES:
        for port in interface:
            order.append(port)
    rank = {port: index for index, port in enumerate(order)}
    west = [name for name in placed if bus_key(name)[0] in rank]
    wrong_side = [name for name in west if abs(placed[name]["x"] - x0) > tolerance]
    report.result("west_side", bool(west) and not wrong_side,
                  "%d west pins, %d off the west edge %s" % (len(west), len(wrong_side), " ".join(wrong_side[:5])))
    by_height = sorted(west, key=lambda name: -placed[name]["y"])
    expected = sorted(west, key=lambda name: (rank[bus_key(name)[0]], bus_key(name)[1]))
    misplaced = [name for name, want in zip(by_height, expected) if name != want]
    report.result("west_order", not misplaced,
                  "%d pins out of order from north to south %s" % (len(misplaced), " ".join(misplaced[:5])))
    layers = [placed[name]["layer"] for name in by_height]
    allowed = args.west_layers.split()
    bad_layers = [name for name in by_height if placed[name]["layer"] not in allowed]
    alternating = all(first != second for first, second in zip(layers, layers[1:]))
    report.result("west_layers", not bad_layers and alternating,
                  "layers %s, alternating %s %s" % ("/".join(sorted(set(filter(None, layers)))),
                                                   "yes" if alternating else "no", " ".join(bad_layers[:5])))
    if len(by_height) > 1:
        span = placed[by_height[0]]["y"] - placed[by_height[-1]]["y"]
        density = (len(by_height) - 1) / span if span > 0 else float("inf")
        target = 1.0 / args.west_pitch
        report.result("west_density", 0.8 * target <= density <= 1.05 * target,
                      "%.1f pins per um over %.1f um (target about %.0f)" % (density, span, target))

    # East edge: register port, clocks, resets and scan
    east = [name for name in placed if name.startswith(EAST_PREFIXES)]
    wrong_side = [name for name in east if abs(placed[name]["x"] - x1) > tolerance]
    report.result("east_side", bool(east) and not wrong_side,
                  "%d east pins, %d off the east edge %s" % (len(east), len(wrong_side), " ".join(wrong_side[:5])))
    others = [name for name in placed if name not in west and name not in east]
    report.result("pin_sides", not others, "%d pins of no edge %s" % (len(others), " ".join(others[:5])))
    if "core_clk" in placed:
        middle = (y0 + y1) / 2.0
        offset = abs(placed["core_clk"]["y"] - middle)
        report.result("core_clk_entry", offset <= 0.05 * (y1 - y0),
                      "core_clk %.1f um from the middle of the east edge" % offset)


def driver_of(design, lef, net):
    """The component and pin that drive a net, or the input port."""
    for component, pin in design.nets.get(net, {}).get("connections", []):
        if component == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = design.components.get(component, ("",))[0]
        if lef.pins.get(master, {}).get(pin) == "OUTPUT":
            return (component, pin)
    return None


def clock_port(design, lef, component, pin_nets):
    net = pin_nets[(component, "CLK")]
    for _ in range(32):
        driver = driver_of(design, lef, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = design.components[driver[0]][0]
        for pin in ("CLK", "A1", "A"):
            if pin in lef.pins.get(master, {}) and (driver[0], pin) in pin_nets:
                net = pin_nets[(driver[0], pin)]
                break
        else:
            return None
    return None


def loads_through_buffers(design, net, net_loads, pin_nets):
    """Loads of a net and of the buffers that repair put on it."""
    loads = []
    nets = [net]
    for _ in range(8):
        following = []
        for current in nets:
            for component, pin in net_loads[current]:
                master = design.components.get(component, ("",))[0]
                if pin == "A" and re.match(r"(BUF|HB)", master) and (component, "Y") in pin_nets:
                    following.append(pin_nets[(component, "Y")])
                else:
                    loads.append((component, pin))
        if not following:
            break
        nets = following
    return loads


def check_chains(design, lef, args, report):
    pin_nets = {}
    net_loads = defaultdict(list)
    for net, values in design.nets.items():
        for component, pin in values["connections"]:
            pin_nets[(component, pin)] = net
            net_loads[net].append((component, pin))
    scan_flops = {name for name, values in design.components.items() if values[0].startswith("SDFH")}
    plain_flops = {name for name, values in design.components.items()
                   if values[0].startswith("DFF") and not values[0].startswith("DFFASR")}

    chains = []
    faults = []
    seen = set()
    index = 0
    while "scan_in[%d]" % index in design.pins:
        net = design.pins["scan_in[%d]" % index]["net"]
        flops = []
        ends_at_port = False
        for _ in range(len(scan_flops) + 2):
            nexts = [component for component, pin in loads_through_buffers(design, net, net_loads, pin_nets)
                     if pin == "SI" and component in scan_flops]
            if len(nexts) != 1:
                break
            flop = nexts[0]
            if flop in seen:
                faults.append("chain %d loops at %s" % (index, flop))
                break
            seen.add(flop)
            flops.append(flop)
            net = pin_nets.get((flop, "QN"))
            if net is None:
                break
        # The chain's last output reaches its scan output through one buffer at most
        port = design.pins.get("scan_out[%d]" % index)
        if port is not None:
            port_net = port["net"]
            driver = driver_of(design, lef, port_net)
            ends_at_port = ("PIN", "scan_out[%d]" % index) in loads_through_buffers(design, net, net_loads, pin_nets)
        if not ends_at_port:
            faults.append("chain %d does not reach scan_out[%d]" % (index, index))
        chains.append(flops)
        index += 1

    report.result("chain_count", len(chains) == args.scan_chains,
                  "%d chains (target %d)" % (len(chains), args.scan_chains))
    missing = scan_flops - seen
    report.result("chain_cover", not missing and bool(scan_flops),
                  "%d scan flops, %d in no chain, %d plain flops left (synchronizers)"
                  % (len(scan_flops), len(missing), len(plain_flops)))

    lengths = defaultdict(list)
    for number, flops in enumerate(chains):
        domains = {clock_port(design, lef, flop, pin_nets) for flop in flops}
        if len(domains) != 1 or None in domains:
            faults.append("chain %d clocks %s" % (number, "/".join(sorted(str(domain) for domain in domains))))
        else:
            lengths[domains.pop()].append(len(flops))
    spread = []
    for domain, values in sorted(lengths.items()):
        spread.append("%s %d chains of %d..%d" % (domain, len(values), min(values), max(values)))
        if max(values) - min(values) > max(2, 0.05 * max(values)):
            faults.append("%s chains differ in length" % domain)
    report.result("chains", not faults, "; ".join(spread + faults[:6]))

    # Every scan enable pin traces back to the scan_en port through buffers
    undriven = 0
    for flop in scan_flops:
        net = pin_nets.get((flop, "SE"))
        for _ in range(8):
            driver = driver_of(design, lef, net) if net else None
            if driver is None:
                undriven += 1
                break
            if driver[0] == "PIN":
                if driver[1] != "scan_en":
                    undriven += 1
                break
            net = pin_nets.get((driver[0], "A"))
        else:
            undriven += 1
    report.result("scan_enable", undriven == 0, "%d scan enable pins not driven from scan_en" % undriven)


def check_layers(design, args, report):
    top = LAYER_ORDER.index(args.max_routing_layer)
    high_pins = [name for name, pin in design.pins.items()
                 if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > top]
    high_nets = [name for name, net in design.nets.items()
                 if any(LAYER_ORDER.index(layer) > top for layer in net["layers"] if layer in LAYER_ORDER)]
    report.result("routing_layers", args.max_routing_layer == "M7" and not high_pins and not high_nets,
                  "signal layers up to %s, %d pins and %d nets above it"
                  % (args.max_routing_layer, len(high_pins), len(high_nets)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--synth-counts")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--aspect-ratio", type=float, required=True)
    parser.add_argument("--max-die-area", type=float)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--narrow-channel", type=float, required=True)
    parser.add_argument("--scan-chains", type=int, required=True)
    parser.add_argument("--max-routing-layer", required=True)
    parser.add_argument("--west-layers", required=True)
    parser.add_argument("--west-pitch", type=float, required=True)
    parser.add_argument("--legal", action="store_true", help="the placement is legal: hold every cell")
    args = parser.parse_args()

    report = Report()
    try:
        lef = Lef(args.lef)
        design = Def(args.def_file)
        check_outline(design, args, report)
        check_utilization(design, lef, args, report)
        check_macros(design, lef, args, report)
        check_keepouts(design, lef, args, report)
        check_pins(design, args, report)
        check_chains(design, lef, args, report)
        check_layers(design, args, report)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        report.result("read", False, "%s: %s" % (type(error).__name__, error))
    print("check_floorplan: %s" % ("FAIL, %d checks" % report.failed if report.failed else "PASS"))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
