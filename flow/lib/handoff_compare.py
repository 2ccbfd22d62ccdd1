#!/usr/bin/env python3
"""Port timing of the hand-off models against the block's own netlist and parasitics.

Usage: handoff_compare.py wrapper NETLIST > TOP.v
       handoff_compare.py table HANDOFF_WORK CORNER...
"""
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("Samples in", r"sample_"),
    ("Spectra in", r"spectrum_"),
    ("Epoch strobe in", r"epoch$"),
    ("APB in", r"apb_(addr|sel|enable|write|wdata)"),
    ("Scan in", r"scan_in"),
    ("Frames out", r"frame_"),
    ("Rotated spectra out", r"rotated_"),
    ("APB out", r"apb_(rdata|ready|slverr)"),
    ("Scan out", r"scan_out"),
]


def wrapper(netlist):
    """A top that holds the block alone, so that its model can be timed in the block's place."""
    text = Path(netlist).read_text()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"handoff_compare: no module header in {netlist}")
    name = header.group(1)
    names = [port.strip() for port in header.group(2).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)
    if sorted(port for _, _, port in declarations) != sorted(names):
        sys.exit(f"handoff_compare: the ports of {name} are not all declared once as inputs or outputs")
    print(f"module {name}_top ({', '.join(names)});")
    for direction, width, port in declarations:
        print(f"  {direction} {width or ''}{port};")
    connections = ", ".join(f".{port}({port})" for port in names)
    print(f"  {name} block ({connections});")
    print("endmodule")


def read_slacks(path):
    """Port slacks and the worst slacks of a hand-off run, inf where no path was timed."""
    if not path.is_file():
        sys.exit(f"handoff_compare: no {path}")
    ports, worst = {}, {}
    for line in path.read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if words and words[0] == "slack":
            ports[words[1]] = [math.inf if word == "none" else float(word) for word in words[2:4]]
        elif words and words[0] == "worst":
            worst[words[1]] = float(words[2])
    return ports, worst


def table(work, corners):
    print(f"{'corner':<16} {'interface':<20} {'check':<6} {'block':>8} {'model':>8} {'largest difference':>19}")
    for corner in corners:
        block, worst = read_slacks(Path(work) / f"{corner}.func.timing")
        model, _ = read_slacks(Path(work) / f"{corner}.model.slack")
        for label, pattern in GROUPS:
            ports = [port for port in block if re.match(pattern, port) and port in model]
            for side, check in enumerate(("setup", "hold")):
                paired = [(block[port][side], model[port][side]) for port in ports
                          if math.isfinite(block[port][side]) or math.isfinite(model[port][side])]
                if not paired:
                    continue
                largest = max(paired, key=lambda pair: abs(pair[1] - pair[0]))
                print(f"{corner:<16} {label:<20} {check:<6} {min(old for old, _ in paired):8.3f} "
                      f"{min(new for _, new in paired):8.3f} {largest[1] - largest[0]:+19.3f}")
        print(f"{corner:<16} block's worst slack, setup {worst['max']:.6f} ns, hold {worst['min']:.6f} ns")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "wrapper":
        wrapper(sys.argv[2])
    elif len(sys.argv) >= 4 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
