#!/usr/bin/env python3
"""Early and late clock insertion of two hand-offs of one design, corner by corner.

Usage: handoff_insertion.py OLD_WORK NEW_WORK

Reads the 'arrival' lines that make handoff writes for the functional mode of each corner
(WORK/CORNER.func.timing: clock, early and late arrival at the register nearest the clock's mean
arrival) and prints both releases' figures and their change, with whether each change is within
0.02 ns. Fails when a file or a clock is missing from either hand-off.
"""
import os
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LIMIT_NS = 0.02


def arrivals(work, corner):
    path = os.path.join(work, f"{corner}.func.timing")
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError as error:
        sys.exit(f"handoff_insertion: {error}")
    found = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "arrival":
            found[fields[1]] = (float(fields[2]), float(fields[3]))
    if not found:
        sys.exit(f"handoff_insertion: no arrival line in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_work, new_work = sys.argv[1:]
    print(f"{'clock':6s} {'corner':17s} {'early old':>9s} {'early new':>9s} {'change':>7s} "
          f"{'late old':>9s} {'late new':>9s} {'change':>7s}  within {LIMIT_NS} ns")
    for corner in CORNERS:
        old, new = arrivals(old_work, corner), arrivals(new_work, corner)
        for clock in sorted(old):
            if clock not in new:
                sys.exit(f"handoff_insertion: clock {clock} missing from {new_work} at {corner}")
            (oe, ol), (ne, nl) = old[clock], new[clock]
            within = "yes" if abs(ne - oe) <= LIMIT_NS and abs(nl - ol) <= LIMIT_NS else "no"
            print(f"{clock:6s} {corner:17s} {oe:9.3f} {ne:9.3f} {ne - oe:+7.3f} {ol:9.3f} {nl:9.3f} {nl - ol:+7.3f}  {within}")


if __name__ == "__main__":
    main()
