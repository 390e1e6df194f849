#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rate_spread.py : bench rates over many transport seeds
# -----------------------------------------------------------------------------

import argparse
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


def goals():
    with open(os.path.join(ROOT, "signoff", "rndv_engine.toml"), "rb") as handle:
        config = tomllib.load(handle)
    found = {}
    for goal in config.get("goal", []):
        name = goal["figure"]
        if name.startswith("bench_") and name[len("bench_"):] in FIGURES and "min" in goal:
            found[name[len("bench_"):]] = goal["min"]
    return found


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_seed(binary, seed, log_dir):
    log_path = os.path.join(log_dir, "%d.log" % seed)
    command = [binary, "+test=types", reply_loss.PERIOD, "+seed=%d" % seed, "+trace=/dev/null"]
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


def run_design(name, rtl, build_dir, seeds, jobs, verilate):
    os.makedirs(build_dir, exist_ok=True)
    try:
        reply_loss.build(build_dir, rtl and os.path.abspath(rtl), jobs, verilate)
    except reply_loss.Failure as error:
        raise Failure("%s: %s" % (name, error))
    binary = os.path.join(build_dir, "obj", "reply_loss_probe")
    log_dir = os.path.join(build_dir, "seeds")
    os.makedirs(log_dir, exist_ok=True)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda seed: run_seed(binary, seed, log_dir), seeds))
    return {figure: [result[figure] for result in results] for figure in FIGURES}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def report(designs, seeds, targets):
    names = list(designs)
    print("test=types over seeds %d to %d, %d runs for each design" % (seeds[0], seeds[-1], len(seeds)))
    print()
    header = "  %-38s %-10s %8s %6s %7s %7s %7s %12s" % ("figure (Gb/s)", "design", "mean", "sd", "min",
                                                          "max", "seed 1", "goal met")
    print(header)
    for figure in FIGURES:
        for name in names:
            values = designs[name][figure]
            goal = targets.get(figure)
            met = "%d of %d" % (sum(value >= goal for value in values), len(values)) if goal else ""
            first = values[seeds.index(1)] if 1 in seeds else float("nan")
            print("  %-38s %-10s %8.2f %6.2f %7.1f %7.1f %7.1f %12s" % (
                figure, name, statistics.mean(values), statistics.pstdev(values), min(values), max(values),
                first, met))
        if len(names) == 2:
            first, second = (designs[name][figure] for name in names)
            difference = statistics.mean(second) - statistics.mean(first)
            error = (statistics.pvariance(first) / len(first) + statistics.pvariance(second) / len(second)) ** 0.5
            print("  %-38s %-10s %8.2f %6.2f" % ("", "difference", difference, error))
    print()
    for figure, goal in sorted(targets.items()):
        print("  goal %s at least %.1f" % (figure, goal))


def main():
    parser = argparse.ArgumentParser(description="Run test=types over many transport seeds and give the "
                                     "spread of each single-section rate, for this RTL and a base RTL.")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "rate_spread"))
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
    seeds = list(range(1, args.seeds + 1))
    try:
        designs = {}
        if args.base_rtl:
            designs[args.base_name] = run_design(args.base_name, args.base_rtl,
                                                 os.path.join(args.build_dir, args.base_name), seeds,
                                                 args.jobs, args.verilate)
        designs[args.name] = run_design(args.name, args.rtl, os.path.join(args.build_dir, args.name), seeds,
                                        args.jobs, args.verilate)
        report(designs, seeds, goals())
    except Failure as error:
        print("FAIL rate_spread: %s" % error)
        return 1
    print()
    print("rate_spread: %d seeds ran on each of %d designs" % (len(seeds), len(designs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
