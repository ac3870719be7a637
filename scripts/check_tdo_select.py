#!/usr/bin/env python3
"""Prove that test_mode blocks the falling-edge TDO flop from tdo, on the routed top.

In shift and capture mode test_mode is 1 and tdo comes from the rising-edge shift registers
alone, so the constraints drop the paths from the TAP's falling-edge TDO flop to tdo there. That
holds if, with test_mode at 1, tdo keeps its value whichever state the flop holds, for every value
of everything else in its cone. The check reads the netlist from the DEF and the cells' functions
from their Liberty, walks the combinational cone of tdo back to ports and registers, and evaluates
it for every combination of the cone's free inputs. It fails on a cone it cannot evaluate: an
unknown cell function, an unknown pin direction, or more free inputs than it will enumerate.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

from scan_chains import read_def, master

OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN")
MAX_FREE = 20


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def cell_functions(lib_dir, names):
    """Output pin functions of the named cells, from the typical-corner Liberty files."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_TT_nldm_*.lib*"))):
        text = open_text(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = match.group(1)
            if name not in names or name in functions:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'(?<![\w])pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                direction = re.search(r'direction\s*:\s*(\w+)', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[name] = pins
    return functions


def evaluate(expression, values):
    """A Liberty function over the pin values given."""
    text = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    tokens = re.sub(r"\b([A-Za-z_]\w*)\b",
                    lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"v['{m.group(1)}']", text)
    return bool(eval(tokens, {}, {"v": values}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--flop", default="u_tap.u_tdo.u_cell")
    parser.add_argument("--select", default="test_mode")
    parser.add_argument("--value", type=int, default=1)
    parser.add_argument("--output", default="tdo")
    args = parser.parse_args()

    design = read_def(args.def_path)
    if args.flop not in design["components"]:
        print(f"tdo select check failed: no instance {args.flop}")
        return 1
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN" and pin in design["ports"] and net != design["ports"].get(args.output):
                drivers[net] = ("PIN", pin)
            elif instance != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)

    # the combinational cone of the output, back to ports and registers
    output_net = design["ports"].get(args.output)
    if output_net is None:
        print(f"tdo select check failed: no port {args.output}")
        return 1
    masters = {master(design, name) for name in design["components"]}
    functions = cell_functions(args.lib_dir, masters)
    gates, leaves, order, faults = {}, set(), [], []

    def visit(net):
        if net in gates or net in leaves:
            return
        driver = drivers.get(net)
        if driver is None:
            faults.append(f"net {net} has no driver")
            leaves.add(net)
            return
        instance, pin = driver
        cell = master(design, instance) if instance != "PIN" else None
        pins = functions.get(cell)
        if instance == "PIN" or pins is None or any(d is None for d, _ in pins.values()) \
                or "CLK" in pins or pins.get(pin, (None, None))[1] is None:
            if instance != "PIN" and pins is None:
                faults.append(f"{instance} ({cell}) has no Liberty function")
            leaves.add(net)
            return
        inputs = {}
        for other_pin, (direction, _) in pins.items():
            if direction == "input":
                other_net = design["net_of"].get((instance, other_pin))
                if other_net is None:
                    faults.append(f"{instance}/{other_pin} is not connected")
                    continue
                inputs[other_pin] = other_net
        gates[net] = (instance, cell, pins[pin][1], inputs)
        for other_net in inputs.values():
            visit(other_net)
        order.append(net)

    visit(output_net)
    flop_nets = {design["net_of"].get((args.flop, pin)): pin for pin in ("Q", "QN")}
    flop_nets.pop(None, None)
    select_net = design["ports"].get(args.select)
    free = sorted(net for net in leaves if net not in flop_nets and net != select_net)
    if not set(flop_nets) & leaves:
        faults.append(f"{args.flop} does not reach {args.output}: nothing to prove")
    if select_net not in leaves:
        faults.append(f"{args.select} does not reach {args.output}")
    if len(free) > MAX_FREE:
        faults.append(f"{len(free)} free inputs in the cone, more than {MAX_FREE}")
    if faults:
        for fault in faults[:20]:
            print(fault)
        print(f"tdo select check failed: {len(faults)} faults")
        return 1

    # every combination of the free inputs, the flop at 0 and at 1
    witnesses = []
    for combination in itertools.product((False, True), repeat=len(free)):
        results = []
        for state in (False, True):
            values = dict(zip(free, combination))
            values[select_net] = bool(args.value)
            for net, pin in flop_nets.items():
                values[net] = state if pin == "Q" else not state
            for net in order:
                instance, cell, function, inputs = gates[net]
                values[net] = evaluate(function, {pin: values[other] for pin, other in inputs.items()})
            results.append(values[output_net])
        if results[0] != results[1]:
            witnesses.append(dict(zip(free, combination)))
    if witnesses:
        print(f"with {args.select} at {args.value}, {args.output} follows {args.flop} for "
              f"{len(witnesses)} of {2 ** len(free)} combinations of the cone's free inputs, "
              f"for one: {witnesses[0]}")
        print("tdo select check failed")
        return 1
    print(f"tdo select check passed: with {args.select} at {args.value}, {args.output} keeps its value "
          f"whichever state {args.flop} holds, through {len(gates)} gates and for all "
          f"{2 ** len(free)} combinations of {len(free)} free inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
