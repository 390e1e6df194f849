#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_classes.py : endpoint slack by class and unit
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}
RESET_PORTS = {"core_rst_n", "reg_rst_n"}
CROSSING_CLOCKS = {"core_clk", "reg_clk"}

# Interfaces by port prefix, in the order of the tables
PORT_GROUPS = [
    ("reply_", ("reply_",)),
    ("readreq_", ("readreq_",)),
    ("hostwr_", ("hostwr_",)),
    ("descreq_/descrsp_", ("descreq_", "descrsp_")),
    ("csr_", ("csr_",)),
    ("scan_", ("scan_",)),
]

GATE_CLASSES = {
    "regional": "gate regional",
    "iterator": "gate iterator",
    "fine": "gate fine",
    "ungated": "gate ungated",
    "memory": "gate memory",
}

CLASS_ORDER = (
    ["register to register", "SRAM read", "SRAM write", "SRAM to SRAM"]
    + list(GATE_CLASSES.values())
    + [f"port in {name}" for name, _ in PORT_GROUPS]
    + [f"port out {name}" for name, _ in PORT_GROUPS]
    + ["crossing to core_clk", "crossing to reg_clk", "reset"]
)

LEGEND = [
    "register to register  flop to flop in one clock",
    "SRAM read             from a macro's clock pin",
    "SRAM write            to a macro input pin",
    "gate regional         enable of a regional gate at the top",
    "gate iterator         enable of an iterator's own regional gate",
    "gate fine             enable of a fine-grain gate of a register bank",
    "gate ungated          enable of a unit's gate on the ungated clock",
    "gate memory           enable of a memory gate in an SRAM wrapper",
    "port in / port out    input to register, register to output, by prefix",
    "crossing              max-delay bound between core_clk and reg_clk",
    "reset                 from core_rst_n or reg_rst_n, recovery and removal",
]

KINDS = {"check", "gating", "output", "max_delay", "min_delay", "recovery", "removal"}
PATH_FIELDS = 12

# Searches of the paths under each exception alone, by the class they report
EXCEPTIONS = {"crossing_core_clk": "crossing to core_clk", "crossing_reg_clk": "crossing to reg_clk",
              "reset": "reset"}
CROSSING_MODES = {"func"}


class DumpError(Exception):
    pass


# =============================================================================
# Units of the top level
# =============================================================================

def read_units(path):
    """Instances, generate labels and own registers of the top module."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = re.findall(r"(?:^\s*\w+\s+|\)\s*)(u_\w+)\s*\(", text, re.MULTILINE)
    labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", text))
    registers = set(re.findall(r"^\s*(\w+)\s*<=", text, re.MULTILINE))
    if not instances:
        raise DumpError(f"{path}: no u_ instances found")
    return instances, labels, registers


class Units:
    def __init__(self, path):
        self.instances, self.labels, self.registers = read_units(path)
        self.order = {name: index for index, name in enumerate(self.instances)}

    def of(self, owner):
        """Top-level unit that holds an instance, 'top' for the top's own registers."""
        if owner == "-":
            return "ports"
        name = owner.replace("\\", "")
        match = re.match(r"^(?:(\w+)\[(\d+)\]\.)?(u_\w+)[./]", name)
        if match and match.group(3) in self.order:
            if match.group(1) is None:
                return match.group(3)
            if match.group(1) in self.labels:
                return f"{match.group(1)}[{match.group(2)}].{match.group(3)}"
        match = re.match(r"^(?:(\w+)\[\d+\]\.)?(\w+?)(?:\[\d+\])*(?:\$\S*)?$", name)
        if match and match.group(2) in self.registers and (match.group(1) is None or match.group(1) in self.labels):
            return "top"
        raise DumpError(f"no unit of the top holds {owner}")

    def key(self, unit):
        if unit == "top":
            return (-1, 0, unit)
        if unit == "ports":
            return (len(self.order) + 1, 0, unit)
        match = re.match(r"^(?:\w+\[(\d+)\]\.)?(u_\w+)$", unit)
        return (self.order.get(match.group(2), len(self.order)), int(match.group(1) or 0), unit)


# =============================================================================
# Dumps
# =============================================================================

def read_dump(path):
    """Settings, clocks, macros, gates and every path line of one session."""
    dump = {"path": path, "settings": {}, "clocks": {}, "macros": set(), "gates": {},
            "paths": {}, "counts": {}, "worst": {}}
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise DumpError(f"{path}: empty dump")
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            raise DumpError(f"{where}: line after the end line")
        fields = line.split("\t")
        record = fields[0]
        if record == "path" and len(fields) == PATH_FIELDS:
            scope, side, kind, group, slack, end_owner, end_pin, start_owner, start_pin, launch, capture = fields[1:]
            if scope not in ["all"] + list(EXCEPTIONS) or side not in SIDES or kind not in KINDS:
                raise DumpError(f"{where}: unknown search, side or kind in '{line}'")
            dump["paths"].setdefault((scope, side), []).append({
                "kind": kind, "group": group, "slack": number_of(slack, where),
                "end_owner": end_owner, "end": end_pin, "start_owner": start_owner, "start": start_pin,
                "launch": launch, "capture": capture})
        elif record == "setting" and len(fields) == 3:
            dump["settings"][fields[1]] = fields[2]
        elif record == "clock" and len(fields) == 3:
            dump["clocks"][fields[1]] = number_of(fields[2], where)
        elif record == "macro" and len(fields) == 3:
            dump["macros"].add(fields[1].replace("\\", ""))
        elif record == "gate" and len(fields) == 4:
            dump["gates"][fields[1].replace("\\", "")] = fields[2]
        elif record == "count" and len(fields) == 4 and fields[2] in SIDES:
            if (fields[1], fields[2]) in dump["counts"]:
                raise DumpError(f"{where}: second count of {fields[1]} {fields[2]}")
            dump["counts"][(fields[1], fields[2])] = number_of(fields[3], where)
        elif record == "worst" and len(fields) == 3 and fields[1] in SIDES:
            dump["worst"][fields[1]] = number_of(fields[2], where)
        elif record == "end" and len(fields) == 1:
            ended = True
        else:
            raise DumpError(f"{where}: unparsed line '{line[:120]}'")
    if not ended:
        raise DumpError(f"{path}: cut off before its end line")
    for name in ("layout", "parasitics", "mode", "corner", "period_ps"):
        if name not in dump["settings"]:
            raise DumpError(f"{path}: no setting {name}")
    searches = [("all", side) for side in SIDES] + [("reset", "max")]
    if dump["settings"]["mode"] in CROSSING_MODES:
        searches += [("crossing_core_clk", "max"), ("crossing_reg_clk", "max")]
    for search in sorted(set(searches) | set(dump["counts"]) | set(dump["paths"])):
        paths = dump["paths"].get(search, [])
        name = f"{search[0]} {SIDES[search[1]]}"
        if search not in searches:
            raise DumpError(f"{path}: search {name} not expected in {dump['settings']['mode']}")
        if not paths:
            raise DumpError(f"{path}: no {name} paths")
        if dump["counts"].get(search) != len(paths):
            raise DumpError(f"{path}: {len(paths)} {name} paths, the session counted {dump['counts'].get(search)}")
    for side in SIDES:
        worst = min(entry["slack"] for entry in dump["paths"][("all", side)])
        if side not in dump["worst"] or abs(worst - dump["worst"][side]) > 0.002:
            raise DumpError(f"{path}: worst {SIDES[side]} {worst:.3f} ps, the session gave {dump['worst'].get(side)}")
    return dump


def number_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise DumpError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or abs(value) > 1e9:
        raise DumpError(f"{where}: slack or period {text} is not timed")
    return value


# =============================================================================
# Classes
# =============================================================================

def port_group(port, where):
    for name, prefixes in PORT_GROUPS:
        if port.startswith(prefixes):
            return name
    raise DumpError(f"{where}: port {port} has no interface prefix")


def pin_name(owner, pin):
    return pin[len(owner) + 1:] if owner != "-" and pin.startswith(owner + "/") else pin


def classify(entry, dump):
    kind = entry["kind"]
    where = f"{dump['path']}: {entry['end']} from {entry['start']}"
    end_owner = entry["end_owner"].replace("\\", "")
    start_owner = entry["start_owner"].replace("\\", "")
    start_port = entry["start_owner"] == "-"
    end_port = entry["end_owner"] == "-"

    if (start_port and entry["start"] in RESET_PORTS) or kind in ("recovery", "removal"):
        return "reset"
    if kind in ("max_delay", "min_delay"):
        clocks = {entry["launch"], entry["capture"]}
        if entry["launch"] != entry["capture"] and clocks <= CROSSING_CLOCKS:
            return f"crossing to {entry['capture']}"
        raise DumpError(f"{where}: {kind} exception that is no crossing or reset")
    if kind == "gating" or (not end_port and pin_name(entry["end_owner"], entry["end"]) == "ENA"):
        gate = dump["gates"].get(end_owner)
        if gate not in GATE_CLASSES:
            raise DumpError(f"{where}: enable of a gate of class {gate}")
        return GATE_CLASSES[gate]
    if kind == "output" and not end_port:
        raise DumpError(f"{where}: output check on an instance pin")
    if start_port and end_port:
        raise DumpError(f"{where}: path from port to port")
    if start_port:
        return f"port in {port_group(entry['start'], where)}"
    if end_port:
        return f"port out {port_group(entry['end'], where)}"
    if kind != "check":
        raise DumpError(f"{where}: {kind} between instance pins")
    if end_owner in dump["macros"]:
        return "SRAM to SRAM" if start_owner in dump["macros"] else "SRAM write"
    if start_owner in dump["macros"]:
        return "SRAM read"
    if entry["launch"] != entry["capture"]:
        raise DumpError(f"{where}: {entry['launch']} to {entry['capture']} without an exception")
    return "register to register"


def endpoints(dump, side, units):
    """Worst path of each endpoint pin, with its class and unit."""
    worst = {}
    for entry in dump["paths"][("all", side)]:
        held = worst.get(entry["end"])
        if held is None or entry["slack"] < held["slack"]:
            worst[entry["end"]] = entry
    for entry in worst.values():
        entry["class"] = classify(entry, dump)
        entry["unit"] = units.of(entry["end_owner"])
    return list(worst.values())


def exception_endpoints(dump, search, units):
    """Worst path of each endpoint that one exception reaches, which must be of its class."""
    worst = {}
    for entry in dump["paths"].get((search, "max"), []):
        held = worst.get(entry["end"])
        if held is None or entry["slack"] < held["slack"]:
            worst[entry["end"]] = entry
    for entry in worst.values():
        entry["class"] = classify(entry, dump)
        entry["unit"] = units.of(entry["end_owner"])
        if entry["class"] != EXCEPTIONS[search]:
            raise DumpError(f"{dump['path']}: {entry['end']} from {entry['start']} in the {search} search "
                            f"is of class {entry['class']}")
    return list(worst.values())


# =============================================================================
# Figures
# =============================================================================

class Tally:
    def __init__(self):
        self.count = 0
        self.failing = 0
        self.worst = math.inf
        self.negative = 0.0

    def add(self, slack):
        self.count += 1
        self.worst = min(self.worst, slack)
        if slack < 0:
            self.failing += 1
            self.negative += slack


def tallies(entries, field):
    found = {}
    for entry in entries:
        found.setdefault(entry[field], Tally()).add(entry["slack"])
    return found


def slack_text(value):
    return "-" if value == math.inf else f"{value:+.1f}"


def table(header, rows, widths, align=None, groups=None):
    """Aligned rows under a header and a rule, with optional titles over groups of columns."""
    align = align or "l" + "r" * (len(widths) - 1)
    lines = ["  ".join(f"{cell:<{width}}" if side == "l" else f"{cell:>{width}}"
                       for cell, width, side in zip(row, widths, align)).rstrip()
             for row in [header] + rows]
    rule = "  ".join("-" * width for width in widths)
    above = []
    if groups:
        cells = [" " * widths[0]]
        for title, first, last in groups:
            span = sum(widths[first:last + 1]) + 2 * (last - first)
            cells.append(f" {title} ".center(span, "-"))
        above = ["  ".join(cells)]
    return above + [lines[0], rule] + lines[1:]


def tally_cells(tally):
    if tally is None:
        return ["0", "", "", ""]
    return [str(tally.count), str(tally.failing), slack_text(tally.worst), f"{tally.negative:.1f}"]


SIDE_GROUPS = [("setup", 1, 4), ("hold", 5, 8)]
SIDE_HEADER = ["endpoints", "failing", "worst", "TNS"]


def split_table(title, names, setup, hold):
    rows = [[name] + tally_cells(setup.get(name)) + tally_cells(hold.get(name)) for name in names]
    width = max(len(title), *(len(name) for name in names))
    return table([title] + SIDE_HEADER * 2, rows, [width, 9, 7, 8, 9, 9, 7, 8, 7], groups=SIDE_GROUPS)


def histogram(entries, units, bin_ps, top_ps):
    worst = min(entry["slack"] for entry in entries)
    start = math.floor(worst / bin_ps) * bin_ps
    edges = list(range(int(start), int(top_ps), int(bin_ps))) if start < top_ps else []
    labels = [f"{edge:+d}" for edge in edges] + [f">={max(start, top_ps):+.0f}"]
    counts = {}
    for entry in entries:
        slack = entry["slack"]
        index = len(edges) if slack >= top_ps or not edges else int((slack - start) // bin_ps)
        counts.setdefault(entry["unit"], [0] * len(labels))[min(index, len(labels) - 1)] += 1
    names = sorted(counts, key=units.key)
    width = max(len("unit"), *(len(name) for name in names))
    rows = [[name] + [str(value) if value else "." for value in counts[name]] for name in names]
    totals = [sum(counts[name][index] for name in names) for index in range(len(labels))]
    rows.append(["all"] + [str(value) for value in totals])
    return table(["unit"] + labels, rows, [width] + [max(5, len(label)) for label in labels])


# =============================================================================
# Report
# =============================================================================

def read_sessions(arguments, units):
    """Dumps of every mode and corner asked for, checked against each other."""
    sessions = {}
    for path in arguments.dump:
        dump = read_dump(path)
        settings = dump["settings"]
        key = (settings["mode"], settings["corner"])
        if key in sessions:
            raise DumpError(f"{path}: a second dump of {key[0]} {key[1]}")
        if number_of(settings["period_ps"], path) != arguments.period_ps:
            raise DumpError(f"{path}: period {settings['period_ps']} ps, expected {arguments.period_ps:g}")
        if "core_clk" in dump["clocks"] and dump["clocks"]["core_clk"] != arguments.period_ps:
            raise DumpError(f"{path}: core_clk of {dump['clocks']['core_clk']:g} ps in the constraints")
        sessions[key] = dump
    expected = {(mode, corner) for mode in arguments.modes for corner in arguments.corners}
    if set(sessions) != expected:
        missing = sorted(expected - set(sessions))
        extra = sorted(set(sessions) - expected)
        raise DumpError(f"sessions missing {missing}, not asked for {extra}")
    if arguments.histogram_mode not in arguments.modes:
        raise DumpError(f"no dumps of {arguments.histogram_mode} for the histogram")
    for name in ("layout", "parasitics"):
        values = {dump["settings"][name] for dump in sessions.values()}
        if len(values) != 1:
            raise DumpError(f"the dumps name different {name}: {sorted(values)}")
    results = {}
    for key, dump in sessions.items():
        results[key] = {side: endpoints(dump, side, units) for side in SIDES}
        results[key]["exceptions"] = {search: exception_endpoints(dump, search, units)
                                      for search in EXCEPTIONS if (search, "max") in dump["paths"]}
    return sessions, results


def session_name(mode, corner):
    return f"{mode} {CORNER_NAMES.get(corner, corner)}"


def header(arguments, sessions):
    settings = dict(next(iter(sessions.values()))["settings"])
    for name in ("layout", "parasitics"):
        if arguments.root and os.path.abspath(settings[name]).startswith(os.path.abspath(arguments.root) + os.sep):
            settings[name] = os.path.relpath(settings[name], arguments.root)
    period = arguments.period_ps
    corners = ", ".join(f"{corner} ({CORNER_NAMES.get(corner, corner)})" for corner in arguments.corners)
    return [
        "Endpoint slack by class and unit",
        "=" * 32,
        "",
        f"layout      {arguments.name + ', ' if arguments.name else ''}{settings['layout']}",
        f"parasitics  {settings['parasitics']}",
        f"core_clk    {period:g} ps ({1e3 / period:.3f} GHz)",
        f"modes       {', '.join(arguments.modes)}",
        f"corners     {corners}",
        "",
        "Every mode and corner is timed in a session of its own. Each endpoint is counted",
        "once a side, in the class of its worst path. An endpoint fails below 0 ps, and",
        "TNS is the sum of the failing slacks, in ps.",
        "",
    ] + LEGEND


def session_tables(mode, corner, result, units, worst_paths):
    out = []
    title = f"{mode}, {corner} corner ({CORNER_NAMES.get(corner, corner)})"
    out += ["", title, "-" * len(title), ""]
    setup = tallies(result["max"], "class")
    hold = tallies(result["min"], "class")
    names = [name for name in CLASS_ORDER if name in setup or name in hold]
    out += split_table("class", names, setup, hold)

    out += ["", "Every endpoint that each exception reaches, whatever is worse there (no hold checks):", ""]
    rows = []
    for search, name in sorted(EXCEPTIONS.items(), key=lambda item: CLASS_ORDER.index(item[1])):
        if search in result["exceptions"]:
            tally = Tally()
            for entry in result["exceptions"][search]:
                tally.add(entry["slack"])
            rows.append([name] + tally_cells(tally))
    out += table(["exception"] + SIDE_HEADER, rows, [26, 9, 7, 8, 9])

    out.append("")
    setup = tallies(result["max"], "unit")
    hold = tallies(result["min"], "unit")
    out += split_table("unit", sorted(set(setup) | set(hold), key=units.key), setup, hold)

    columns = ["class", "slack", "kind", "startpoint", "endpoint"]
    for side in SIDES:
        failing = sorted((entry for entry in result[side] if entry["slack"] < 0), key=lambda entry: entry["slack"])
        if not failing:
            continue
        out += ["", f"Worst {SIDES[side]} endpoints of each failing class, {session_name(mode, corner)}:", ""]
        rows = []
        for name in CLASS_ORDER:
            for entry in [entry for entry in failing if entry["class"] == name][:worst_paths]:
                rows.append([name, slack_text(entry["slack"]), entry["kind"],
                             entry["start"].replace("\\", ""), entry["end"].replace("\\", "")])
        widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
        out += table(columns, rows, widths, "lrlll")
    return out


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack by class and unit")
    parser.add_argument("--dump", action="append", required=True, help="dump of one mode and corner")
    parser.add_argument("--rtl", required=True, help="top-level RTL that names the units")
    parser.add_argument("--period-ps", type=float, required=True, help="core_clk period the dumps must carry")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--name", default="", help="name of the layout in the header")
    parser.add_argument("--root", default="", help="folder from which the header names its files")
    parser.add_argument("--worst-paths", type=int, default=3, help="paths listed for each failing class")
    parser.add_argument("--histogram-mode", default="func")
    parser.add_argument("--bin-ps", type=float, default=25.0)
    parser.add_argument("--top-ps", type=float, default=200.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        units = Units(arguments.rtl)
        sessions, results = read_sessions(arguments, units)
    except DumpError as error:
        print(f"timing_classes: error: {error}", file=sys.stderr)
        return 1

    out = header(arguments, sessions)

    # Sessions
    out += ["", "Sessions", "-" * 8, ""]
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            row = [session_name(mode, corner)]
            for side in SIDES:
                tally = Tally()
                for entry in results[(mode, corner)][side]:
                    tally.add(entry["slack"])
                row += tally_cells(tally)
            rows.append(row)
    out += table(["session"] + SIDE_HEADER * 2, rows, [10, 9, 7, 8, 9, 9, 7, 8, 7], groups=SIDE_GROUPS)

    # Classes and units
    for mode in arguments.modes:
        for corner in arguments.corners:
            out += session_tables(mode, corner, results[(mode, corner)], units, arguments.worst_paths)

    # Histogram
    corner = "slow" if "slow" in arguments.corners else arguments.corners[0]
    title = f"Setup slack histogram by unit, {session_name(arguments.histogram_mode, corner)}"
    out += ["", title, "-" * len(title), "",
            f"Endpoints in bins of {arguments.bin_ps:g} ps from the worst, labelled by their lower edge,",
            f"and one bin from {arguments.top_ps:+g} ps up.", ""]
    out += histogram(results[(arguments.histogram_mode, corner)]["max"], units, arguments.bin_ps, arguments.top_ps)

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    for mode in arguments.modes:
        for corner in arguments.corners:
            result = results[(mode, corner)]
            setup = min(entry["slack"] for entry in result["max"])
            hold = min(entry["slack"] for entry in result["min"])
            failing = sum(entry["slack"] < 0 for side in SIDES for entry in result[side])
            print(f"timing_classes {session_name(mode, corner)}: setup {setup:+.3f} ps, "
                  f"hold {hold:+.3f} ps, {failing} failing endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
