#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_like.py : give a base module a port declared as in another
# -----------------------------------------------------------------------------
"""port_like.py BASE CANDIDATE PORT

The declaration line of PORT in CANDIDATE is inserted into BASE after the
line that precedes it in CANDIDATE, so that both modules have equal ports.
"""
import re
import sys


def main():
    base_path, candidate_path, port = sys.argv[1:4]
    candidate = open(candidate_path).read().split("\n")
    declared = re.compile(r"^\s*(input|output)\s+logic\b.*\b" + re.escape(port) + r"\s*,?\s*$")
    found = [number for number, line in enumerate(candidate) if declared.match(line)]
    if len(found) != 1:
        sys.exit("port_like: %d declarations of %s in %s" % (len(found), port, candidate_path))
    anchor = candidate[found[0] - 1]

    base = open(base_path).read().split("\n")
    if any(declared.match(line) for line in base):
        sys.exit("port_like: %s already has %s" % (base_path, port))
    places = [number for number, line in enumerate(base) if line == anchor]
    if len(places) != 1:
        sys.exit("port_like: %d lines of %s match the line before %s" % (len(places), base_path, port))
    base.insert(places[0] + 1, candidate[found[0]])
    open(base_path, "w").write("\n".join(base))


if __name__ == "__main__":
    main()
