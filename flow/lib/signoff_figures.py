#!/usr/bin/env python3
"""Timing figures of sign-off runs side by side, as reStructuredText list-table rows.

Usage: signoff_figures.py LABEL=REPORT.json [LABEL=REPORT.json ...]

One column for each run (report.json of a sign-off output folder), and one row for each figure: worst setup and hold slack of each mode at
each corner, and the worst slew of each corner over both modes. Fails when a report lacks a figure
or an electrical item, so that no cell of the table is left empty.
"""
import json
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
MODES = ["func", "shift"]


def load(path):
    try:
        with open(path) as f:
            report = json.load(f)
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_figures: cannot read {path}: {error}")
    figures = report["figures"]
    row = {}
    for mode in MODES:
        for short, corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    sys.exit(f"signoff_figures: {path} has no {key}")
                row[f"{kind} {mode} {short}"] = f"{figures[key]:+.3f}"
    items = report["checks"].get("electrical", {}).get("items", [])
    for short, corner in CORNERS:
        worst = None
        for item in items:
            if item["name"].startswith("slew/") and item["name"].endswith("/" + corner):
                m = re.search(r" (\d+(?:\.\d+)?) ns \(at most", item["text"])
                if not m:
                    sys.exit(f"signoff_figures: {path}: unread slew item {item['text']!r}")
                value = float(m.group(1))
                worst = value if worst is None else max(worst, value)
        if worst is None:
            sys.exit(f"signoff_figures: {path} has no slew item at {corner}")
        row[f"slew {short}"] = f"{worst:.3f}"
    return row


def main():
    runs = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            sys.exit(__doc__)
        label, path = argument.split("=", 1)
        runs.append((label, load(path)))
    if not runs:
        sys.exit(__doc__)
    figures = list(runs[0][1])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure (ns)")
    for label, _ in runs:
        print(f"     - {label}")
    for figure in figures:
        print(f"   * - {figure}")
        for _, row in runs:
            print(f"     - {row[figure]}")

if __name__ == "__main__":
    main()
