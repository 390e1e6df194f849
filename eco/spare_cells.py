#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_cells.py : bank, distance and delay of each spare of a mapping
# -----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="report of spare_map.py")
    parser.add_argument("--delays", required=True, help="report of report_delays.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    spares = {}
    with open(args.edits) as edits:
        for line in edits:
            words = line.split()
            if words and words[0] == "spare":
                if len(words) != 6:
                    sys.exit("spare_cells: can't read '%s'" % line.strip())
                spares[words[3]] = (words[1], words[2], float(words[5]))
    if not spares:
        sys.exit("spare_cells: %s lists no spare" % args.edits)

    delays = {}
    with open(args.delays) as report:
        for line in report:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                sys.exit("spare_cells: can't read '%s'" % line.strip())
            if words[2] != "-":
                delays[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))

    rows = []
    missing = []
    for name, (signal, function, distance) in sorted(spares.items()):
        if name not in delays:
            missing.append(name)
            continue
        pin, wire, cell, slack = delays[name]
        bank = re.sub(r"_(nand2|nor2|inv|aoi22|oai22|ao22|buf)_\d+$", "", name)
        rows.append((signal, function, name, bank, distance, pin, wire, cell, slack))

    with open(args.report, "w") as out:
        out.write("# signal, function, spare, bank, distance um, input, wire ps, cell ps, setup slack ps, at SS\n")
        for row in rows:
            out.write("%-18s %-6s %-34s %-24s %6.1f %-4s %7.1f %7.1f %8.1f\n" % row)
        out.write("# function, spares, median and largest distance um, median and largest wire and cell delay ps\n")
        for function in sorted({row[1] for row in rows}):
            group = [row for row in rows if row[1] == function]
            added = [row[6] + row[7] for row in group]
            out.write("%-6s %4d %7.1f %7.1f %7.1f %7.1f\n" % (
                function, len(group), statistics.median(row[4] for row in group), max(row[4] for row in group),
                statistics.median(added), max(added)))
        for name in missing:
            out.write("# %s is on no timed path\n" % name)
    print("spare_cells: %d spares reported, %d on no timed path" % (len(rows), len(missing)))


if __name__ == "__main__":
    main()
