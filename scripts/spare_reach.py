#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_reach.py : distance from control flops to spare cells
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(SDFH|DFFH|DFFL|ASYNC)")
SPARE = re.compile(r"^spare_")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KIND = re.compile(r"^([A-Za-z0-9]+?)x[0-9p]+f?_")
COMPONENT = re.compile(r"^- (\S+) (\S+)\s*(.*?)\s*;$")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+")


class Failure(Exception):
    pass


# =============================================================================
# Layout
# =============================================================================

def read_components(path):
    """Name, master and lower left corner in um of every placed component."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise Failure("%s: no units or no COMPONENTS section" % path)
    scale = float(units.group(1))
    body = text[start:end].split("\n")[2:]
    records = " ".join(line.strip() for line in body).split(";")
    components = []
    for record in records:
        record = record.strip()
        if not record:
            continue
        match = COMPONENT.match(record + " ;")
        place = PLACED.search(record)
        if not match or not place:
            raise Failure("%s: cannot read component '%s'" % (path, record[:80]))
        name = match.group(1).replace("\\", "")
        components.append((name, match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale))
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not declared or int(declared.group(1)) != len(components):
        raise Failure("%s: %d components read, %s declared" % (path, len(components),
                                                               declared.group(1) if declared else "none"))
    return components


def register_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Largest distance from a control flop to a spare of each kind")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--control-bits", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        components = read_components(args.def_path)
    except (OSError, Failure) as error:
        print("FAIL spare_reach: %s" % error)
        return 1

    flops = [c for c in components if FLOP.match(c[1]) and not SPARE.match(c[0])]
    bits = collections.Counter(register_name(c[0]) for c in flops)
    control = [c for c in flops if bits[register_name(c[0])] <= args.control_bits]
    spares = collections.defaultdict(list)
    ties = 0
    for name, master, x, y in components:
        if not SPARE.match(name):
            continue
        if master.startswith("TIE"):
            ties += 1
            continue
        kind = KIND.match(master)
        if not kind:
            print("FAIL spare_reach: cannot read the kind of %s (%s)" % (name, master))
            return 1
        spares[kind.group(1)].append((x, y))
    logic = sum(1 for c in components if not FILL.match(c[1]))

    if not control or not spares:
        print("FAIL spare_reach: %d control flops and %d spare kinds found" % (len(control), len(spares)))
        return 1

    lines = ["Spare cells of %s" % args.def_path,
             "control flops: %d of %d flops, registers of at most %d bits" % (len(control), len(flops),
                                                                             args.control_bits),
             "spare cells: %d and %d ties, %.2f%% of %d cells without fill and taps"
             % (sum(len(p) for p in spares.values()), ties,
                100.0 * (sum(len(p) for p in spares.values()) + ties) / logic, logic),
             "",
             "%-8s %6s %12s %12s %12s" % ("kind", "cells", "largest um", "99% um", "median um")]
    failed = []
    for kind in sorted(spares):
        points = spares[kind]
        distances = sorted(min(abs(x - sx) + abs(y - sy) for sx, sy in points) for _, _, x, y in control)
        largest = distances[-1]
        lines.append("%-8s %6d %12.1f %12.1f %12.1f" % (kind, len(points), largest,
                                                      distances[int(0.99 * (len(distances) - 1))],
                                                      distances[len(distances) // 2]))
        if largest > args.limit:
            failed.append("%s %.1f um" % (kind, largest))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("FAIL spare_reach: over %.1f um: %s" % (args.limit, ", ".join(failed)))
        return 1
    print("PASS spare_reach: every control flop within %.1f um of a spare of each of %d kinds"
          % (args.limit, len(spares)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
