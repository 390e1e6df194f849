#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_timing_model.py : model slack against the flat block
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

COMPARED = ["reply", "readreq", "hostwr", "descriptor", "csr", "scan"]
SHOWN = COMPARED + ["reset"]
VIEWS = ["flat_source", "flat_handoff", "model"]

GROUP_LINE = re.compile(
    r"^group (\w+) +ports +(\d+) setup +(\S+) timed +(\d+) hold +(\S+) timed +(\d+) path (\S+)$")


def read_result(path, view, mode, corner):
    if not os.path.exists(path):
        return None, [f"missing result {path}"]
    groups = {}
    errors = []
    ended = False
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = f"view {view.split('_')[0]} mode {mode} corner {corner} "
    if not lines or not lines[0].startswith(header):
        errors.append(f"{path}: header is not '{header.strip()}'")
    for line in lines[1:]:
        if line == "end":
            ended = True
            continue
        match = GROUP_LINE.match(line)
        if not match:
            errors.append(f"{path}: unparsed line '{line}'")
            continue
        name, ports, setup, setup_timed, hold, hold_timed, path_kind = match.groups()
        slacks = {}
        for side, value in (("setup", setup), ("hold", hold)):
            if value == "none":
                slacks[side] = None
            else:
                try:
                    slacks[side] = float(value)
                except ValueError:
                    errors.append(f"{path}: unparsed slack '{value}' of {name}")
                    slacks[side] = None
        groups[name] = {
            "ports": int(ports),
            "setup": slacks["setup"], "setup_timed": int(setup_timed),
            "hold": slacks["hold"], "hold_timed": int(hold_timed),
            "sram": path_kind == "sram",
        }
    if not ended:
        errors.append(f"{path}: cut off before its end line")
    for name in SHOWN:
        if name not in groups:
            errors.append(f"{path}: no group {name}")
    return groups, errors


def text(value):
    return "untimed" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--sdc-tolerance", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    report = open(args.output, "w")

    def say(line=""):
        print(line)
        report.write(line + "\n")

    misses = []
    errors = []
    compared = 0
    largest = 0.0

    say("Timing model against the flat block, worst slack of each port group in ps")
    say(f"model within {args.tolerance} ps of flat, hand-off constraints within "
        f"{args.sdc_tolerance} ps of the mode's own")
    say("note: SRAM paths rest on typical-only views, figures are estimates")
    say()
    say(f"{'mode':6} {'corner':6} {'group':10} {'side':5} {'timed':>5} {'flat':>10} "
        f"{'hand-off':>10} {'model':>10} {'model-flat':>10}  path")

    for mode in args.modes:
        for corner in args.corners:
            results = {}
            for view in VIEWS:
                path = os.path.join(args.results, f"{view}_{mode}_{corner}.txt")
                groups, found = read_result(path, view, mode, corner)
                errors.extend(found)
                results[view] = groups
            if any(groups is None for groups in results.values()):
                continue
            for name in SHOWN:
                if any(name not in results[view] for view in VIEWS):
                    continue
                flat = results["flat_source"][name]
                handoff = results["flat_handoff"][name]
                model = results["model"][name]
                for side in ("setup", "hold"):
                    difference = ""
                    if flat[side] is not None and model[side] is not None:
                        difference = f"{model[side] - flat[side]:+.3f}"
                    kind = "sram, estimate" if flat["sram"] else "-"
                    if name not in COMPARED:
                        kind = "not compared"
                    timed = f"{flat[side + '_timed']}"
                    say(f"{mode:6} {corner:6} {name:10} {side:5} {timed:>5} {text(flat[side]):>10} "
                        f"{text(handoff[side]):>10} {text(model[side]):>10} {difference:>10}  {kind}")
                    if name not in COMPARED:
                        continue
                    compared += 1
                    label = f"{mode} {corner} {name} {side}"
                    counts = [results[view][name][side + "_timed"] for view in VIEWS]
                    if len(set(counts)) != 1:
                        misses.append(f"{label}: timed ports flat {counts[0]}, hand-off {counts[1]}, "
                                      f"model {counts[2]}")
                        continue
                    if flat[side] is None:
                        if handoff[side] is not None or model[side] is not None:
                            misses.append(f"{label}: untimed flat, timed elsewhere")
                        continue
                    if handoff[side] is None or model[side] is None:
                        misses.append(f"{label}: timed flat, untimed elsewhere")
                        continue
                    if abs(handoff[side] - flat[side]) > args.sdc_tolerance:
                        misses.append(f"{label}: hand-off constraints give {handoff[side]:.3f}, "
                                      f"the mode's own {flat[side]:.3f}")
                    off = model[side] - flat[side]
                    largest = max(largest, abs(off))
                    if abs(off) > args.tolerance:
                        misses.append(f"{label}: model {model[side]:.3f} against flat {flat[side]:.3f} "
                                      f"({off:+.3f} ps, tolerance {args.tolerance} ps)")

    say()
    say("The reset group is shown only. Its paths are bound by maximum delays that")
    say("ignore clock latency, and the model holds them as checks that include the")
    say("capturing clock's latency, so its reset slack is high by about that latency.")
    say()
    expected = len(args.modes) * len(args.corners) * len(COMPARED) * 2
    if compared != expected and not errors:
        errors.append(f"{compared} comparisons made, {expected} expected")
    for error in errors:
        say(f"FAIL timing_model: {error}")
    for miss in misses:
        say(f"FAIL timing_model: {miss}")
    if not errors and not misses:
        say(f"PASS timing_model: {compared} group slacks, largest model difference {largest:.3f} ps")
    report.close()
    return 1 if errors or misses else 0


if __name__ == "__main__":
    sys.exit(main())
