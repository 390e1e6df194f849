#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv_netlist.py : layout netlist without scan outputs, for eqcheck
# -----------------------------------------------------------------------------
"""Copy a netlist with the scan_out port taken off the top's port list.

The chains drive scan_out only after stitching, so the reference has the
port removed and the netlist keeps the wires as internal nets.
"""
import re
import sys


def main():
    top, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("equiv_netlist: no module header in " + source)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("equiv_netlist: no scan_out port in " + source)
    kept = ", ".join(port for port in ports if port != "scan_out")
    body = header.start(1) + len(kept) + header.end() - header.end(1)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    tail, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[body:], count=1)
    text = text[:body] + tail
    if count != 1:
        sys.exit("equiv_netlist: no scan_out declaration in " + source)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
