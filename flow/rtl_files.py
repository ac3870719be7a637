#!/usr/bin/env python3
"""Print the synthesis file list of a level: design.json's files, else rtl/*.sv with the package first."""

import glob
import json
import os
import sys

level = sys.argv[1]
root = sys.argv[2] if len(sys.argv) > 2 else "."
files = None
for candidate in (os.path.join(root, "designs", level + ".json"), os.path.join(root, "design.json")):
    if os.path.exists(candidate):
        description = json.load(open(candidate))
        if description.get("top") == level or candidate.endswith("design.json"):
            files = [os.path.join(root, f) for f in description["files"]]
            break
if files is None:
    files = sorted(glob.glob(os.path.join(root, "rtl", "*.sv")))
    package = os.path.join(root, "rtl", "rpb_pkg.sv")
    files = [package] + [f for f in files if f != package]

# macro models are read as Liberty cells, not as RTL
print(" ".join(f for f in files if not os.path.basename(f).startswith("fakeram")))
