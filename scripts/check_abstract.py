#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_abstract.py : hand-off LEF against the final design
# -----------------------------------------------------------------------------
"""Compare the block's abstract LEF with the DEF that it was written from.

Each item prints PASS or FAIL with its figures. The last line is the verdict,
and the exit code is 1 if any item fails or the files cannot be read.
"""
import argparse
import re
import sys
from collections import defaultdict

WEST_INTERFACES = [
    ("reply", ("reply_",)),
    ("read request", ("readreq_",)),
    ("host write", ("hostwr_",)),
    ("descriptor", ("descreq_", "descrsp_")),
]
EAST_INTERFACES = [
    ("register port", ("csr_",)),
    ("clocks", ("core_clk", "reg_clk", "scan_clk")),
    ("resets", ("core_rst_n", "reg_rst_n")),
    ("scan", ("scan_mode", "scan_en", "scan_in", "scan_out")),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LAYERS = ["M%d" % index for index in range(1, 10)]

# Coordinates are compared in nanometres, the database unit of both files
EDGE_TOLERANCE = 1


def interface_of(name, interfaces):
    for index, (_, prefixes) in enumerate(interfaces):
        if bus_key(name)[0].startswith(prefixes):
            return index
    return None


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# =============================================================================
# LEF abstract
# =============================================================================

class Abstract:
    """One macro of a LEF file: class, size, pins with their shapes, and OBS."""

    def __init__(self, path, top):
        self.found = False
        self.cls = None
        self.foreign = None
        self.size = None
        self.pins = {}
        self.obstructions = defaultdict(list)
        self.unsupported = []
        self.read(path, top)

    def read(self, path, top):
        text = re.sub(r"#[^\n]*", "", open(path).read())
        tokens = text.replace(";", " ; ").split()
        position = 0
        macro = None
        pin = None
        context = None
        layer = None

        def statement():
            nonlocal position
            words = []
            while position < len(tokens) and tokens[position] != ";":
                words.append(tokens[position])
                position += 1
            position += 1
            return words

        while position < len(tokens):
            word = tokens[position]
            position += 1
            if word == "MACRO":
                macro = tokens[position]
                position += 1
                if macro == top:
                    self.found = True
            elif word == "END":
                if context in ("port", "obs"):
                    context = None
                    continue
                name = tokens[position] if position < len(tokens) else ""
                position += 1
                if pin is not None and name == pin:
                    pin = None
                elif name == macro:
                    macro = None
            elif macro != top:
                if word == "PIN":
                    pin = tokens[position]
                    position += 1
                elif word in ("PORT", "OBS"):
                    context = word.lower()
                elif word != "UNITS":
                    statement()
            elif word == "PIN":
                pin = tokens[position]
                position += 1
                self.pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif word == "PORT":
                context = "port"
                layer = None
            elif word == "OBS":
                context = "obs"
                layer = None
            elif word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                words = statement()
                if words and words[0] == "MASK":
                    words = words[2:]
                box = tuple(round(float(value) * 1000) for value in words[:4])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if context == "port" and pin is not None:
                    self.pins[pin]["shapes"].append((layer, box))
                elif context == "obs":
                    self.obstructions[layer].append(box)
            elif word in ("POLYGON", "VIA"):
                statement()
                self.unsupported.append("%s in %s" % (word, pin or "OBS"))
            elif word == "DIRECTION" and pin is not None:
                self.pins[pin]["direction"] = statement()[0]
            elif word == "USE" and pin is not None:
                self.pins[pin]["use"] = statement()[0]
            elif word == "CLASS" and pin is None:
                self.cls = " ".join(statement())
            elif word == "FOREIGN":
                self.foreign = statement()
            elif word == "SIZE":
                words = statement()
                self.size = (round(float(words[0]) * 1000), round(float(words[2]) * 1000))
            else:
                statement()


# =============================================================================
# DEF pins
# =============================================================================

# Pin shape offsets turned by the pin's orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Design:
    """Die and pins of a DEF, read up to the end of its PINS section."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.pins = {}
        self.unsupported = []
        header = []
        entries = []
        with open(path) as handle:
            inside = False
            for line in handle:
                if not inside:
                    header.append(line)
                    if re.match(r"\s*PINS\s+\d+", line):
                        inside = True
                    continue
                if line.strip().startswith("END PINS"):
                    break
                entries.append(line)
        text = "".join(header)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise ValueError("%s: no UNITS or DIEAREA" % path)
        self.units = int(units.group(1))
        self.die = tuple(self.nm(value) for value in die.groups())
        for entry in "".join(entries).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
            if match:
                self.read_pin(match.group(1), match.group(2))

    def nm(self, value):
        return round(int(value) * 1000 / self.units)

    def read_pin(self, name, text):
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", text):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            boxes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                               r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if re.search(r"\+\s+(POLYGON|VIA)\b", port):
                self.unsupported.append(name)
            if not boxes:
                continue
            if not place:
                self.unsupported.append("%s (unplaced)" % name)
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in boxes:
                first = ORIENT[orient](int(corners[0]), int(corners[1]))
                second = ORIENT[orient](int(corners[2]), int(corners[3]))
                box = tuple(self.nm(value) for value in
                            (min(first[0], second[0]) + x, min(first[1], second[1]) + y,
                             max(first[0], second[0]) + x, max(first[1], second[1]) + y))
                shapes.append((layer, box))
        self.pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }


# =============================================================================
# Geometry
# =============================================================================

def covered_area(boxes, window):
    """Area of the union of boxes inside a window, by a sweep over x with a
    segment tree over the distinct y coordinates."""
    clipped = []
    for box in boxes:
        x0, y0 = max(box[0], window[0]), max(box[1], window[1])
        x1, y1 = min(box[2], window[2]), min(box[3], window[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    if not clipped:
        return 0
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    index = {value: position for position, value in enumerate(ys)}
    size = len(ys) - 1
    count = [0] * (4 * size)
    length = [0] * (4 * size)

    def update(node, low, high, start, stop, delta):
        if stop <= low or high <= start:
            return
        if start <= low and high <= stop:
            count[node] += delta
        else:
            middle = (low + high) // 2
            update(2 * node, low, middle, start, stop, delta)
            update(2 * node + 1, middle, high, start, stop, delta)
        if count[node]:
            length[node] = ys[high] - ys[low]
        elif high - low == 1:
            length[node] = 0
        else:
            length[node] = length[2 * node] + length[2 * node + 1]

    events = []
    for x0, y0, x1, y1 in clipped:
        events.append((x0, 1, index[y0], index[y1]))
        events.append((x1, -1, index[y0], index[y1]))
    events.sort()
    area = 0
    last = events[0][0]
    for x, delta, start, stop in events:
        area += length[1] * (x - last)
        update(1, 0, size, start, stop, delta)
        last = x
    return area


def bounding_box(shapes):
    return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


def sides_touched(box, width, height):
    sides = []
    if box[0] <= EDGE_TOLERANCE:
        sides.append("west")
    if box[2] >= width - EDGE_TOLERANCE:
        sides.append("east")
    if box[1] <= EDGE_TOLERANCE:
        sides.append("south")
    if box[3] >= height - EDGE_TOLERANCE:
        sides.append("north")
    return sides


def middle_y(pin):
    box = bounding_box(pin["shapes"])
    return (box[1] + box[3]) / 2.0


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def result(self, name, ok, detail):
        print("%-4s %-14s %s" % ("PASS" if ok else "FAIL", name, detail))
        self.count += 1
        if not ok:
            self.failed.append(name)


def listed(names, separator=" "):
    return " (%s)" % separator.join(names[:4]) if names else ""


def um(value):
    return "%.3f" % (value / 1000.0)


def check_macro(abstract, design, args, report):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    faults = []
    if not abstract.found:
        faults.append("no MACRO %s" % args.top)
    if abstract.cls != "BLOCK":
        faults.append("not of CLASS BLOCK")
    if not abstract.foreign or abstract.foreign[0] != args.top or \
            [float(value) for value in abstract.foreign[1:3]] not in ([], [0.0, 0.0]):
        faults.append("FOREIGN %s" % " ".join(abstract.foreign or ["missing"]))
    if design.die[:2] != (0, 0):
        faults.append("die origin %s,%s" % (um(design.die[0]), um(design.die[1])))
    if abstract.size != (width, height):
        faults.append("SIZE %s" % (" BY ".join(um(value) for value in abstract.size) if abstract.size else "missing"))
    if abstract.unsupported or design.unsupported:
        faults.append("shapes not compared: %s" % " ".join((abstract.unsupported + design.unsupported)[:5]))
    report.result("macro", not faults,
                  "CLASS %s, size %s x %s um (die %s x %s um)%s"
                  % (abstract.cls, *(um(value) for value in abstract.size or (0, 0)), um(width), um(height),
                     "; " + "; ".join(faults) if faults else ""))


def check_pin_set(abstract, design, report):
    signal_lef = {name for name, pin in abstract.pins.items() if pin["use"] not in SUPPLIES.values()}
    signal_def = {name for name, pin in design.pins.items() if pin["use"] not in SUPPLIES.values()}
    missing = sorted(signal_def - signal_lef)
    extra = sorted(signal_lef - signal_def)
    report.result("pin_names", not missing and not extra,
                  "%d signal pins in the LEF, %d in the DEF, %d missing%s, %d extra%s"
                  % (len(signal_lef), len(signal_def), len(missing), listed(missing), len(extra), listed(extra)))

    # Count by bus, listed by interface
    lef_buses = defaultdict(int)
    def_buses = defaultdict(int)
    for name in signal_lef:
        lef_buses[bus_key(name)[0]] += 1
    for name in signal_def:
        def_buses[bus_key(name)[0]] += 1
    wrong = []
    lines = []
    for label, prefixes in WEST_INTERFACES + EAST_INTERFACES:
        buses = sorted(bus for bus in set(lef_buses) | set(def_buses) if bus.startswith(prefixes))
        total_lef = sum(lef_buses[bus] for bus in buses)
        total_def = sum(def_buses[bus] for bus in buses)
        lines.append("     %-14s %5d %5d  %s" % (label, total_lef, total_def,
                                               " ".join("%s:%d" % (bus, lef_buses[bus]) for bus in buses)))
        wrong += ["%s %d/%d" % (bus, lef_buses[bus], def_buses[bus]) for bus in buses
                  if lef_buses[bus] != def_buses[bus]]
    grouped = {bus for _, prefixes in WEST_INTERFACES + EAST_INTERFACES
               for bus in set(lef_buses) | set(def_buses) if bus.startswith(prefixes)}
    stray = sorted((set(lef_buses) | set(def_buses)) - grouped)
    report.result("pin_counts", not wrong and not stray,
                  "pins of each bus, LEF against DEF: buses that differ %d%s, buses of no interface %d%s"
                  % (len(wrong), listed(wrong), len(stray), listed(stray)))
    print("     %-14s %5s %5s  %s" % ("interface", "LEF", "DEF", "pins of each bus in the LEF"))
    for line in lines:
        print(line)


def check_pin_views(abstract, design, report):
    common = sorted(set(abstract.pins) & set(design.pins))
    directions = [name for name in common
                  if abstract.pins[name]["direction"] != design.pins[name]["direction"]
                  or (abstract.pins[name]["use"] or "SIGNAL") != design.pins[name]["use"]]
    report.result("directions", bool(common) and not directions,
                  "%d pins whose DIRECTION or USE differs from the DEF%s" % (len(directions), listed(directions)))
    shapes = [name for name in common
              if sorted(abstract.pins[name]["shapes"]) != sorted(design.pins[name]["shapes"])]
    empty = [name for name in common if not abstract.pins[name]["shapes"]]
    report.result("pin_shapes", bool(common) and not shapes and not empty,
                  "%d pins whose layer or rectangles differ from the DEF%s, %d without a shape%s"
                  % (len(shapes), listed(shapes), len(empty), listed(empty)))


def check_sides(abstract, args, report):
    width, height = abstract.size
    placed = {name: pin for name, pin in abstract.pins.items()
              if pin["shapes"] and pin["use"] not in SUPPLIES.values()}
    west = [name for name in placed if interface_of(name, WEST_INTERFACES) is not None]
    east = [name for name in placed if interface_of(name, EAST_INTERFACES) is not None]
    wrong = []
    for name in placed:
        sides = sides_touched(bounding_box(placed[name]["shapes"]), width, height)
        want = "west" if name in west else "east" if name in east else None
        if sides != [want]:
            wrong.append("%s:%s" % (name, "+".join(sides) or "inside"))
    report.result("pin_sides", bool(west) and bool(east) and not wrong,
                  "%d west pins, %d east pins, %d on the wrong edge or on none%s"
                  % (len(west), len(east), len(wrong), listed(wrong)))

    # Pins on the west edge from north to south: interfaces in order, each
    # bus from its low bit
    on_west = [name for name in placed if "west" in sides_touched(bounding_box(placed[name]["shapes"]), width, height)]
    by_height = sorted(on_west, key=lambda name: -middle_y(placed[name]))
    order_faults = []
    reached = 0
    for name in by_height:
        index = interface_of(name, WEST_INTERFACES)
        if index is None:
            order_faults.append("%s among the west buses" % name)
            continue
        if index < reached:
            order_faults.append("%s below %s" % (name, WEST_INTERFACES[reached][0]))
        reached = max(reached, index)
    bits = defaultdict(list)
    for name in by_height:
        base, bit = bus_key(name)
        if bit >= 0:
            bits[base].append(bit)
    for base, sequence in sorted(bits.items()):
        if sequence != sorted(sequence):
            turns = sum(1 for first, second in zip(sequence, sequence[1:]) if second < first)
            order_faults.append("%s out of order at %d bits" % (base, turns))
    spans = []
    for label, prefixes in WEST_INTERFACES:
        heights = [middle_y(placed[name]) for name in on_west if bus_key(name)[0].startswith(prefixes)]
        if heights:
            spans.append("%s %s to %s" % (label, um(max(heights)), um(min(heights))))
    report.result("west_order", bool(by_height) and not order_faults,
                  "%s um, %d faults%s" % (", ".join(spans), len(order_faults), listed(order_faults, "; ")))

    layers = [placed[name]["shapes"][0][0] for name in by_height]
    allowed = args.west_layers.split()
    bad = [name for name in by_height if {layer for layer, _ in placed[name]["shapes"]} - set(allowed)]
    repeats = sum(1 for first, second in zip(layers, layers[1:]) if first == second)
    report.result("west_layers", not bad and not repeats,
                  "layers %s (allowed %s), %d neighbours on one layer, %d pins off those layers%s"
                  % ("/".join(sorted(set(layers))), "/".join(allowed), repeats, len(bad), listed(bad)))

    faults = ["%s off %s" % (name, "/".join(args.east_layers.split())) for name in east
              if {layer for layer, _ in placed[name]["shapes"]} - set(args.east_layers.split())]
    registers = [name for name in east if interface_of(name, EAST_INTERFACES) == 0]
    if not registers:
        faults.append("no register port")
    entry = ""
    if "core_clk" in placed:
        offset = abs(middle_y(placed["core_clk"]) - height / 2.0)
        entry = "core_clk %s um from the middle" % um(offset)
        if offset > 0.05 * height:
            faults.append("core_clk off the middle")
    else:
        faults.append("no core_clk")
    report.result("east_edge", not faults,
                  "%d register port pins, %s, layers %s; %s"
                  % (len(registers), entry,
                     "/".join(sorted({layer for name in east for layer, _ in placed[name]["shapes"]})),
                     "; ".join(faults[:4]) or "no faults"))

    top = LAYERS.index(args.max_routing_layer)
    high = [name for name in placed
            if any(layer not in LAYERS or LAYERS.index(layer) > top for layer, _ in placed[name]["shapes"])]
    report.result("signal_layers", not high,
                  "%d signal pins above %s%s" % (len(high), args.max_routing_layer, listed(high)))


def check_supplies(abstract, design, args, report):
    faults = []
    details = []
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            faults.append("no %s pin" % name)
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        details.append("%s %d shapes on %s" % (name, len(pin["shapes"]), "/".join(layers) or "none"))
        if pin["use"] != use:
            faults.append("%s USE %s" % (name, pin["use"]))
        if not pin["shapes"] or layers != [args.supply_layer]:
            faults.append("%s not on %s alone" % (name, args.supply_layer))
        reference = design.pins.get(name)
        if reference is None:
            faults.append("no %s pin in the DEF" % name)
        elif sorted(pin["shapes"]) != sorted(reference["shapes"]):
            faults.append("%s shapes differ from the DEF (%d there)" % (name, len(reference["shapes"])))
    report.result("supply_pins", not faults, "%s; %s" % (", ".join(details), "; ".join(faults) or "as in the DEF"))

    # The top reaches the supply pins through the obstruction on their layer
    supply_boxes = [box for name in SUPPLIES for layer, box in abstract.pins.get(name, {}).get("shapes", [])
                    if layer == args.supply_layer]
    hidden = sum(covered_area(abstract.obstructions.get(args.supply_layer, []), box) for box in supply_boxes)
    total = sum((box[2] - box[0]) * (box[3] - box[1]) for box in supply_boxes)
    if hidden:
        print("     note: %.1f%% of the supply pin area lies under the %s obstruction"
              % (100.0 * hidden / total, args.supply_layer))


def check_obstructions(abstract, args, report):
    width, height = abstract.size
    window = (0, 0, width, height)
    top = LAYERS.index(args.max_routing_layer)
    uncovered = []
    coverage = []
    for position, layer in enumerate(LAYERS):
        pins = [box for pin in abstract.pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        share = 100.0 * covered_area(abstract.obstructions.get(layer, []) + pins, window) / (width * height)
        coverage.append("%s %.1f%%" % (layer, share))
        if position <= top and share < 100.0 - 1e-9:
            uncovered.append(layer)
    report.result("obstructions", not uncovered,
                  "outline covered by OBS and pins: %s; short on %s"
                  % (", ".join(coverage), " ".join(uncovered) or "no layer up to %s" % args.max_routing_layer))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the design it was written from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--west-layers", required=True)
    parser.add_argument("--east-layers", required=True)
    parser.add_argument("--max-routing-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        abstract = Abstract(args.lef, args.top)
        design = Design(args.def_file)
        check_macro(abstract, design, args, report)
        if abstract.size:
            check_pin_set(abstract, design, report)
            check_pin_views(abstract, design, report)
            check_sides(abstract, args, report)
            check_supplies(abstract, design, args, report)
            check_obstructions(abstract, args, report)
    except (OSError, KeyError, ValueError, IndexError) as error:
        report.result("read", False, "%s: %s" % (type(error).__name__, error))
    if report.failed:
        print("FAIL abstract: %d of %d items failed (%s) in %s"
              % (len(report.failed), report.count, " ".join(report.failed), args.lef))
    else:
        print("PASS abstract: %d items, %s against %s" % (report.count, args.lef, args.def_file))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
