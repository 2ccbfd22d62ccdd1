#!/usr/bin/env python3
"""Net by net ratios of two SPEF files of one layout: sign-off's over the flow's.

Takes the nets with the most capacitance in the first file, leaves out clock nets (names that
start with clk or hold _clk), and prints the median and the 10% and 90% points of the ratios of
total capacitance and of summed resistance.

    python3 flow/lib/spef_ratios.py SIGNOFF.spef FLOW.spef [--nets 3000]
"""

import argparse
import re
import statistics
import sys

UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], words[1]).replace("\\", "")
                net = [float(words[2]) * cap_unit, 0.0]
                nets[name] = net
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN", "*END"):
                section = None if key == "*END" else key
            elif section == "res" and len(words) >= 4:
                net[1] += float(words[3]) * res_unit
    if cap_unit is None or res_unit is None:
        raise ValueError(f"{path}: no capacitance or resistance unit")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("flow")
    parser.add_argument("--nets", type=int, default=3000)
    args = parser.parse_args()
    try:
        signoff = read_spef(args.signoff)
        flow = read_spef(args.flow)
    except (OSError, ValueError, KeyError) as error:
        print(f"spef_ratios: cannot run: {error}")
        return 1
    clock = re.compile(r"(^clk|_clk\b|clknet|clkbuf)")
    heavy = sorted((name for name in signoff if name in flow and not clock.search(name)),
                   key=lambda name: signoff[name][0], reverse=True)[:args.nets]
    if len(heavy) < args.nets:
        print(f"spef_ratios: only {len(heavy)} nets in both files")
        return 1
    for index, label in ((0, "capacitance"), (1, "resistance")):
        ratios = [signoff[name][index] / flow[name][index] for name in heavy if flow[name][index] > 0]
        print(f"{label}: median {statistics.median(ratios):.3f}, 10% {percentile(ratios, 0.1):.3f}, "
              f"90% {percentile(ratios, 0.9):.3f} over {len(ratios)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
