#!/usr/bin/env python3
"""Prove that scan data reaches state only while scan_enable is high, on a placed or routed level.

Outside shift mode the constraints drop the setup check through the partitions' scan_out pins
(top), from scan_in (top) and to scan_out (both levels). That holds if every scan flop's SE pin
follows scan_enable through buffers alone, and every load of a partition's scan_out net or of a
scan_in port, through buffers, is a scan flop's SI pin, a lockup latch whose output does the
same, a partition's scan_in pin or a scan_out port. The check fails on anything else.
"""

import argparse
import sys

from scan_chains import is_buffer, is_inverter, master, read_def

SCAN_FLOP = ("SDFH", "SDFL")
LATCH = ("DLL", "DHL")


def source_of(design, instance, pin):
    """Port behind an input pin through buffers and inverters, and whether it arrives inverted."""
    net, seen, inverted = design["net_of"].get((instance, pin)), set(), False
    while net and net not in seen:
        seen.add(net)
        for other, other_pin in design["nets"][net]:
            if other == "PIN":
                return other_pin, inverted
        driver = next(((other, other_pin) for other, other_pin in design["nets"][net]
                       if other_pin in ("Y", "Q", "QN")), None)
        if driver is None:
            return None, inverted
        cell = master(design, driver[0])
        if not (is_buffer(cell) or is_inverter(cell)):
            return f"{driver[0]}/{driver[1]}", inverted
        inverted ^= is_inverter(cell)
        net = design["net_of"].get((driver[0], "A"))
    return None, inverted


def loads(design, net, seen=None):
    """Every pin that a net feeds through buffers, inverters and lockup latches."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for other, pin in design["nets"].get(net, []):
        if other == "PIN":
            found.append(("PIN", pin))
            continue
        cell = master(design, other)
        if pin in ("Y", "Q", "QN") or (other in design["partitions"] and pin.startswith("scan_out")):
            continue
        if (is_buffer(cell) or is_inverter(cell)) and pin == "A":
            found += loads(design, design["net_of"].get((other, "Y")), seen)
        elif cell.startswith(LATCH) and pin == "D":
            found += loads(design, design["net_of"].get((other, "Q")), seen)
        else:
            found.append((other, pin))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-master", default="rpb_partition")
    args = parser.parse_args()

    design = read_def(args.def_path)
    design["partitions"] = {name for name, (cell, _) in design["components"].items()
                            if cell == args.partition_master}
    faults = []

    # every scan select follows scan_enable
    flops = [name for name, (cell, _) in design["components"].items() if cell.startswith(SCAN_FLOP)]
    selects = [(name, "SE") for name in flops] + [(name, "scan_enable") for name in design["partitions"]]
    for instance, pin in selects:
        port, inverted = source_of(design, instance, pin)
        if port != "scan_enable" or inverted:
            faults.append(f"{instance}/{pin} follows {port}{' inverted' if inverted else ''}, not scan_enable")

    # the partitions' chain ends feed scan inputs only
    ends = 0
    for partition in sorted(design["partitions"]):
        for net, pins in design["nets"].items():
            for other, pin in pins:
                if other != partition or not pin.startswith("scan_out"):
                    continue
                ends += 1
                for load, load_pin in loads(design, net):
                    scan_input = (load == "PIN" and load_pin.startswith("scan_out")) \
                        or (load in design["partitions"] and load_pin.startswith("scan_in")) \
                        or (master(design, load).startswith(SCAN_FLOP) and load_pin == "SI")
                    if not scan_input:
                        faults.append(f"{partition}/{pin} reaches {load}/{load_pin}, not a scan input")

    # the chain starts feed scan inputs only
    starts = 0
    for port, net in design["ports"].items():
        if not port.startswith("scan_in"):
            continue
        starts += 1
        for load, load_pin in loads(design, net):
            if (load, load_pin) == ("PIN", port):
                continue
            scan_input = (load in design["partitions"] and load_pin.startswith("scan_in")) \
                or (master(design, load).startswith(SCAN_FLOP) and load_pin == "SI")
            if not scan_input:
                faults.append(f"{port} reaches {load}/{load_pin}, not a scan input")

    if not flops:
        faults.append("no scan flop found")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"scan select check failed: {len(faults)} faults")
        return 1
    print(f"scan select check passed: {len(flops)} scan flops and {len(design['partitions'])} partitions "
          f"follow scan_enable, {ends} partition chain ends and {starts} scan_in ports feed scan inputs only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
