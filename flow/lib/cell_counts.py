#!/usr/bin/env python3
"""Cells of a flat netlist by unit.

Registers, macros and kept cells carry their unit in their names. A gate that synthesis
named anew counts for the unit of the first named cell that it drives.
Area comes from the Liberty files given after the lane count (cells and macros).
Usage: cell_counts.py NETLIST [LANES [LIBERTY...]]
"""
import re
import sys
from collections import Counter, defaultdict

netlist = sys.argv[1]
lanes = int(sys.argv[2]) if len(sys.argv) > 2 else 8
liberty_files = sys.argv[3:]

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


# Cell areas
area = {}
for path in liberty_files:
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in area:
            area[cell] = float(match.group(1))
missing = sorted({master for master in cells.values() if master not in area}) if area else []
if missing:
    sys.exit("cell_counts: no area for " + ", ".join(missing[:5]))

sys.setrecursionlimit(100000)
counts = Counter()
areas = Counter()
for name, master in cells.items():
    unit = unit_of(name, set()) or "top"
    counts[unit] += 1
    areas[unit] += area.get(master, 0.0)

if area:
    print(f"{'unit':<36}{'cells':>10}{'per lane':>10}{'area um2':>12}{'per lane':>10}")
else:
    print(f"{'unit':<36}{'cells':>10}{'per lane':>10}")
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    per_lane = f"{count / lanes:.0f}" if unit.startswith("lane") else ""
    line = f"{unit:<36}{count:>10}{per_lane:>10}"
    if area:
        area_per_lane = f"{areas[unit] / lanes:.0f}" if unit.startswith("lane") else ""
        line += f"{areas[unit]:>12.0f}{area_per_lane:>10}"
    print(line)
total = f"{'total':<36}{sum(counts.values()):>10}{'':>10}"
print(total + (f"{sum(areas.values()):>12.0f}" if area else ""))
