#!/usr/bin/env python3
"""Starting and final utilization of one level, from its floorplan and final DEF."""

import argparse
import glob
import os
import sys

# Taps, fill and decap are left out, as in the outline's derivation.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_lef(paths):
    sizes, sites = {}, {}
    for path in paths:
        macro = site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
    return sizes, sites


def read_def(path):
    dbu, rows, masters = None, [], []
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "ROW":
                rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                             float(words[11]), float(words[12])))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if statement[-1] == ";":
            masters.append(statement[2])
            statement = []
    return dbu, rows, masters


def utilization(path, sizes, sites):
    dbu, rows, masters = read_def(path)
    if not rows or not dbu:
        raise ValueError("no rows")
    x0 = min(r[1] for r in rows) / dbu
    y0 = min(r[2] for r in rows) / dbu
    x1 = max(r[1] + r[3] * r[5] for r in rows) / dbu
    y1 = max(r[2] / dbu + sites[r[0]][1] for r in rows)
    core = (x1 - x0) * (y1 - y0)
    unknown = sorted({m for m in masters if m not in sizes})
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(unknown[:3])}")
    used = sum(sizes[m][0] * sizes[m][1] for m in masters if not m.startswith(PHYSICAL))
    return 100.0 * used / core, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="views of hardened blocks")
    parser.add_argument("--start-target", type=float, help="starting utilization in percent")
    parser.add_argument("--start-tolerance", type=float, default=2.0, help="points either side of the target")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + args.lef
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        print(f"FAIL {args.level}: {', '.join(missing)} is missing")
        return 1
    sizes, sites = read_lef(lefs)
    failed = False
    for stage, path in (("start", args.floorplan), ("final", args.final)):
        if not os.path.exists(path):
            print(f"FAIL {args.level} {stage}: {path} is missing")
            failed = True
            continue
        try:
            percent, core = utilization(path, sizes, sites)
        except ValueError as error:
            print(f"FAIL {args.level} {stage}: {path}: {error}")
            failed = True
            continue
        line = f"{args.level} {stage}: {percent:.1f}% of a {core:.0f} um2 core ({path})"
        if stage == "start" and args.start_target is not None:
            low = args.start_target - args.start_tolerance
            high = args.start_target + args.start_tolerance
            verdict = "PASS" if low <= percent <= high else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {line}, target {low:.0f} to {high:.0f}%")
        else:
            print(f"INFO {line}, no limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
