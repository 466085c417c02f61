#!/usr/bin/env python3
"""Copy of a flat netlist with one output port turned into an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
