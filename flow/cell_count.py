#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by threshold voltage and kind."""

import argparse
import re

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def instances(path):
    """(instance, master) of every cell in a DEF or a netlist."""
    text = open(path).read()
    if path.endswith(".def"):
        body = text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0]
        return [(name, master) for name, master in re.findall(r"^\s*- (\S+) (\S+)", body, re.M)]
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
    return [(name.lstrip("\\"), master) for master, name in found]


def masters(path):
    return [master for _, master in instances(path)]


# Kinds of cell by master, then by the name that the tool which added it gives
KINDS = (
    ("taps, edge cells and fill", lambda name, master: master.startswith(("TAPCELL", "FILLER", "DECAP"))),
    ("macros", lambda name, master: master.startswith("fakeram") or master == "rpb_partition"),
    ("registers", lambda name, master: master.startswith(("DFF", "SDF", "ASYNC_DFF"))),
    ("lockup latches", lambda name, master: master.startswith(("DLL", "DHL"))),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "clock_", "trunk"))),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: name.startswith(("input", "output"))),
    ("timing and slew repair", lambda name, master: name.startswith(
        ("rebuffer", "split", "load_slew", "max_length", "wire", "remap", "gate", "fanout", "eco_"))),
    ("logic", lambda name, master: True),
)


def breakdown(path):
    counts = {kind: 0 for kind, _ in KINDS}
    for name, master in instances(path):
        for kind, test in KINDS:
            if test(name, master):
                counts[kind] += 1
                break
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--max-slvt", type=float, default=0.28)
    parser.add_argument("--breakdown", action="store_true", help="count the cells by kind instead")
    args = parser.parse_args()

    if args.breakdown:
        counts = breakdown(args.design)
        total = sum(count for kind, count in counts.items() if kind not in ("taps, edge cells and fill", "macros"))
        for kind, count in counts.items():
            print(f"{kind}: {count}")
        print(f"cells without taps, fill and macros: {total}")
        return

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
