#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_mix.py : SLVT share and utilization from synthesis to layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"


def lef_sizes(paths):
    """Master to (width, height, is_block) from LEF files."""
    sizes = {}
    for path in paths:
        master = None
        block = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, block = words[1], False
            elif master and words[0] == "CLASS":
                block = len(words) > 1 and words[1].rstrip(";") == "BLOCK"
            elif master and words[0] == "SIZE" and len(words) >= 4:
                sizes[master] = [float(words[1]), float(words[3]), block]
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                if master in sizes:
                    sizes[master][2] = block
                master = None
    return sizes


def def_components(path):
    """Master of every component, the row boxes and the DEF units."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units)
            for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s: no COMPONENTS section" % path)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError("%s: %d components read, %s declared" % (path, len(masters), section.group(1)))
    return masters, rows


def mix(counts, sizes):
    """Logic cells, SLVT cells, cell area and macro area of a count of masters."""
    cells = slvt = 0
    cell_area = macro_area = 0.0
    for master, count in counts.items():
        if master not in sizes:
            raise ValueError("no LEF size for %s" % master)
        width, height, block = sizes[master]
        if block:
            macro_area += count * width * height
            continue
        # Utilization counts cells and taps, as sign-off does, but no fill
        if master.startswith(PHYSICAL):
            if master.startswith("TAPCELL"):
                cell_area += count * width * height
            continue
        cell_area += count * width * height
        cells += count
        if master.endswith(SLVT_SUFFIX):
            slvt += count
    return cells, slvt, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of cells")
    parser.add_argument("--utilization", type=float, required=True, help="starting target, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    synthesized = Netlist(args.netlist).leaf_masters()
    masters, rows = def_components(args.layout)
    placed = {}
    for master in masters:
        placed[master] = placed.get(master, 0) + 1
    if not rows:
        sys.exit("cell_mix: no rows in %s" % args.layout)
    core_area = ((max(row[2] for row in rows) - min(row[0] for row in rows))
                 * (max(row[1] for row in rows) + args.row_height - min(row[1] for row in rows)))

    synth_cells, synth_slvt, synth_area, synth_macros = mix(synthesized, sizes)
    layout_cells, layout_slvt, layout_area, layout_macros = mix(placed, sizes)
    synth_share = 100.0 * synth_slvt / max(synth_cells, 1)
    layout_share = 100.0 * layout_slvt / max(layout_cells, 1)
    start = 100.0 * (synth_area + layout_macros) / core_area
    final = 100.0 * (layout_area + layout_macros) / core_area

    print("%-12s %8s %8s %7s %11s %11s %12s" % ("netlist", "cells", "slvt", "share", "cells um2", "macros um2", "utilization"))
    print("%-12s %8d %8d %6.1f%% %11.1f %11.1f %11.1f%%"
          % ("synthesized", synth_cells, synth_slvt, synth_share, synth_area, layout_macros, start))
    print("%-12s %8d %8d %6.1f%% %11.1f %11.1f %11.1f%%"
          % ("layout", layout_cells, layout_slvt, layout_share, layout_area, layout_macros, final))
    print("core %.1f um2 from %d rows; cells exclude taps, fillers and decaps, areas include taps only" % (core_area, len(rows)))

    errors = []
    for name, share in (("synthesized", synth_share), ("layout", layout_share)):
        if share > args.slvt_limit:
            errors.append("%s SLVT share %.1f%% over %.0f%%" % (name, share, args.slvt_limit))
    if abs(start - args.utilization) > args.tolerance:
        errors.append("starting utilization %.1f%% off %g%% by more than %g" % (start, args.utilization, args.tolerance))
    if synth_macros and abs(synth_macros - layout_macros) > 0.01:
        errors.append("macro area %.1f um2 in synthesis, %.1f um2 in the layout" % (synth_macros, layout_macros))
    for error in errors:
        print("error:", error)
    print("%s cell_mix: SLVT %.1f%% of %d cells (limit %.0f%%), utilization starting %.1f%% (target %g%%), placed %.1f%%"
          % ("FAIL" if errors else "PASS", layout_share, layout_cells, args.slvt_limit, start, args.utilization, final))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
