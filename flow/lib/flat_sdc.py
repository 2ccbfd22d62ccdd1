#!/usr/bin/env python3
"""One mode's SDC as a single file, with the files that it sources from its own folder inlined.

--without COMMAND leaves out every line of that command, continuations included.
Usage: flat_sdc.py [--without COMMAND]... MODE.sdc > OUT.sdc
"""
import os
import re
import sys

SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"flat_sdc: no {path}")
    with open(path) as text:
        return text.read().splitlines()


def flatten(path, dropped):
    lines = []
    skipping = False
    for line in read(path):
        if skipping:
            skipping = line.rstrip().endswith("\\")
            continue
        words = line.split()
        if words and words[0] in dropped:
            skipping = line.rstrip().endswith("\\")
            continue
        match = SOURCED.match(line)
        if match:
            included = os.path.join(os.path.dirname(path), match.group(1))
            lines.append(f"# {match.group(1)}")
            lines.extend(flatten(included, dropped))
            lines.append(f"# end of {match.group(1)}")
            continue
        lines.append(line)
    return lines


def main():
    arguments = sys.argv[1:]
    dropped = set()
    while len(arguments) > 2 and arguments[0] == "--without":
        dropped.add(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 1:
        sys.exit(__doc__)
    lines = flatten(arguments[0], dropped)
    if dropped:
        lines.insert(0, f"# {os.path.basename(arguments[0])} without {', '.join(sorted(dropped))}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
