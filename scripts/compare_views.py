#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py : hand-off views of two releases side by side
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class Failure(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

def numbers(text):
    return [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def liberty_arcs(path):
    """Each timing table, with its indices, by pin, related pin, timing type,
    condition and table."""
    with open(path) as source:
        text = source.read()
    templates = {"scalar": [[0.0]]}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        indices = [numbers(index) for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        templates[match.group(1)] = indices
    arcs = {}
    pin = related = kind = when = None
    depth = 0
    pin_depth = timing_depth = None
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"^pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        if re.match(r"^timing\s*\(\s*\)\s*\{", stripped):
            related, kind, when, timing_depth = None, "combinational", "", depth
        match = re.match(r"^related_pin\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
        if match:
            related = match.group(1)
        match = re.match(r"^timing_type\s*:\s*\"?(\w+)\"?\s*;", stripped)
        if match:
            kind = match.group(1)
        match = re.match(r"^sdf_cond\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if match:
            when = match.group(1)
        match = re.match(r"^(\w+)\s*\(\s*(\w*)\s*\)\s*\{", stripped)
        if match and match.group(1) in TABLES and timing_depth is not None:
            if match.group(2) not in templates:
                raise Failure("%s: no template %s" % (path, match.group(2)))
            table = {"name": match.group(1), "indices": [list(index) for index in templates[match.group(2)]],
                     "text": ""}
        elif table is not None:
            match = re.match(r"^index_(\d)\s*\(\s*\"([^\"]*)\"", stripped)
            if match:
                table["indices"][int(match.group(1)) - 1] = numbers(match.group(2))
            else:
                table["text"] += " " + re.sub(r"^values\s*\(", "", stripped)
        depth += line.count("{") - line.count("}")
        if table is not None and "}" in line and depth <= timing_depth + 1:
            key = (pin, related, kind, when, table["name"])
            if key in arcs:
                raise Failure("%s: table %s appears twice" % (path, " ".join(str(part) for part in key)))
            values = numbers(table["text"])
            indices = table["indices"]
            size = 1
            for index in indices:
                size *= len(index)
            if size != len(values):
                raise Failure("%s: table %s has %d values for %d points"
                              % (path, " ".join(str(part) for part in key), len(values), size))
            arcs[key] = (indices, values)
            table = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = pin = None
    if not arcs:
        raise Failure("%s: no timing table found" % path)
    return arcs


def interpolate(index, point):
    """Segment of INDEX and weight for POINT, held to the index's range."""
    if len(index) == 1:
        return 0, 0, 0.0
    point = min(max(point, index[0]), index[-1])
    for lower in range(len(index) - 1):
        if point <= index[lower + 1]:
            span = index[lower + 1] - index[lower]
            return lower, lower + 1, (point - index[lower]) / span if span else 0.0
    return len(index) - 2, len(index) - 1, 1.0


def value_at(table, point):
    indices, values = table
    if len(indices) == 1:
        low, high, weight = interpolate(indices[0], point[0])
        return values[low] + weight * (values[high] - values[low])
    low, high, weight = interpolate(indices[0], point[0])
    columns = len(indices[1])
    left, right, across = interpolate(indices[1], point[1])

    def row(index):
        return values[index * columns + left] + across * (values[index * columns + right]
                                                          - values[index * columns + left])
    return row(low) + weight * (row(high) - row(low))


def points(indices):
    if len(indices) == 1:
        return [(x,) for x in indices[0]]
    return [(x, y) for x in indices[0] for y in indices[1]]


def compare_liberty(first, second):
    """Each table of the second view read at the index points of the first."""
    before = liberty_arcs(first)
    after = liberty_arcs(second)
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after), key=str)
        return len(before), len(after), None, "arcs differ, first %s" % " ".join(str(part) for part in only[0])
    largest = (0.0, None)
    changed = 0
    for key, table in before.items():
        if len(table[0]) != len(after[key][0]):
            return len(before), len(after), None, "table dimensions differ at %s" % " ".join(str(part) for part in key)
        difference = max(abs(value_at(table, point) - value_at(after[key], point)) for point in points(table[0]))
        if difference > 0.005:
            changed += 1
        if difference > largest[0]:
            largest = (difference, key)
    return len(before), changed, largest, None


# =============================================================================
# LEF and text views
# =============================================================================

def lef_pins(path):
    pins = {}
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name is not None and words and words[0] in ("RECT", "LAYER", "DIRECTION", "USE"):
                pins[name].append(" ".join(words))
    if not pins:
        raise Failure("%s: no pin found" % path)
    return pins


def compare_sdc(first, second):
    """Same commands line for line, and the largest change of a number."""
    def lines(path):
        with open(path) as source:
            return [line for line in source if not line.startswith("#")]
    before = lines(first)
    after = lines(second)
    if len(before) != len(after):
        return "differs in length"
    largest = 0.0
    for old, new in zip(before, after):
        if re.sub(r"-?\d+\.\d+", "N", old) != re.sub(r"-?\d+\.\d+", "N", new):
            return "differs in its commands"
        for a, b in zip(numbers(old), numbers(new)):
            largest = max(largest, abs(a - b))
    return "same" if largest == 0 else "same commands, largest change %.3f ps" % largest


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--after", required=True, help="hand-off folder of the later release")
    parser.add_argument("--top", default="rndv_engine")
    parser.add_argument("--views", nargs="+", required=True, help="mode_corner of each timing view")
    args = parser.parse_args()

    try:
        lines = []
        before_pins = lef_pins(os.path.join(args.before, args.top + ".lef"))
        after_pins = lef_pins(os.path.join(args.after, args.top + ".lef"))
        moved = sorted(name for name in set(before_pins) | set(after_pins)
                       if before_pins.get(name) != after_pins.get(name))
        lines.append("lef: %d pins, %d differ%s" % (len(before_pins), len(moved),
                                                     (" (" + ", ".join(moved[:5]) + ")") if moved else ""))
        for view in args.views:
            name = "%s_%s" % (args.top, view)
            sdc = compare_sdc(os.path.join(args.before, name + ".sdc"), os.path.join(args.after, name + ".sdc"))
            count, changed, largest, error = compare_liberty(os.path.join(args.before, name + ".lib"),
                                                             os.path.join(args.after, name + ".lib"))
            if error:
                lines.append("%s: sdc %s, lib %s" % (view, sdc, error))
                continue
            where = " at %s" % " ".join(str(part) for part in largest[1]) if largest[1] else ""
            lines.append("%s: sdc %s, lib %d tables, %d differ by over 0.005 ps, largest difference %.3f ps%s"
                         % (view, sdc, count, changed, largest[0], where))
        print("\n".join("compare_views: " + line for line in lines))
    except (Failure, OSError) as error:
        print("compare_views: error: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
