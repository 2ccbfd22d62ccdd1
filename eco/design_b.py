#!/usr/bin/env python3
"""Revision B's design description: the patched design.json with its sources in the patched copy."""

import json
import sys

description_path, source = sys.argv[1], sys.argv[2].rstrip("/")
description = json.load(open(description_path))


def moved(path):
    return f"{source}/{path}"


description["files"] = [moved(path) for path in description["files"]]
description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
description["model"] = moved(description["model"])
json.dump(description, sys.stdout, indent=2)
print()
