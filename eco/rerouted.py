#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rerouted.py : nets and cells that an ECO changed
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys


def sections(path):
    """Components and the wiring of each net and special net of a DEF."""
    components = {}
    nets = {}
    special = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"^-\s+(\S+)\s+(.*)$", text)
            if match is None:
                sys.exit("rerouted: %s: can't read '%s'" % (path, text[:80]))
            name, body = match.groups()
            if section == "COMPONENTS":
                components[name] = body
            else:
                # Pins come before the first '+', the wiring after it
                wiring = body[body.find("+"):] if "+" in body else ""
                pins = body[:body.find("+")] if "+" in body else body
                target = nets if section == "NETS" else special
                target[name] = (" ".join(sorted(re.findall(r"\(\s*[^)]*\)", pins))), wiring)
    if not components or not nets:
        sys.exit("rerouted: %s has no components or nets" % path)
    return components, nets, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the release")
    parser.add_argument("--after", required=True, help="DEF of the ECO")
    parser.add_argument("--changed", required=True, help="record of the ECO stage, with its 'net' lines")
    parser.add_argument("--report", required=True)
    parser.add_argument("--added", default="", help="pattern of the cells that the ECO may add")
    parser.add_argument("--fill", default="", help="pattern of filler cells, whose changes are counted apart")
    parser.add_argument("--neighbours", action="store_true",
                        help="nets that the router moved to make way are listed, not counted as faults")
    args = parser.parse_args()

    changed = set()
    for line in open(args.changed):
        words = line.split()
        if len(words) == 2 and words[0] == "net":
            changed.add(words[1])
    if not changed:
        sys.exit("rerouted: %s names no changed net" % args.changed)

    before_cells, before_nets, before_special = sections(args.before)
    after_cells, after_nets, after_special = sections(args.after)

    lines = []
    faults = 0

    def filler(name):
        return args.fill != "" and fnmatch.fnmatchcase(name, args.fill)

    moved = sorted(name for name in before_cells if name in after_cells and before_cells[name] != after_cells[name])
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    fill_changes = 0
    for kind, names in (("moved or resized cell", moved), ("added cell", added), ("removed cell", removed)):
        for name in names:
            if filler(name):
                fill_changes += 1
                continue
            expected = kind == "added cell" and args.added != "" and fnmatch.fnmatchcase(name, args.added)
            lines.append("%s %s%s" % (kind, name, "" if expected else " (not allowed)"))
            if not expected:
                faults += 1

    special_changed = sorted(name for name in set(before_special) | set(after_special)
                             if before_special.get(name) != after_special.get(name))
    for name in special_changed:
        lines.append("changed special net %s" % name)
        faults += 1

    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))
    rerouted = sorted(name for name in set(before_nets) & set(after_nets)
                      if before_nets[name][1] != after_nets[name][1])
    repinned = sorted(name for name in set(before_nets) & set(after_nets)
                      if before_nets[name][0] != after_nets[name][0])
    unexpected = sorted(set(rerouted + repinned + new_nets) - changed)
    for name in new_nets:
        lines.append("new net %s" % name)
    for name in gone_nets:
        lines.append("removed net %s" % name)
    for name in rerouted:
        lines.append("rerouted net %s%s" % (name, "" if name in changed else " (moved by the router, not changed by the edit)"))
    if not args.neighbours:
        faults += len(unexpected)

    # The clock nets keep their wires, whatever else the router moved
    clocks = sorted(name for name in rerouted if "+ USE CLOCK" in before_nets[name][1])
    for name in clocks:
        lines.append("rerouted clock net %s (not allowed)" % name)
    faults += len(clocks)

    def count(names):
        return len([name for name in names if not filler(name)])

    summary = ("%d cells compared, %d moved or resized, %d added, %d removed, %d filler changes; "
               "%d nets compared, %d new, %d removed, %d rerouted, %d with changed pins; "
               "%d special nets changed; %d nets rerouted that the edit did not change; %d clock nets rerouted"
               % (len(before_cells), count(moved), count(added), count(removed), fill_changes,
                  len(before_nets), len(new_nets), len(gone_nets), len(rerouted), len(repinned),
                  len(special_changed), len(unexpected), len(clocks)))
    verdict = ("PASS rerouted: " if faults == 0 else "FAIL rerouted: ") + summary
    with open(args.report, "w") as report:
        report.write("\n".join(lines + [verdict]) + "\n")
    print(verdict)
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
