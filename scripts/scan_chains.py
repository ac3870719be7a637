#!/usr/bin/env python3
"""Trace the stitched scan chains of a placed or routed level and write their definitions."""

import argparse
import json
import re
import sys

# The TAP's asynchronous flops are chained in the RTL behind their own multiplexers, in this order.
TAP_ORDER = ("state", "instruction", "armed", "request", "tdo")


def read_def(path):
    """Components, port nets and net connections of a DEF."""
    design = {"components": {}, "ports": {}, "nets": {}, "dbu": 1000.0}
    section, statement = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        words, statement = statement, []
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
            point = None
            if place is not None:
                point = (float(words[place + 2]) / design["dbu"], float(words[place + 3]) / design["dbu"])
            design["components"][name] = (words[2], point)
        elif section == "PINS":
            design["ports"][name] = words[words.index("NET") + 1].replace("\\", "") if "NET" in words else name
        elif section == "NETS":
            connections, index = [], 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            design["nets"][name] = connections
    design["net_of"] = {pin: net for net, pins in design["nets"].items() for pin in pins}
    return design


def master(design, instance):
    return design["components"].get(instance, ("", None))[0]


def is_buffer(name):
    return name.startswith(("BUF", "HB"))


def is_inverter(name):
    return name.startswith("INV")


def clock_of(design, instance, pin="CLK"):
    """Clock port behind a clock pin, through buffers, inverters and clock gates, and whether
    the pin sees it inverted."""
    net, seen, inverted = design["net_of"].get((instance, pin)), set(), False
    while net and net not in seen:
        seen.add(net)
        for other, other_pin in design["nets"][net]:
            if other == "PIN":
                return other_pin, inverted
        driver = next(((other, other_pin) for other, other_pin in design["nets"][net]
                       if other_pin in ("Y", "GCLK")), None)
        if driver is None:
            break
        inverted ^= is_inverter(master(design, driver[0]))
        source = "CLK" if driver[1] == "GCLK" else "A"
        net = design["net_of"].get((driver[0], source))
    return None, inverted


def flop(design, name):
    """A flop of the chain with its clock and the edge it takes."""
    clock, inverted = clock_of(design, name)
    falling = inverted ^ master(design, name).startswith(("SDFL", "DFFL"))
    return {"name": name, "kind": "flop", "clock": clock, "edge": "falling" if falling else "rising"}


def shift_cycle(cells):
    """Shift cycles that the last flop adds: none for a falling-edge flop that takes its bit
    from a rising-edge flop in the same cycle."""
    flops = [cell for cell in cells if cell["kind"] in ("flop", "partition")]
    if len(flops) > 1 and flops[-1]["edge"] == "falling" and flops[-2].get("edge", "rising") == "rising":
        return 0
    return 1


def tap_chain(design):
    """The TAP's asynchronous flops in the order that the RTL chains them."""
    ranked = []
    for name, (cell, _) in design["components"].items():
        if not cell.startswith("DFFASRHQN"):
            continue
        match = re.search(r"g_state\[(\d)\]\.u_(state|instruction)\.", name)
        if match:
            ranked.append((TAP_ORDER.index(match.group(2)), int(match.group(1)), name))
            continue
        match = re.search(r"u_(armed|request|tdo)\.", name)
        if match:
            ranked.append((TAP_ORDER.index(match.group(1)), 0, name))
    return [name for _, _, name in sorted(ranked)]


def next_step(design, net):
    """The scan cell that a net feeds, through buffers and inverters, with the inversions on the way."""
    queue, seen = [(net, 0)], set()
    found = []
    while queue:
        net, inversions = queue.pop(0)
        if net in seen or net not in design["nets"]:
            continue
        seen.add(net)
        for instance, pin in design["nets"][net]:
            cell = master(design, instance)
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("end", pin, inversions))
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell.startswith(("DLL", "DHL")) and pin == "D" and instance.startswith("scan_lockup"):
                found.append(("lockup", instance, inversions))
            elif cell.startswith("AO21") and pin == "A2" and instance.endswith("_scan_link"):
                found.append(("tap", instance, inversions))
            elif pin.startswith("scan_in") and instance != "PIN" and not cell.startswith(("SDF", "DLL")):
                found.append(("block", (instance, pin), inversions))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                output = design["net_of"].get((instance, "Y"))
                if output:
                    queue.append((output, inversions + (1 if is_inverter(cell) else 0)))
    return found


def trace(design, block_chains):
    """Follow every chain from its scan_in port to its scan_out port."""
    chains, faults = [], []
    ports = sorted((p for p in design["ports"] if p.startswith("scan_in[")),
                   key=lambda p: int(p[p.index("[") + 1:-1]))
    tap = tap_chain(design)
    for port in ports:
        index = int(port[port.index("[") + 1:-1])
        chain = {"chain": index, "scan_in": port, "scan_out": None, "length": 0, "cycles": 0,
                 "inversions": 0, "cells": []}
        net, visited = design["ports"][port], set()
        while True:
            found = next_step(design, net)
            if len(found) != 1:
                faults.append(f"{port}: net {net} leads to {len(found)} scan cells")
                chain = None
                break
            kind, what, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "end":
                chain["scan_out"] = what
                break
            if what in visited:
                faults.append(f"{port}: the chain loops at {what}")
                chain = None
                break
            visited.add(what)
            if kind == "flop":
                chain["cells"].append(flop(design, what))
                chain["length"] += 1
                chain["cycles"] += shift_cycle(chain["cells"])
                chain["inversions"] += 1
                net = design["net_of"].get((what, "QN"))
            elif kind == "lockup":
                chain["cells"].append({"name": what, "kind": "lockup", "clock": clock_of(design, what)[0]})
                net = design["net_of"].get((what, "Q"))
            elif kind == "tap":
                # The chain runs true through the TAP's multiplexers and leaves at the last flop's QN.
                chain["cells"].append({"name": what, "kind": "link"})
                for name in tap:
                    chain["cells"].append(flop(design, name))
                    chain["cycles"] += shift_cycle(chain["cells"])
                chain["length"] += len(tap)
                chain["inversions"] += 1
                net = design["net_of"].get((tap[-1], "QN"))
            else:
                instance, pin = what
                exit_pin = pin.replace("scan_in", "scan_out")
                inner = block_chains.get(pin)
                if inner is None:
                    faults.append(f"{port}: no chain definition for {instance}/{pin}")
                    chain = None
                    break
                chain["cells"].append({"name": instance, "kind": "partition", "chain": inner["chain"],
                                       "length": inner["length"], "cycles": inner["cycles"],
                                       "inversions": inner["inversions"]})
                chain["length"] += inner["length"]
                chain["cycles"] += inner["cycles"]
                chain["inversions"] += inner["inversions"]
                net = design["net_of"].get((instance, exit_pin))
            if net is None:
                faults.append(f"{port}: the chain stops at {chain['cells'][-1]['name']}")
                chain = None
                break
        if chain:
            chain["inverted"] = chain["inversions"] % 2 == 1
            chains.append(chain)
    return chains, faults


def read_chains(path):
    """Chain definitions of a partition, by its scan_in pin."""
    chains = json.load(open(path))["chains"]
    return {chain["scan_in"]: chain for chain in chains}


def lockup_latches(chain, block_chains):
    """Lockup latches of a chain, those inside the partitions it passes through included."""
    count = 0
    for cell in chain["cells"]:
        if cell["kind"] == "lockup":
            count += 1
        elif cell["kind"] == "partition":
            inner = block_chains.get(f"scan_in[{cell['chain']}]", {"cells": []})
            count += sum(1 for inner_cell in inner["cells"] if inner_cell["kind"] == "lockup")
    return count


def write_svh(path, chains, source, block_chains):
    chains = sorted(chains, key=lambda chain: chain["chain"])
    cycles = ", ".join(str(chain["cycles"]) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    latches = ", ".join(str(lockup_latches(chain, block_chains)) for chain in chains)
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/scan_chains.py from {source}\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int DEPTH [CHAINS] = '{{{cycles}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam int LATCHES [CHAINS] = '{{{latches}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of the level")
    parser.add_argument("--from-json", help="chain definitions already written, for the testbench header alone")
    parser.add_argument("--level", required=True)
    parser.add_argument("--block-chains", help="chain definitions of the partition, at the top")
    parser.add_argument("--out", help="chain definitions, JSON")
    parser.add_argument("--svh", help="chain lengths and inversions for the shift testbench")
    args = parser.parse_args()

    block_chains = read_chains(args.block_chains) if args.block_chains else {}
    if args.from_json:
        if not args.svh:
            parser.error("--from-json needs --svh")
        write_svh(args.svh, json.load(open(args.from_json))["chains"], args.from_json, block_chains)
        return 0
    if not args.def_file:
        parser.error("--def is needed to trace the chains")

    design = read_def(args.def_file)
    chains, faults = trace(design, block_chains)
    for fault in faults:
        print(f"scan chains: {fault}", file=sys.stderr)
    if faults or not chains:
        return 1
    if not args.out:
        parser.error("--out is needed for the chain definitions")

    definition = {
        "level": args.level,
        "generator": "scripts/scan_chains.py",
        "source": args.def_file,
        "shift": {"test_mode": 1, "scan_enable": 1},
        "chains": chains,
    }
    with open(args.out, "w") as out:
        json.dump(definition, out, indent=1)
        out.write("\n")
    if args.svh:
        write_svh(args.svh, chains, args.def_file, block_chains)
    lengths = [chain["length"] for chain in chains]
    latches = sum(1 for chain in chains for cell in chain["cells"] if cell["kind"] == "lockup")
    print(f"{args.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{latches} lockup latches, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
