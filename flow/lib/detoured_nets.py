#!/usr/bin/env python3
"""Nets of a routed DEF whose wire is over 0.5 mm longer than their half-perimeter, in all and
round lane 7's delay buffer (pins both north and south of it, east of its west edge).

Pins are taken at their cell's origin or their port's place, which is close enough at this limit.

    python3 flow/lib/detoured_nets.py ROUTED.def
"""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def statements(handle, section):
    inside = False
    text = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def main():
    path = sys.argv[1]
    units = None
    places = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
        for statement in statements(handle, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            if place:
                places[words[1]] = (int(place.group(1)), int(place.group(2)))
            if words[1] == r"lane\[7\].lane_unit.delay.buffer.memory.memory":
                macro = places[words[1]]
        pins = {}
        for statement in statements(handle, "PINS"):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if place:
                pins[statement.split()[1]] = (int(place.group(1)), int(place.group(2)))
        if units is None or macro is None:
            print("detoured_nets: cannot run: no units or no delay buffer of lane 7")
            return 1
        # The 512x64 macro is 784.48 x 191.34 um
        macro_box = (macro[0], macro[1], macro[0] + round(784.48 * units), macro[1] + round(191.34 * units))
        limit = 500 * units
        detoured = round_lane7 = 0
        worst = 0
        for statement in statements(handle, "NETS"):
            head, _, routing = statement.partition("+ ROUTED")
            if not routing:
                continue
            points = []
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "PIN":
                    points.append(pins.get(pin))
                else:
                    points.append(places.get(instance))
            points = [point for point in points if point]
            if len(points) < 2:
                continue
            length = 0
            for segment in re.split(r"\bNEW\b", routing):
                previous = None
                for x, y in POINT.findall(segment):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            extra = length - (max(xs) - min(xs)) - (max(ys) - min(ys))
            if extra <= limit:
                continue
            detoured += 1
            worst = max(worst, extra)
            if max(ys) > macro_box[3] and min(ys) < macro_box[1] and max(xs) > macro_box[0]:
                round_lane7 += 1
    print(f"detoured nets: {detoured} over 0.5 mm (worst {worst / units / 1000:.2f} mm), "
          f"{round_lane7} of them round lane 7's delay buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
