#!/usr/bin/env python3
"""Run-time copy of a Liberty file whose pin capacitance ranges are collapsed to one value.

Usage: library_single_caps.py IN.lib OUT.lib

Each rise_capacitance_range and fall_capacitance_range takes the pin's rise_capacitance or
fall_capacitance for both ends, as the older library revision gives them. Timed against the
original, the copy parts a path's change between the capacitance ranges and the tables (run r14).
Fails if a range has no value of its own kind ahead of it in the same pin, or if none was found.
The copy goes to the build folder and is never committed.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    value = {}
    collapsed = 0
    out = []
    with open(sys.argv[1]) as f:
        for line in f:
            if re.match(r"\s*pin\s*\(", line):
                value = {}
            m = re.match(r"(\s*)(rise|fall)_capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
            if m:
                value[m.group(2)] = m.group(3)
            m = re.match(r"(\s*)(rise|fall)_capacitance_range\s*\(", line)
            if m:
                kind = m.group(2)
                if kind not in value:
                    sys.exit(f"library_single_caps: a {kind}_capacitance_range without {kind}_capacitance")
                line = f"{m.group(1)}{kind}_capacitance_range ({value[kind]}, {value[kind]});\n"
                collapsed += 1
            out.append(line)
    if collapsed == 0:
        sys.exit(f"library_single_caps: no capacitance range in {sys.argv[1]}")
    with open(sys.argv[2] + ".part", "w") as f:
        f.writelines(out)
    import os
    os.replace(sys.argv[2] + ".part", sys.argv[2])
    print(f"{sys.argv[2]}: {collapsed} ranges collapsed")


if __name__ == "__main__":
    main()
