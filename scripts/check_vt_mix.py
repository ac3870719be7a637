#!/usr/bin/env python3
"""Share of SLVT cells in each netlist, against the specification's limit of 28%."""

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# Taps, fill and decap carry no logic, so they are left out of the count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    counts = Counter()
    for master in INSTANCE.findall(open(path).read()):
        match = FLAVOUR.search(master)
        if match and not master.startswith(PHYSICAL):
            counts[FLAVOURS[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        if not os.path.exists(path):
            print(f"FAIL {path}: missing")
            failed = True
            continue
        counts = count(path)
        cells = sum(counts.values())
        if not cells:
            print(f"FAIL {path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / cells
        mix = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "SLVT", "RVT"))
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: SLVT {share:.1f}% of {cells} cells (limit {LIMIT_PCT:.0f}%; {mix})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
