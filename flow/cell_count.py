#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by threshold voltage and kind."""

import argparse
import re

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        return re.findall(r"^\s*- \S+ (\S+)", text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--max-slvt", type=float, default=0.28)
    args = parser.parse_args()

    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    physical = 0
    macros = 0
    registers = 0
    for master in masters(args.design):
        match = re.match(r".*_ASAP7_75t_(SL|L|R)$", master)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            physical += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
            if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
                registers += 1
        elif master.startswith("fakeram"):
            macros += 1
    cells = sum(counts.values())
    share = counts["SLVT"] / cells if cells else 0.0
    print(f"cells {cells}")
    print(f"registers {registers}")
    print(f"macros {macros}")
    print(f"taps_and_fill {physical}")
    for flavour, count in counts.items():
        print(f"{flavour} {count} {100.0 * count / max(cells, 1):.1f}%")
    verdict = "within" if share <= args.max_slvt else "over"
    print(f"SLVT share {100 * share:.1f}% ({verdict} the limit of {100 * args.max_slvt:.0f}%)")


if __name__ == "__main__":
    main()
