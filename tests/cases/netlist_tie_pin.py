#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied to a constant, such as a flop's reset taken
away, to give a check a known bad input."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="instance name as the netlist writes it, without escapes")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="for example 1'b1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    match = re.search(r"\s\\?" + re.escape(args.instance) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"{args.netlist}: no instance {args.instance}")
    end = text.index(");", match.end())
    block = text[match.end():end]
    tied, count = re.subn(r"\." + re.escape(args.pin) + r"\(([^()]*)\)", f".{args.pin}({args.value})", block)
    if count != 1:
        raise SystemExit(f"{args.instance} has no pin {args.pin}")
    old = re.search(r"\." + re.escape(args.pin) + r"\(([^()]*)\)", block).group(1)
    with open(args.out, "w") as out:
        out.write(text[:match.end()] + tied + text[end:])
    print(f"{args.instance}/{args.pin} tied to {args.value}, was {old.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
