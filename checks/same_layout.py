#!/usr/bin/env python3
"""Macros and power grid of a revision held identical to the reference layout's."""

import argparse
import re
import sys
from collections import Counter

WIRING_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|SHIELD\s+\S+)\b")
SEGMENT_SPLIT = re.compile(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b")
NET_ATTRIBUTE = re.compile(r"\+\s*(USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|VOLTAGE|PROPERTY)\b.*$")


def statements(lines):
    """Yield one section statement (from '-' to ';') at a time, whitespace joined."""
    current = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("- ") and current:
            raise ValueError("statement not closed before: " + text[:60])
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise ValueError("statement not closed at the end of its section")


def read_def(path):
    sections = {"COMPONENTS": [], "SPECIALNETS": []}
    die = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                if section:
                    sections[section].append(line)
                continue
            if words[0] == "DIEAREA":
                die = " ".join(words[1:])
            elif words[0] in sections and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                sections[section].append(line)
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    for name, lines in sections.items():
        if not lines:
            raise ValueError(f"{path}: no {name} section")

    macros = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.rstrip(";").split()
        name, master = words[1], words[2]
        if master.startswith("sg13g2_"):
            continue
        place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise ValueError(f"{path}: macro {name} has no placement")
        macros[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))

    grid = {}
    for statement in statements(sections["SPECIALNETS"]):
        words = statement.split()
        name = words[1]
        start = WIRING_START.search(statement)
        shapes = Counter()
        if start:
            for segment in SEGMENT_SPLIT.split(statement[start.start():].rstrip(";")):
                segment = NET_ATTRIBUTE.sub("", segment)
                segment = " ".join(segment.split())
                if segment:
                    shapes[segment] += 1
        grid[name] = shapes
    return die, macros, grid


def compare(reference_path, design_path, limit):
    ref_die, ref_macros, ref_grid = read_def(reference_path)
    die, macros, grid = read_def(design_path)
    faults = []

    if die != ref_die:
        faults.append(f"outline: DIEAREA {die} differs from {ref_die}")

    # Macros by name
    for name in sorted(set(ref_macros) | set(macros)):
        if name not in macros:
            faults.append(f"macro {name} is missing")
        elif name not in ref_macros:
            faults.append(f"macro {name} ({macros[name][0]}) is not in the reference")
        elif macros[name] != ref_macros[name]:
            master, status, x, y, orient = macros[name]
            ref_master, ref_status, ref_x, ref_y, ref_orient = ref_macros[name]
            faults.append(f"macro {name}: {master} {status} ({x} {y}) {orient}, "
                          f"reference {ref_master} {ref_status} ({ref_x} {ref_y}) {ref_orient}")

    # Supply nets, shape by shape
    for net in sorted(set(ref_grid) | set(grid)):
        if net not in grid:
            faults.append(f"supply net {net} is missing")
            continue
        if net not in ref_grid:
            faults.append(f"supply net {net} is not in the reference")
            continue
        missing = ref_grid[net] - grid[net]
        extra = grid[net] - ref_grid[net]
        for shape in list(missing.elements())[:limit]:
            faults.append(f"{net}: shape missing: {shape}")
        for shape in list(extra.elements())[:limit]:
            faults.append(f"{net}: shape added: {shape}")
        if sum(missing.values()) > limit or sum(extra.values()) > limit:
            faults.append(f"{net}: {sum(missing.values())} shapes missing and {sum(extra.values())} added in all")

    print(f"same_layout: {len(macros)} macros, reference {len(ref_macros)}")
    for net in sorted(grid):
        print(f"same_layout: {net} {sum(grid[net].values())} shapes, reference {sum(ref_grid.get(net, Counter()).values())}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="routed DEF of the reference revision")
    parser.add_argument("--design", required=True, help="routed DEF to hold to it")
    parser.add_argument("--limit", type=int, default=10, help="differences printed per net")
    args = parser.parse_args()

    try:
        faults = compare(args.reference, args.design, args.limit)
    except (OSError, ValueError) as error:
        print(f"same_layout: cannot run: {error}")
        print("SAME LAYOUT FAIL")
        return 1

    for fault in faults:
        print(f"same_layout: {fault}")
    print("SAME LAYOUT FAIL" if faults else "SAME LAYOUT PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
