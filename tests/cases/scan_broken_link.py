#!/usr/bin/env python3
"""Copy a netlist with one scan link broken: a flop in the middle of a chain takes its scan
input from the net that feeds the flop before it, so the chain loses one flop."""

import argparse
import json
import re
import sys


def instance_block(text, name):
    """Span of an instance's connections in a written netlist."""
    for written in ("\\" + name + " ", name + " "):
        start = text.find(" " + written)
        if start >= 0:
            end = text.index(");", start)
            return start, end
    raise SystemExit(f"instance {name} is not in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain definitions of the same layout")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    chain = next(c for c in json.load(open(args.chains))["chains"] if c["chain"] == args.chain)
    flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
    skipped, victim = flops[len(flops) // 2 - 1], flops[len(flops) // 2]

    start, end = instance_block(text, skipped)
    source = re.search(r"\.SI\(([^()]+)\)", text[start:end]).group(1)
    start, end = instance_block(text, victim)
    block = re.sub(r"\.SI\([^()]+\)", f".SI({source})", text[start:end], count=1)
    open(args.out, "w").write(text[:start] + block + text[end:])
    print(f"chain {args.chain}: {victim} now takes {skipped}'s scan input ({source}), "
          f"so the chain is one flop short")
    return 0


if __name__ == "__main__":
    sys.exit(main())
