#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reply_loss.py : lost reply path cycles of single-section layouts
# -----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "scripts", "reply_loss_probe.sv")
PERIOD_NS = 1.0
LAYOUTS = ["single_section_vector_unaligned_gbps", "single_section_vector_gbps"]
RUN_SECONDS = 600

# Write-idle cycles are traced back from the host write register to the
# reply port along the direct path, which has these edges.
OUT_TO_LOOKUP = 5

CAUSES = [
    "pipeline fill before the first read",
    "first read round trip",
    "transport idle, no beat due yet",
    "transport idle, no read outstanding",
    "ready low: release entries reserved",
    "ready low: release refused",
    "ready low: skid register",
    "ready low: drain slot",
    "ready low: reply buffer full",
    "ready low: core closed",
    "beat sent to the reply buffer",
    "drain held: beat not yet in the buffer",
    "drain held: host credits",
    "drain held: release entries reserved",
    "drain held: release refused",
    "crossing bubble",
    "dropped beat",
]


class Failure(Exception):
    pass


def period_plusarg(period_ns):
    return "+period_ns=%r" % period_ns


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
def sources(rtl_dir):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sim_dir = os.path.join(ROOT, "sim")
    macros = [os.path.join(sim_dir, macro + ".v") for macro in design["macros"]]
    models = sorted(os.path.join(sim_dir, name) for name in os.listdir(sim_dir)
                    if name.endswith((".v", ".sv")))
    models = [path for path in models if path not in macros] + macros
    files = []
    for name in design["files"]:
        if rtl_dir and name.startswith("rtl/"):
            files.append(os.path.join(rtl_dir, name[len("rtl/"):]))
        else:
            files.append(os.path.join(ROOT, name))
    files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    return models + files + [PROBE]


def build(build_dir, rtl_dir, jobs, verilate):
    command = verilate.split() + ["--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
               "--top-module", "reply_loss_probe", "--Mdir", os.path.join(build_dir, "obj"),
               "-o", "reply_loss_probe"] + sources(rtl_dir)
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure("build failed, see %s" % os.path.join(build_dir, "build.log"))


def simulate(build_dir, test, trace_path, log_path, period_ns):
    binary = os.path.join(build_dir, "obj", "reply_loss_probe")
    command = [binary, "+test=" + test, period_plusarg(period_ns), "+trace=" + trace_path]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise Failure("bench run took longer than %d s" % RUN_SECONDS)
    if status != 0:
        raise Failure("bench run ended with status %d, see %s" % (status, log_path))


# -----------------------------------------------------------------------------
# Bench log and trace
# -----------------------------------------------------------------------------
def read_log(path):
    figures = {}
    written = {}
    verdict = None
    for line in open(path):
        words = line.split()
        if line.startswith("FIGURE ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif "reads issued in" in line and "written in" in line:
            name = words[0].rstrip(":")
            written[name] = (int(words[1]), int(words[-1]))
        elif line.startswith("BENCH "):
            verdict = words[1]
    if verdict != "PASS":
        raise Failure("the bench did not pass (%s), see %s" % (verdict, path))
    return figures, written


class Trace:
    def __init__(self, path):
        self.columns = None
        self.messages = []
        self.rows = {}
        for line in open(path):
            if line.startswith("# cycle "):
                self.columns = {name: index for index, name in enumerate(line.split()[2:])}
            elif line.startswith("# message "):
                words = line.split()
                self.messages.append({"index": int(words[2]), "reads": int(words[4]),
                                      "first": int(words[6]), "last": int(words[8])})
            elif not line.startswith("#"):
                values = [int(word) for word in line.split()]
                if self.columns is None or len(values) != len(self.columns) + 1:
                    raise Failure("trace line not understood: %s" % line.strip()[:80])
                self.rows[values[0]] = values[1:]
        if self.columns is None or not self.messages:
            raise Failure("trace %s has no header or no message intervals" % path)

    def get(self, name, cycle):
        row = self.rows.get(cycle)
        if row is None:
            raise Failure("cycle %d is missing from the trace" % cycle)
        return row[self.columns[name]]


def find_message(trace, name, written):
    """The bench prints the layouts in the order it runs them, so two layouts
    with the same reads and cycles are told apart by that order."""
    if name not in written:
        raise Failure("the bench printed no figures for %s" % name)
    after = -1
    for printed, (reads, cycles) in written.items():
        found = [message for message in trace.messages
                 if message["first"] > after and message["reads"] == reads
                 and message["last"] - message["first"] + 1 == cycles]
        if not found:
            raise Failure("no message after cycle %d matches %s (%d reads in %d cycles)"
                          % (after, printed, reads, cycles))
        if printed == name:
            return found[0]
        after = found[0]["first"]
    raise Failure("the bench printed no figures for %s" % name)


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------
def port_cause(trace, port, first, first_beat):
    """Cause of a cycle in which no beat was taken at the reply port."""
    get = trace.get
    if port < first:
        return "pipeline fill before the first read"
    if get("rv", port) and get("rr", port):
        raise Failure("cycle %d took a beat that never reached the lookup" % port)
    if not get("rv", port):
        if port < first_beat:
            return "first read round trip"
        if get("owed", port) == 0:
            return "transport idle, no read outstanding"
        return "transport idle, no beat due yet"

    # reply_ready is a flop, so its reason lies in the cycle before
    before = port - 1
    if not get("open", before):
        return "ready low: core closed"
    if get("skid_next", before):
        return "ready low: skid register"
    if get("slot_next", before):
        return "ready low: drain slot"
    if not get("room", before):
        return "ready low: reply buffer full"
    if not get("release_room", before):
        if get("rel_valid", before) and not get("rel_ready", before):
            return "ready low: release refused"
        return "ready low: release entries reserved"
    raise Failure("cycle %d: reply_ready low with every term of it high" % port)


def drain_cause(trace, edge):
    """Cause of a buffered beat that was not drained at this edge."""
    get = trace.get
    if get("count", edge) == 0:
        return "drain held: beat not yet in the buffer"
    if get("credits", edge) < 2:
        return "drain held: host credits"
    if get("slot", edge) and get("hold", edge):
        return "crossing bubble"
    if get("rel_valid", edge) and not get("rel_ready", edge):
        return "drain held: release refused"
    return "drain held: release entries reserved"


def classify(trace, first, last, first_beat):
    get = trace.get
    causes = {}
    for cycle in range(first, last + 1):
        if get("hw", cycle) != get("out", cycle):
            raise Failure("cycle %d: hostwr_valid differs from the output register" % cycle)
        if get("hw", cycle):
            continue
        if get("s4", cycle - 1) or get("second", cycle - 1):
            raise Failure("cycle %d: stage 4 held a beat but no write followed" % cycle)

        stage1 = cycle - OUT_TO_LOOKUP + 1
        lookup = cycle - OUT_TO_LOOKUP
        if get("s1", stage1):
            if get("free", stage1):
                causes[cycle] = "dropped beat"
                continue
            raise Failure("cycle %d: a kept beat in stage 1 gave no write" % cycle)
        if get("hold", lookup):
            causes[cycle] = "crossing bubble"
        elif get("lookup", lookup):
            raise Failure("cycle %d: lookup without hold left stage 1 empty" % cycle)
        elif get("head", lookup) and not get("head_direct", lookup):
            causes[cycle] = "beat sent to the reply buffer"
        elif get("count", lookup):
            causes[cycle] = drain_cause(trace, lookup - 1)
        elif get("head", lookup):
            raise Failure("cycle %d: direct beat at the head but no lookup" % cycle)
        else:
            causes[cycle] = port_cause(trace, lookup - 1, first, first_beat)
    return causes


def first_transfer(trace, first, last):
    for cycle in range(first, last + 1):
        if trace.get("rv", cycle) and trace.get("rr", cycle):
            return cycle
    raise Failure("no beat taken between cycles %d and %d" % (first, last))


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
def payload_bytes(trace, first, last):
    total = 0
    for cycle in range(first, last + 1):
        if trace.get("rv", cycle) and trace.get("rr", cycle):
            total += trace.get("bytes", cycle)
    return total


def release_detail(trace, causes):
    """Where the reserved release entries were at each reservation stall."""
    queued = Counter()
    for cycle, cause in causes.items():
        if cause == "ready low: release entries reserved":
            decision = cycle - OUT_TO_LOOKUP - 2
            queued[trace.get("rel_count", decision)] += 1
    return queued


def runs_of(causes, cause):
    """Separate stretches of consecutive cycles lost to one cause."""
    cycles = sorted(cycle for cycle, lost in causes.items() if lost == cause)
    return sum(1 for position, cycle in enumerate(cycles) if position == 0 or cycles[position - 1] != cycle - 1)


def report(trace, name, message, figure, causes, period_ns):
    first, last = message["first"], message["last"]
    cycles = last - first + 1
    writes = sum(trace.get("hw", cycle) for cycle in range(first, last + 1))
    lost = Counter(causes.values())
    reads = message["reads"]
    data = payload_bytes(trace, first, last)
    if writes + sum(lost.values()) != cycles:
        raise Failure("%s: %d writes and %d lost cycles do not fill %d cycles"
                      % (name, writes, sum(lost.values()), cycles))
    rate = data * 8.0 / (cycles * period_ns)
    if figure is not None and abs(rate - figure) > 0.05:
        raise Failure("%s: %.1f Gb/s from the trace against %.1f from the bench" % (name, rate, figure))

    print("%s: message %d, cycles %d to %d" % (name, message["index"], first, last))
    print("  %-44s %8s %10s %12s %8s" % ("", "cycles", "per read", "Gb/s without", "stalls"))
    print("  %-44s %8d" % ("interval", cycles))
    print("  %-44s %8d %10s %12.1f" % ("host writes", writes, "", rate))
    for cause in CAUSES:
        if lost[cause]:
            without = data * 8.0 / ((cycles - lost[cause]) * period_ns)
            print("  %-44s %8d %10.3f %12.1f %8d" % (cause, lost[cause], lost[cause] / reads, without,
                                                    runs_of(causes, cause)))
    print("  %-44s %8d %10.3f" % ("lost in all", cycles - writes, (cycles - writes) / reads))
    queued = release_detail(trace, causes)
    if queued:
        shares = ", ".join("%d queued: %d" % (count, queued[count]) for count in sorted(queued))
        print("  release entries in the queue itself at those stalls (%s)" % shares)
    print()


TRACE_COLUMNS = [
    ("rv", "rv"), ("rr", "rr"), ("tag", "tag"), ("off", "off"), ("bytes", "by"), ("last", "la"),
    ("qv", "qv"), ("qr", "qr"), ("hw", "hw"), ("credit", "cp"), ("credits", "cred"),
    ("reserved", "resv"), ("release_room", "room"), ("rel_count", "relq"), ("rel_valid", "relv"),
    ("rel_ready", "relr"), ("lookup", "lkup"), ("s1", "s1"), ("s4", "s4"), ("owed", "owed"),
    ("eligible", "due"),
]


def show(trace, causes, first, around, before, after):
    print("cycle  rel  " + " ".join("%4s" % label for _, label in TRACE_COLUMNS) + "  lost to")
    for cycle in range(around - before, around + after + 1):
        values = " ".join("%4d" % trace.get(name, cycle) for name, _ in TRACE_COLUMNS)
        print("%6d %5d %s  %s" % (cycle, cycle - first, values, causes.get(cycle, "")))
    print()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Classify every cycle of the single-section layouts "
                                     "of the types run as a host write or a lost cycle with its cause.")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "reply_loss"))
    parser.add_argument("--rtl", help="directory used in place of rtl/")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--verilate", default=os.environ.get("VERILATE"),
                        help="command that compiles the probe, with the options of Verilator (make gives it)")
    parser.add_argument("--period", type=float, default=PERIOD_NS, metavar="NS",
                        help="core_clk period of the bench run or of --trace, %r ns unless given" % PERIOD_NS)
    parser.add_argument("--no-build", action="store_true", help="run the probe already built")
    parser.add_argument("--trace", help="analyse this trace and its bench log, without a run")
    parser.add_argument("--log", help="bench log of --trace")
    parser.add_argument("--test", default="types", help="bench run, types unless given")
    parser.add_argument("--layout", action="append", help="figure name, default the two vector layouts")
    parser.add_argument("--message", type=int, action="append",
                        help="bench message number to classify instead of a layout, with no rate check")
    parser.add_argument("--show", help="print the trace around the first lost cycle of this cause "
                        "after the given cycle of the interval (--after)")
    parser.add_argument("--after", type=int, default=200)
    parser.add_argument("--around", type=int, help="print the trace around this bench cycle")
    parser.add_argument("--span", type=int, nargs=2, default=[12, 8], metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()

    try:
        if not args.period > 0:
            raise Failure("core_clk period %r ns is not a positive number" % args.period)
        if args.trace:
            trace_path = args.trace
            log_path = args.log or os.path.splitext(args.trace)[0] + ".log"
        else:
            os.makedirs(args.build_dir, exist_ok=True)
            trace_path = os.path.join(args.build_dir, args.test + ".trace")
            log_path = os.path.join(args.build_dir, args.test + ".log")
            if not args.no_build:
                if not args.verilate:
                    raise Failure("no compile command: give --verilate or VERILATE")
                build(args.build_dir, args.rtl and os.path.abspath(args.rtl), args.jobs, args.verilate)
            simulate(args.build_dir, args.test, trace_path, log_path, args.period)

        figures, written = read_log(log_path)
        trace = Trace(trace_path)
        if args.message:
            chosen = []
            for number in args.message:
                found = [message for message in trace.messages if message["index"] == number]
                if not found:
                    raise Failure("message %d issued no reads in this run" % number)
                chosen.append(("message %d" % number, found[0], None))
        else:
            chosen = []
            for name in args.layout or LAYOUTS:
                if name not in figures:
                    raise Failure("the bench printed no rate for %s" % name)
                chosen.append((name, find_message(trace, name, written), figures[name]))

        for name, message, figure in chosen:
            first, last = message["first"], message["last"]
            causes = classify(trace, first, last, first_transfer(trace, first, last))
            report(trace, name, message, figure, causes, args.period)
            if args.show:
                if args.show not in CAUSES:
                    raise Failure("unknown cause %r" % args.show)
                losses = [cycle for cycle in sorted(causes)
                          if causes[cycle] == args.show and cycle - first >= args.after]
                if losses:
                    print("%s: first loss to %s from cycle %d of the interval" % (name, args.show, args.after))
                    show(trace, causes, first, losses[0], *args.span)
            if args.around is not None and first <= args.around <= last:
                show(trace, causes, first, args.around, *args.span)
    except (Failure, OSError) as problem:
        print("FAIL reply_loss: %s" % problem)
        return 1
    print("PASS reply_loss: every cycle of %d intervals classified" % len(chosen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
