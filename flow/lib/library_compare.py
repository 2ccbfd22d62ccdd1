#!/usr/bin/env python3
"""Lines up one timing path as timed on two cell library revisions (reports of library_paths.tcl).

Usage: library_compare.py OLD.rpt NEW.rpt

Prints each stage with its load and delay on both, and the change of the path's parts: launch clock,
data path, capture clock, the library's setup or hold time, and the reconvergence credit. Fails when
a report has no slack, or the two do not time the same pins.
"""
import re
import sys

STAGE = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
PORT = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((in|out)\)\s*$")
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")


def parse(path):
    """Stages of the arrival and required parts, the named lines, and the slack."""
    parts = {"arrival": [], "required": []}
    named = {}
    part = "arrival"
    slack = None
    with open(path) as f:
        lines = f.read().splitlines()
    for line in lines:
        m = STAGE.match(line) or PORT.match(line)
        if m:
            fanout, cap, slew, delay, time, edge, pin, cell = m.groups()
            parts[part].append({"pin": pin, "cell": cell, "edge": edge, "cap": float(cap) if cap else None,
                                "slew": float(slew), "delay": float(delay), "time": float(time)})
            continue
        if "data arrival time" in line and part == "arrival":
            part = "required"
            continue
        m = re.match(r"^\s*(-?\d+\.\d+)\s+slack", line)
        if m:
            slack = float(m.group(1))
            break
        m = LINE.match(line)
        if m and part == "required":
            value, _, what = m.groups()
            if what in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                        "library hold time"):
                named[what] = float(value)
    if slack is None:
        sys.exit(f"library_compare: no slack in {path}")
    for name, stages in parts.items():
        if not stages:
            sys.exit(f"library_compare: no {name} stages in {path}")
    return parts, named, slack


def split_launch(stages):
    """Launch clock stages (up to the register's clock pin) and data stages."""
    for index, stage in enumerate(stages):
        if stage["pin"].endswith(("/CLK", "/CLK_N")) or stage["pin"].endswith("/A_CLK"):
            return stages[: index + 1], stages[index + 1:]
    sys.exit("library_compare: no clock pin on the launch side")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    for part in ("arrival", "required"):
        pins_old = [s["pin"] for s in old[0][part]]
        pins_new = [s["pin"] for s in new[0][part]]
        if pins_old != pins_new:
            sys.exit(f"library_compare: the {part} parts time different pins")
    print(f"{'stage':58s} {'cell':18s} {'load old':>8s} {'load new':>8s} {'delay old':>9s} {'delay new':>9s} {'change':>7s}")
    totals = {}
    for part in ("arrival", "required"):
        stages_old, stages_new = old[0][part], new[0][part]
        if part == "arrival":
            clock_old, _ = split_launch(stages_old)
            boundary = len(clock_old)
        else:
            boundary = len(stages_old)
        for index, (a, b) in enumerate(zip(stages_old, stages_new)):
            group = ("launch clock" if index < boundary else "data path") if part == "arrival" else "capture clock"
            totals[group] = totals.get(group, 0.0) + b["delay"] - a["delay"]
            if a["cap"] is None and b["cap"] is None and abs(b["delay"] - a["delay"]) < 0.0005:
                continue
            load_old = f"{a['cap']:.4f}" if a["cap"] is not None else ""
            load_new = f"{b['cap']:.4f}" if b["cap"] is not None else ""
            print(f"{group[:7] + ' ' + a['pin'][-50:]:58s} {a['cell']:18s} {load_old:>8s} {load_new:>8s} "
                  f"{a['delay']:9.4f} {b['delay']:9.4f} {b['delay'] - a['delay']:+7.4f}")
    for what in sorted(set(old[1]) | set(new[1])):
        totals[what] = new[1].get(what, 0.0) - old[1].get(what, 0.0)
    print()
    for group, change in totals.items():
        print(f"change in {group}: {change:+.4f} ns")
    print(f"slack: {old[2]:+.4f} ns old, {new[2]:+.4f} ns new, {new[2] - old[2]:+.4f} ns")


if __name__ == "__main__":
    main()
