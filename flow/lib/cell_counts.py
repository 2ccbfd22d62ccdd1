#!/usr/bin/env python3
"""Cells of a flat netlist by unit.

Registers, macros and kept cells carry their unit in their names. A gate that synthesis
named anew counts for the unit of the first named cell that it drives.
Usage: cell_counts.py NETLIST [LANES]
"""
import re
import sys
from collections import Counter, defaultdict

netlist = sys.argv[1]
lanes = int(sys.argv[2]) if len(sys.argv) > 2 else 8

instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\($")
connection = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
outputs = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

cells = {}
loads = defaultdict(list)
drives = defaultdict(list)
current = None
with open(netlist) as text:
    for line in text:
        match = instance.match(line)
        if match:
            current = match.group(2).lstrip("\\")
            cells[current] = match.group(1)
            continue
        if current is None:
            continue
        match = connection.match(line)
        if match:
            pin, net = match.group(1), match.group(2).strip()
            for bit in re.findall(r"\\\S+|[\w\[\]\.]+", net):
                if pin in outputs:
                    drives[current].append(bit)
                else:
                    loads[bit].append(current)
        elif line.strip() == ");":
            current = None


def unit_of_name(name):
    name = re.sub(r"\$.*$", "", name)
    parts = name.split(".")
    if re.fullmatch(r"\w+\[\d+\]", parts[0]) and len(parts) > 2:
        if len(parts) > 4:
            return "lane." + ".".join(parts[2:4])
        return "lane." + parts[2] if len(parts) > 3 else "lane"
    return parts[0] if len(parts) > 1 else "top"


units = {name: unit_of_name(name) for name in cells if not name.startswith("_")}


def unit_of(name, seen):
    if name in units:
        return units[name]
    if name in seen:
        return None
    seen.add(name)
    for net in drives.get(name, []):
        for load in loads.get(net, []):
            unit = unit_of(load, seen)
            if unit:
                units[name] = unit
                return unit
    return None


sys.setrecursionlimit(100000)
counts = Counter()
for name in cells:
    counts[unit_of(name, set()) or "top"] += 1

print(f"{'unit':<28}{'cells':>10}{'per lane':>10}")
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    per_lane = f"{count / lanes:.0f}" if unit.startswith("lane") else ""
    print(f"{unit:<28}{count:>10}{per_lane:>10}")
print(f"{'total':<28}{sum(counts.values()):>10}")
