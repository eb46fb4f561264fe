#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into inner wires.

usage: remove_ports.py TOP PORT.. < netlist.v > copy.v
A port written as NAME=0 is an input that becomes a wire tied low.
"""

import re
import sys


def main():
    top = sys.argv[1]
    tied = {word.split("=")[0] for word in sys.argv[2:] if word.endswith("=0")}
    ports = {word.split("=")[0] for word in sys.argv[2:]}
    text = sys.stdin.read()

    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in found.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:found.start(1)] + kept + text[found.end(1):]

    for port in tied:
        declaration = re.compile(r"^(\s*)input(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";\n" + r"\1assign " + port + " = 1'b0;", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no input declaration of {port}")

    for port in ports - tied:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
