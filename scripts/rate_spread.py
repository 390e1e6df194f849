#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rate_spread.py : bench rates over many transport seeds
# -----------------------------------------------------------------------------

import argparse
import json
import math
import os
import statistics
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

import reply_loss

ROOT = reply_loss.ROOT
FIGURES = ["single_section_vector_gbps", "single_section_indexed_gbps", "single_section_indexed_leaf_gbps",
           "single_section_four_indexed_gbps", "single_section_vector_unaligned_gbps"]
RUN_SECONDS = 300


class Failure(Exception):
    pass


def load_config(path, seen=()):
    """Goals of a sign-off configuration and of the files it includes. Where
    two files set a floor on one figure the higher floor is kept."""
    full = os.path.join(ROOT, path)
    if full in seen:
        raise Failure("%s includes itself" % path)
    try:
        with open(full, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure("cannot read %s: %s" % (path, error))
    floors = {}
    if "include" in config:
        floors = load_config(config["include"], seen + (full,))[1]
    for goal in config.get("goal", []):
        if "min" in goal:
            floors[goal["figure"]] = max(goal["min"], floors.get(goal["figure"], goal["min"]))
    return config, floors


def core_period(path):
    try:
        with open(os.path.join(ROOT, path)) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Failure("cannot read %s: %s" % (path, error))
    for clock in design.get("clocks", []):
        if clock.get("port") == "core_clk" and clock.get("period_ns"):
            return float(clock["period_ns"])
    raise Failure("%s gives no core_clk period" % path)


def goals(config_path, period_ns):
    config, floors = load_config(config_path)

    # The goals of one speed grade only hold at that grade's period
    if "design" not in config:
        raise Failure("%s names no design description" % config_path)
    design_period = core_period(config["design"])
    if abs(design_period - period_ns) > 1e-9:
        raise Failure("%s is for a core_clk period of %r ns (%s), not %r ns"
                      % (config_path, design_period, config["design"], period_ns))

    found = {}
    others = {}
    for name, floor in floors.items():
        if not name.startswith("bench_"):
            continue
        if name[len("bench_"):] in FIGURES:
            found[name[len("bench_"):]] = floor
        else:
            others[name] = floor
    if not found:
        raise Failure("%s sets no goal on a single-section rate" % config_path)
    return found, others


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_seed(binary, seed, log_dir, period_ns):
    log_path = os.path.join(log_dir, "%d.log" % seed)
    command = [binary, "+test=types", reply_loss.period_plusarg(period_ns), "+seed=%d" % seed,
               "+trace=/dev/null"]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise Failure("seed %d took longer than %d s" % (seed, RUN_SECONDS))
    if status != 0:
        raise Failure("seed %d ended with status %d, see %s" % (seed, status, log_path))
    try:
        figures, _ = reply_loss.read_log(log_path)
    except reply_loss.Failure as error:
        raise Failure("seed %d: %s" % (seed, error))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Failure("seed %d printed no figure for %s" % (seed, ", ".join(missing)))
    return figures


def run_design(name, rtl, build_dir, seeds, jobs, verilate, period_ns):
    os.makedirs(build_dir, exist_ok=True)
    try:
        reply_loss.build(build_dir, rtl and os.path.abspath(rtl), jobs, verilate)
    except reply_loss.Failure as error:
        raise Failure("%s: %s" % (name, error))
    binary = os.path.join(build_dir, "obj", "reply_loss_probe")
    log_dir = os.path.join(build_dir, "seeds")
    os.makedirs(log_dir, exist_ok=True)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        try:
            results = list(pool.map(lambda seed: run_seed(binary, seed, log_dir, period_ns), seeds))
        except Failure:
            pool.shutdown(cancel_futures=True)
            raise
    return {figure: [result[figure] for result in results] for figure in FIGURES}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def report(designs, seeds, targets, others, period_ns, config_path):
    names = list(designs)
    print("test=types at a core_clk period of %r ns over seeds %d to %d, %d runs for each design"
          % (period_ns, seeds[0], seeds[-1], len(seeds)))
    print("goals of %s" % config_path)
    print()
    print("  %-38s %-12s %8s %6s %7s %7s %7s %12s" % ("figure (Gb/s)", "design", "mean", "sd", "min", "max",
                                                     "seed 1", "goal met"))
    for figure in FIGURES:
        for name in names:
            values = designs[name][figure]
            goal = targets.get(figure)
            met = "%d of %d" % (sum(value >= goal for value in values), len(values)) if goal is not None else ""
            first = values[seeds.index(1)] if 1 in seeds else math.nan
            print("  %-38s %-12s %8.2f %6.2f %7.1f %7.1f %7.1f %12s" % (
                figure, name, statistics.mean(values), statistics.pstdev(values), min(values), max(values),
                first, met))
        if len(names) == 2:
            first, second = (designs[name][figure] for name in names)
            difference = statistics.mean(second) - statistics.mean(first)
            error = (statistics.pvariance(first) / len(first) + statistics.pvariance(second) / len(second)) ** 0.5
            print("  %-38s %-12s %8.2f %6.2f" % ("", "difference", difference, error))
    print()
    for name in names:
        every = sum(all(designs[name][figure][index] >= goal for figure, goal in targets.items())
                    for index in range(len(seeds)))
        print("  %s meets every goal below on %d of %d seeds" % (name, every, len(seeds)))
    for figure, goal in sorted(targets.items()):
        print("  goal %s at least %.1f" % (figure, goal))

    # Figures of other bench runs, such as the payload rate of test=workload
    for figure, goal in sorted(others.items()):
        print("  goal %s at least %.1f is not a figure of test=types and is not judged here" % (figure, goal))


def main():
    parser = argparse.ArgumentParser(description="Run test=types over many transport seeds and give the "
                                     "spread of each single-section rate, for this RTL and a base RTL, "
                                     "against the goals of one speed grade.")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "rate_spread"))
    parser.add_argument("--config", required=True, metavar="signoff/NAME.toml",
                        help="sign-off configuration of the speed grade, whose goals the rates are held to")
    period = parser.add_mutually_exclusive_group(required=True)
    period.add_argument("--period", type=float, metavar="NS", help="core_clk period of the bench runs")
    period.add_argument("--design", metavar="FILE", help="design description whose core_clk period is used")
    parser.add_argument("--base-rtl", help="rtl/ of the design compared against")
    parser.add_argument("--base-name", default="base")
    parser.add_argument("--name", default="this")
    parser.add_argument("--rtl", help="rtl/ of the design under test, by default the repository's")
    parser.add_argument("--seeds", type=int, default=500)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--verilate", default=os.environ.get("VERILATE"),
                        help="command that compiles the probe, with the options of Verilator (make gives it)")
    args = parser.parse_args()
    if not args.verilate:
        print("FAIL rate_spread: no compile command (VERILATE)")
        return 1
    if args.seeds < 1 or args.jobs < 1:
        print("FAIL rate_spread: --seeds and --jobs must be at least 1")
        return 1
    seeds = list(range(1, args.seeds + 1))
    try:
        period_ns = args.period if args.period is not None else core_period(args.design)
        if not period_ns > 0:
            raise Failure("core_clk period %r ns is not a positive number" % period_ns)
        targets, others = goals(args.config, period_ns)
        designs = {}
        if args.base_rtl:
            designs[args.base_name] = run_design(args.base_name, args.base_rtl,
                                                 os.path.join(args.build_dir, args.base_name), seeds,
                                                 args.jobs, args.verilate, period_ns)
        designs[args.name] = run_design(args.name, args.rtl, os.path.join(args.build_dir, args.name), seeds,
                                        args.jobs, args.verilate, period_ns)
        report(designs, seeds, targets, others, period_ns, args.config)
    except Failure as error:
        print("FAIL rate_spread: %s" % error)
        return 1
    print()
    print("rate_spread: %d seeds ran on each of %d designs" % (len(seeds), len(designs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
