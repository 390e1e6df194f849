#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : chain order, length and polarity from a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist, plain


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def next_stage(netlist, nets, aliases, net):
    """Scan input or scan output reached from a net through buffers and inverters."""
    found = []
    inversions = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for target in aliases.get(current, []):
            if target not in inversions:
                inversions[target] = inversions[current]
                pending.append(target)
        for cell, pin in nets.get(current, []):
            master, connections = netlist.cells[cell]
            if is_scan_flop(master) and pin == "SI":
                found.append((cell, inversions[current]))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                output = connections.get("Y")
                if output and output not in inversions:
                    inversions[output] = inversions[current] + (1 if is_inverter(master) else 0)
                    pending.append(output)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append((current, inversions[current]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitching stage")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    nets = netlist.pins_on_nets()
    aliases = {}
    for target, source in netlist.aliases:
        aliases.setdefault(source, []).append(target)
        aliases.setdefault(target, []).append(source)

    # Chain report: a title line, then index, domain, length, first flop and
    # possibly the last flop
    listed = {}
    lines = [line for line in open(args.report) if line.strip()]
    if not lines or not lines[0].startswith("chain"):
        sys.exit("scan_chains: %s has no title line" % args.report)
    for line in lines[1:]:
        words = line.split()
        if len(words) < 4 or not words[0].isdigit() or not words[2].isdigit():
            sys.exit("scan_chains: line not understood in %s: %s" % (args.report, line.strip()))
        tail = plain(words[4].replace("\\", "")) if len(words) > 4 else None
        listed[int(words[0])] = (words[1], int(words[2]), plain(words[3].replace("\\", "")), tail)
    if sorted(listed) != list(range(args.chains)):
        sys.exit("scan_chains: the report lists %d chains, %d expected" % (len(listed), args.chains))

    errors = []
    plusargs = []
    seen = set()
    for index in range(args.chains):
        flops = []
        inversions = 0
        net = "scan_in[%d]" % index
        while True:
            found = next_stage(netlist, nets, aliases, net)
            if len(found) != 1:
                where = flops[-1] if flops else net
                errors.append("chain %d: %d successors after %s" % (index, len(found), where))
                break
            stage, inverted = found[0]
            inversions += inverted
            if stage.startswith("scan_out["):
                if stage != "scan_out[%d]" % index:
                    errors.append("chain %d ends at %s" % (index, stage))
                break
            if stage in seen:
                errors.append("chain %d: %s reached twice" % (index, stage))
                break
            seen.add(stage)
            flops.append(stage)
            inversions += 1
            net = netlist.cells[stage][1].get("QN")
            if net is None:
                errors.append("chain %d: %s has no QN net" % (index, stage))
                break
        domain, length, head, tail = listed[index]
        if flops and flops[0].replace("\\", "") != head:
            errors.append("chain %d: head %s, report %s" % (index, flops[0], head))
        if flops and tail and flops[-1].replace("\\", "") != tail:
            errors.append("chain %d: tail %s, report %s" % (index, flops[-1], tail))
        if len(flops) != length:
            errors.append("chain %d: %d flops, report %d" % (index, len(flops), length))
        if flops:
            print("chain %-2d %-9s %5d flops  inverting %-3s  %s .. %s"
                  % (index, domain, len(flops), "yes" if inversions % 2 else "no", flops[0], flops[-1]))
        plusargs.append("+length_%d=%d +invert_%d=%d" % (index, len(flops), index, inversions % 2))

    unchained = sum(1 for name, (master, _) in netlist.cells.items()
                    if is_scan_flop(master) and name not in seen)
    if unchained:
        errors.append("%d scan flops on no chain" % unchained)
    for error in errors[:20]:
        print("error:", error)
    if errors:
        sys.exit("scan_chains: %d errors" % len(errors))
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print("scan_chains: %d chains, %d scan flops traced" % (args.chains, len(seen)))


if __name__ == "__main__":
    main()
