#!/usr/bin/env python3
"""Design description of a patched copy: its sources in the copy, and clock periods and the flow's
SDC if given.

design_b.py DESCRIPTION SOURCE [CLOCK=PERIOD_NS]... [sdc=FILE]
"""

import json
import sys

description_path, source = sys.argv[1], sys.argv[2].rstrip("/")
periods = dict(word.split("=", 1) for word in sys.argv[3:])
sdc = periods.pop("sdc", None)
description = json.load(open(description_path))


def moved(path):
    return f"{source}/{path}"


description["files"] = [moved(path) for path in description["files"]]
description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
description["model"] = moved(description["model"])
for clock in description["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = float(periods.pop(clock["port"]))
if sdc:
    description["flow"]["sdc"] = [sdc]
if periods:
    sys.exit(f"design_b.py: no clock {', '.join(periods)} in {description_path}")
json.dump(description, sys.stdout, indent=2)
print()
