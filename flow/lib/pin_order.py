#!/usr/bin/env python3
"""Signal pins of a placed block from its DEF: pin, edge, layer, x and y in um.

Edges come north, east, south, west. Along the north and south edges pins go from west to
east, along the east and west edges from south to north.
Usage: pin_order.py BLOCK.def > BLOCK.pins.txt
"""
import re
import sys

EDGES = ("north", "east", "south", "west")

# DEF orientation applied to a shape's offset from the pin's point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    units = die = None
    section = []
    inside = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                section.append(line)
    if units is None or die is None or not inside:
        sys.exit(f"pin_order: {path} has no units, die area or PINS section")
    return units, die, "".join(section)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    units, die, section = read_pins(sys.argv[1])
    left, bottom, right, top = (value / units for value in die)

    rows = []
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        point = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not shape or not point:
            sys.exit(f"pin_order: pin {name} has no shape or is not placed")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        dx, dy = ORIENT[point.group(3)]((x0 + x1) / 2, (y0 + y1) / 2)
        x = (int(point.group(1)) + dx) / units
        y = (int(point.group(2)) + dy) / units
        gaps = {"north": top - y, "east": right - x, "south": y - bottom, "west": x - left}
        edge = min(gaps, key=gaps.get)
        position = x if edge in ("north", "south") else y
        rows.append((EDGES.index(edge), position, name, edge, layer, x, y))

    if not rows:
        sys.exit("pin_order: no signal pins")
    width = max(len(row[2]) for row in rows)
    print(f"{'pin':<{width}}  {'edge':<5}  {'layer':<9}  {'x_um':>9}  {'y_um':>9}")
    for _, _, name, edge, layer, x, y in sorted(rows):
        print(f"{name:<{width}}  {edge:<5}  {layer:<9}  {x:9.3f}  {y:9.3f}")


if __name__ == "__main__":
    main()
