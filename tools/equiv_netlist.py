#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_netlist.py : netlist without the outputs the reference lacks
# -----------------------------------------------------------------------------
"""equiv_netlist.py TOP SOURCE TARGET [PORT ...]

Copy a netlist with output ports (scan_out unless named) taken off the top's
port list. The chains drive scan_out only after stitching, so the reference
has the port removed and the netlist keeps the wires as internal nets. A
gated unit's look-ahead output, which release 1.1 lacks, is taken off the
same way.
"""
import re
import sys


def main():
    top, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    removed = sys.argv[4:] or ["scan_out"]
    text = open(source).read()
    for port in removed:
        text = remove_output(text, top, port, source)
    open(target, "w").write(text)


def remove_output(text, top, port, source):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("equiv_netlist: no module header in " + source)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit("equiv_netlist: no %s port in %s" % (port, source))
    kept = ", ".join(name for name in ports if name != port)
    body = header.start(1) + len(kept) + header.end() - header.end(1)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    tail, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;", r"wire \1" + port + ";",
                          text[body:], count=1)
    if count != 1:
        sys.exit("equiv_netlist: no %s declaration in %s" % (port, source))
    return text[:body] + tail


if __name__ == "__main__":
    main()
