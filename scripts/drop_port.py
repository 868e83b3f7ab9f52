#!/usr/bin/env python3
"""Turn one output port of a flat structural netlist into an internal wire.

Reads the netlist on standard input and writes it to standard output with the named port taken
out of the module's port list and its declaration changed from output to wire, so that a
netlist can be compared with a reference that lacks the port. Fails if the port is not found
exactly once in the list and once as an output.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drop_port.py PORT < netlist.v > netlist_without_port.v")
    port = sys.argv[1]
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_port: no module header found")
    ports = [p.strip() for p in header.group(1).split(",")]
    if ports.count(port) != 1:
        sys.exit(f"drop_port: port {port} appears {ports.count(port)} times in the port list")
    kept = ", ".join(p for p in ports if p != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    decl = re.compile(r"\boutput(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
    found = decl.findall(text)
    if len(found) != 1:
        sys.exit(f"drop_port: output {port} declared {len(found)} times")
    text = decl.sub(lambda m: "wire" + m.group(1) + port + ";", text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
