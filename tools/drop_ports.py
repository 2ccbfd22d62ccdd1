#!/usr/bin/env python3
# Copy of a flat netlist with outputs of the top made inner wires: drop_ports.py NETLIST TOP PORT... > COPY
import re
import sys


def main():
    netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(netlist).read()

    # Header of the top module
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]

    # Declarations become wires, so the cells that drove the ports stay
    for port in ports:
        name = re.escape(port)
        output = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + name + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + name + r"\s*;", re.M)
        replacement = "" if wire.search(text) else r"\1wire\2" + port + ";"
        text, count = output.subn(replacement, text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
