#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_cells.py : kit simulation models for a netlist's cells
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

from netlist import Netlist

FLAVOURS = ("_ASAP7_75t_SL", "_ASAP7_75t_L", "_ASAP7_75t_R")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="modules modelled elsewhere")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Kit models exist in one flavour only, so each cell takes that body under its own name
    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))
    if not sources:
        sys.exit("kit_cells: no cell models in %s" % args.models)
    bodies = {}
    primitives = {}
    for source in sources:
        text = open(source).read()
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            bodies.setdefault(name, body)
        for name, body in re.findall(r"^primitive\s+(\w+)\b(.*?)^endprimitive", text, re.S | re.M):
            primitives.setdefault(name, "primitive %s%sendprimitive\n" % (name, body))

    netlist = Netlist(args.netlist)
    missing = []
    out = ["`timescale 1ns/10ps", ""]
    out.extend(primitives.values())
    count = 0
    for master in netlist.masters():
        if master in args.macros:
            continue
        flavour = next((suffix for suffix in FLAVOURS if master.endswith(suffix)), None)
        base = master[:-len(flavour)] if flavour else None
        if base and base.startswith(PHYSICAL):
            out.append("module %s;\nendmodule\n" % master)
        elif base in bodies:
            out.append("`celldefine\nmodule %s%sendmodule\n`endcelldefine\n" % (master, bodies[base]))
        else:
            missing.append(master)
            continue
        count += 1
    if missing:
        sys.exit("kit_cells: no model for %s" % " ".join(missing))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("kit_cells: %d cell models, %d primitives in %s" % (count, len(primitives), args.output))


if __name__ == "__main__":
    main()
