#!/usr/bin/env python3
"""Outline, pins, macros and power grid of a layout held identical to a reference layout's."""

import argparse
import hashlib
import re
import sys
from collections import Counter

DIGEST_TITLE = "# same_layout digest"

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
    sections = {"COMPONENTS": [], "SPECIALNETS": [], "PINS": []}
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
    for name in ("COMPONENTS", "SPECIALNETS"):
        if not sections[name]:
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

    # Signal pins: layer, shape, placement and orientation, which also fix the pin order
    pins = {}
    for statement in statements(sections["PINS"]):
        words = statement.split()
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            continue
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s*(\([^)]*\)\s*\([^)]*\))", statement)
        place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*(\([^)]*\))\s*(\S+)", statement)
        if not shape or not place:
            raise ValueError(f"{path}: pin {words[1]} has no shape or placement")
        pins[words[1]] = " ".join(" ".join(part.split()) for part in
                                  (shape.group(1), shape.group(2), place.group(1), place.group(2), place.group(3)))
    return die, macros, grid, pins


def grid_by_layer(grid):
    """Count and checksum of each supply net's shapes on each layer."""
    layers = {}
    for net, shapes in grid.items():
        by_layer = {}
        for shape in shapes.elements():
            by_layer.setdefault(shape.split()[0], []).append(shape)
        for layer, members in by_layer.items():
            text = "\n".join(sorted(members)).encode()
            layers[(net, layer)] = (len(members), hashlib.sha256(text).hexdigest())
    return layers


def write_digest(design_path, out):
    die, macros, grid, pins = read_def(design_path)
    lines = [f"die {die}"]
    lines += [f"macro {name} {' '.join(str(part) for part in macros[name])}" for name in sorted(macros)]
    lines += [f"pin {name} {pins[name]}" for name in sorted(pins)]
    layers = grid_by_layer(grid)
    lines += [f"supply {net} {layer} {count} {checksum}" for (net, layer), (count, checksum) in sorted(layers.items())]
    out.write("\n".join(lines) + "\n")


def read_digest(path):
    die = None
    macros, pins, layers = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "die":
                die = rest
            elif kind == "macro":
                name, master, status, x, y, orient = rest.split()
                macros[name] = (master, status, int(x), int(y), orient)
            elif kind == "pin":
                name, _, value = rest.partition(" ")
                pins[name] = value
            elif kind == "supply":
                net, layer, count, checksum = rest.split()
                layers[(net, layer)] = (int(count), checksum)
            else:
                raise ValueError(f"{path}:{number}: unknown line {line.strip()[:40]}")
    if die is None or not macros or not layers:
        raise ValueError(f"{path}: not a complete digest (outline, macros and supply shapes)")
    return die, macros, layers, pins


def is_digest(path):
    with open(path) as handle:
        return handle.readline().startswith(DIGEST_TITLE)


def compare(reference_path, design_path, limit):
    die, macros, grid, pins = read_def(design_path)
    if is_digest(reference_path):
        ref_die, ref_macros, ref_layers, ref_pins = read_digest(reference_path)
        ref_grid = None
    else:
        ref_die, ref_macros, ref_grid, ref_pins = read_def(reference_path)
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

    # Signal pins, where the reference has them
    if ref_pins:
        for name in sorted(set(ref_pins) | set(pins)):
            if name not in pins:
                faults.append(f"pin {name} is missing")
            elif name not in ref_pins:
                faults.append(f"pin {name} is not in the reference")
            elif pins[name] != ref_pins[name]:
                faults.append(f"pin {name}: {pins[name]}, reference {ref_pins[name]}")

    # Supply nets, by layer against a digest
    if ref_grid is None:
        layers = grid_by_layer(grid)
        for key in sorted(set(ref_layers) | set(layers)):
            net, layer = key
            if key not in layers:
                faults.append(f"{net}: no shapes on {layer}, reference {ref_layers[key][0]}")
            elif key not in ref_layers:
                faults.append(f"{net}: {layers[key][0]} shapes on {layer}, none in the reference")
            elif layers[key] != ref_layers[key]:
                faults.append(f"{net}: {layers[key][0]} shapes on {layer} where the reference has {ref_layers[key][0]}")
        print(f"same_layout: {len(macros)} macros, reference {len(ref_macros)}; {len(pins)} pins, reference {len(ref_pins)}")
        print(f"same_layout: {sum(count for count, _ in layers.values())} supply shapes, reference "
              f"{sum(count for count, _ in ref_layers.values())}")
        return faults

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

    print(f"same_layout: {len(macros)} macros, reference {len(ref_macros)}; {len(pins)} pins, reference {len(ref_pins)}")
    for net in sorted(grid):
        print(f"same_layout: {net} {sum(grid[net].values())} shapes, reference {sum(ref_grid.get(net, Counter()).values())}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", help="routed DEF of the reference layout, or its digest")
    parser.add_argument("--design", required=True, help="routed DEF to hold to it")
    parser.add_argument("--limit", type=int, default=10, help="differences printed per net")
    parser.add_argument("--write-digest", metavar="TITLE",
                        help="print a digest of the design's DEF under this title line, and compare nothing")
    args = parser.parse_args()

    if args.write_digest:
        try:
            print(f"{DIGEST_TITLE}: {args.write_digest}")
            write_digest(args.design, sys.stdout)
        except (OSError, ValueError) as error:
            print(f"same_layout: cannot write the digest: {error}", file=sys.stderr)
            return 1
        return 0
    if not args.reference:
        parser.error("--reference is needed unless --write-digest is given")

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
