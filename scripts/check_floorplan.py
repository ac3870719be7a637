#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import glob
import os
import shlex
import sys

import scan_chains

TARGETS = {
    "rpb_partition": {"aspect": 2.0, "aspect_tolerance": 0.1, "utilization": 0.53,
                      "utilization_tolerance": 0.02, "signal_layer": 6, "supply_layers": {6}},
    "rpb_top": {"signal_layer": 7, "supply_layers": {8, 9}, "channel_um": 12.0, "max_chains": 64},
}
KEEP_OUT_UM = 1.08
# coordinates are compared to the nanometre, the DEF's unit
EPSILON_UM = 0.0005
CHAIN_FLOPS = 600
CHAIN_SPREAD = 0.02
# A chain ordered by placement runs close to the nearest-neighbour path over its cells, and an
# order that ignores placement runs many times longer.
CHAIN_ORDER_RATIO = 2.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")
# pin edge of a macro whose pins lie on its west side, by DEF orientation
FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def read_lef(paths):
    sizes, pin_side = {}, {}
    for path in paths:
        master, in_pin, xs = None, None, []
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, xs = words[1], []
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = words[1]
            elif words[0] == "RECT" and in_pin and in_pin not in ("VDD", "VSS") and master:
                xs.append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                if xs and master in sizes:
                    pin_side[master] = "west" if sum(xs) / len(xs) < sizes[master][0] / 2 else "east"
                master = None
            elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                in_pin = None
    return sizes, pin_side


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "route_layers": set()}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(v) for v in (words[2], words[3], words[6], words[7])]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        if place is None:
            design["components"][name] = (words[2], None, None, None)
        else:
            design["components"][name] = (words[2], float(words[place + 2]), float(words[place + 3]),
                                          words[place + 5])
    elif section == "PINS":
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        point = (float(words[place + 2]), float(words[place + 3])) if place is not None else None
        net = words[words.index("NET") + 1].replace("\\", "") if "NET" in words else name
        design["pins"][name] = (use, layers, point, net)
    elif section == "NETS":
        connections, i = [], 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1].replace("\\", ""), words[i + 2]))
            i += 4
        design["nets"][name] = connections
        design["route_layers"].update(words[i + 1] for i, w in enumerate(words)
                                      if w in ("ROUTED", "NEW", "FIXED", "COVER"))
    elif section == "SPECIALNETS":
        design["special_layers"].update(words[i + 1] for i, w in enumerate(words)
                                        if w in ("ROUTED", "NEW", "FIXED", "COVER"))


def metal(layer):
    return int(layer[1:]) if layer.startswith("M") and layer[1:].isdigit() else 0


def core_box(design):
    dbu = design["dbu"]
    x0 = min(r[0] for r in design["rows"])
    y0 = min(r[1] for r in design["rows"])
    x1 = max(r[0] + r[2] * r[3] for r in design["rows"])
    y1 = max(r[1] for r in design["rows"]) + 270
    return [v / dbu for v in (x0, y0, x1, y1)]


def boxes(design, sizes):
    dbu = design["dbu"]
    placed = {}
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[name] = (master, x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient)
    return placed


def is_macro(master, sizes):
    return master in sizes and sizes[master][1] > 10.0


def check_outline(level, design, sizes, floorplan):
    target = TARGETS[level]
    results = []
    x0, y0, x1, y1 = core_box(design)
    aspect = (x1 - x0) / (y1 - y0)
    low, high = target["aspect"] * (1 - target["aspect_tolerance"]), target["aspect"] * (1 + target["aspect_tolerance"])
    results.append(("outline", low <= aspect <= high,
                    f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, width/height {aspect:.2f} (target {low:.2f} to {high:.2f})"))
    start = floorplan or design
    area = sum(sizes[m][0] * sizes[m][1] for m, _, _, _ in start["components"].values()
               if m in sizes and not m.startswith(PHYSICAL))
    fx0, fy0, fx1, fy1 = core_box(start)
    utilization = area / ((fx1 - fx0) * (fy1 - fy0))
    tolerance = target["utilization_tolerance"]
    results.append(("utilization", abs(utilization - target["utilization"]) <= tolerance,
                    f"{100 * utilization:.1f}% of the core at the floorplan, cells and macros "
                    f"(target {100 * target['utilization']:.0f} +- {100 * tolerance:.0f}%)"))
    return results


def check_macros(design, sizes, pin_side):
    placed = boxes(design, sizes)
    macros = sorted((b for b in placed.items() if is_macro(b[1][0], sizes)), key=lambda b: b[1][1])
    cells = [b for b in placed.items() if not is_macro(b[1][0], sizes)]
    intrusions = []
    for name, (_, mx0, my0, mx1, my1, _) in macros:
        for cell, (master, cx0, cy0, cx1, cy1, _) in cells:
            reach = KEEP_OUT_UM - EPSILON_UM
            if cx0 < mx1 + reach and mx0 - reach < cx1 and cy0 < my1 + reach and my0 - reach < cy1:
                intrusions.append(f"{cell} ({master}) by {name}")
    results = [("keepout", not intrusions,
                f"{len(intrusions)} cells within {KEEP_OUT_UM} um of a macro"
                + (": " + ", ".join(intrusions[:5]) if intrusions else ""))]
    faults = []
    if len(macros) % 2:
        faults.append(f"{len(macros)} macros do not form pairs")
    for west, east in zip(macros[0::2], macros[1::2]):
        sides = []
        for name, (master, *_, orient) in (west, east):
            side = pin_side.get(master, "west")
            sides.append(side if FACING.get(orient) == "west" else {"west": "east", "east": "west"}[side])
        if sides != ["east", "west"] or west[1][3] > east[1][1]:
            faults.append(f"{west[0]} ({west[1][5]}) and {east[0]} ({east[1][5]}) do not face each other")
    results.append(("orientation", not faults and bool(macros),
                    f"{len(macros) // 2} mirrored pairs" if not faults else "; ".join(faults[:5])))
    return results


def check_pins(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (v / dbu for v in design["die"])
    wrong = []
    for name, (use, layers, point, _) in design["pins"].items():
        if use in ("POWER", "GROUND") or point is None:
            continue
        x, y = point[0] / dbu, point[1] / dbu
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        expected = "west" if name.startswith("ingress") else "east" if name.startswith("egress") else "south"
        if side != expected:
            wrong.append(f"{name} on the {side} edge")
    signals = sum(1 for p in design["pins"].values() if p[0] not in ("POWER", "GROUND"))
    return [("pins", not wrong, f"{signals - len(wrong)} of {signals} signal pins on their edge"
             + (": " + ", ".join(wrong[:5]) if wrong else ""))]


def check_layers(level, design, settings):
    target = TARGETS[level]
    top = target["signal_layer"]
    faults = []
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        if key not in settings:
            faults.append(f"the flow sets no {key}")
        elif metal(settings[key].split("-")[-1]) > top:
            faults.append(f"{key}={settings[key]} reaches above M{top}")
    pin_layers = {layer for use, layers, _, _ in design["pins"].values() if use not in ("POWER", "GROUND")
                  for layer in layers}
    faults += [f"signal pins on {layer}" for layer in sorted(pin_layers) if metal(layer) > top]
    faults += [f"signal wires on {layer}" for layer in sorted(design["route_layers"]) if metal(layer) > top]
    supply = {metal(layer) for layer in design["special_layers"]}
    supply |= {metal(layer) for use, layers, _, _ in design["pins"].values() if use in ("POWER", "GROUND")
               for layer in layers}
    if max(supply, default=0) != max(target["supply_layers"]):
        faults.append(f"supply reaches M{max(supply, default=0)}, the target's top supply layer is "
                      f"M{max(target['supply_layers'])}")
    missing = target["supply_layers"] - supply
    faults += [f"no supply straps on M{layer}" for layer in sorted(missing)]
    return [("layers", not faults, f"signals up to M{top}, supply on "
             + "/".join(f"M{layer}" for layer in sorted(target["supply_layers"]))
             if not faults else "; ".join(faults))]


def check_channels(design, sizes):
    placed = boxes(design, sizes)
    blocks = sorted((b for b in placed.values() if b[0] == "rpb_partition"), key=lambda b: b[2])
    faults = []
    if len(blocks) != 4:
        faults.append(f"{len(blocks)} partitions placed, 4 expected")
    if len({(b[1], b[5]) for b in blocks}) > 1:
        faults.append("the partitions are not in one column with one orientation")
    gaps = [upper[2] - lower[4] for lower, upper in zip(blocks, blocks[1:])]
    faults += [f"channel of {gap:.2f} um" for gap in gaps if not 0 < gap <= TARGETS["rpb_top"]["channel_um"]]
    return [("channels", not faults, ", ".join(f"{gap:.2f}" for gap in gaps) + " um between partitions"
             if not faults else "; ".join(faults))]


def path_length(points):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))


def nearest_neighbour_length(points):
    """Length of the greedy nearest-neighbour path over the same cells from the same start."""
    left = list(points[1:])
    here, total = points[0], 0.0
    while left:
        index = min(range(len(left)), key=lambda i: abs(left[i][0] - here[0]) + abs(left[i][1] - here[1]))
        total += abs(left[index][0] - here[0]) + abs(left[index][1] - here[1])
        here = left.pop(index)
    return total


def chain_order(chain, design):
    """Worst ratio of a chain's own-level wire to the nearest-neighbour path over the same cells."""
    worst, runs, run = 0.0, [], []
    for cell in chain["cells"]:
        point = design["components"].get(cell["name"], (None, None))[1]
        if cell["kind"] == "partition" or point is None:
            runs.append(run)
            run = []
        else:
            run.append(point)
    runs.append(run)
    for run in runs:
        if len(run) < 3:
            continue
        shortest = nearest_neighbour_length(run)
        if shortest > 0:
            worst = max(worst, path_length(run) / shortest)
    return worst


def check_scan(level, def_file, block_def):
    design = scan_chains.read_def(def_file)
    own_flops = sum(1 for cell, _ in design["components"].values() if cell.startswith(("SDF", "DFFASRHQN")))
    if not any(cell.startswith("SDF") for cell, _ in design["components"].values()):
        return [("scan", None, "scan chains are not stitched yet: no scan flop in the layout, "
                 "so chain count, lengths and balance were not checked")]
    block_chains = {}
    if block_def:
        inner, _ = scan_chains.trace(scan_chains.read_def(block_def), {})
        block_chains = {chain["scan_in"]: chain for chain in inner}
    chains, faults = scan_chains.trace(design, block_chains)
    lengths = sorted(chain["length"] for chain in chains)
    limit = TARGETS[level].get("max_chains", len([p for p in design["ports"] if p.startswith("scan_in")]))
    if len(chains) > limit:
        faults.append(f"{len(chains)} chains, at most {limit}")
    if lengths and lengths[-1] > CHAIN_FLOPS:
        faults.append(f"a chain of {lengths[-1]} flops, at most {CHAIN_FLOPS}")
    if lengths and (lengths[-1] - lengths[0]) > CHAIN_SPREAD * lengths[-1]:
        faults.append(f"lengths {lengths[0]} to {lengths[-1]} differ by more than {100 * CHAIN_SPREAD:.0f}%")
    counted = sum(chain["length"] - sum(cell["length"] for cell in chain["cells"] if cell["kind"] == "partition")
                  for chain in chains)
    if counted != own_flops:
        faults.append(f"{counted} of {own_flops} scan flops lie on a chain")
    order = {chain["chain"]: chain_order(chain, design) for chain in chains}
    disordered = sorted((ratio, index) for index, ratio in order.items() if ratio > CHAIN_ORDER_RATIO)
    for ratio, index in disordered[::-1][:3]:
        faults.append(f"chain {index} runs {ratio:.1f} times the nearest-neighbour path, at most {CHAIN_ORDER_RATIO}")
    worst = max(order.values()) if order else 0.0
    figure = (f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, wire at most {worst:.2f} times "
              f"the nearest-neighbour path" if lengths else "no chain traced")
    return [("scan", not faults, figure if not faults else "; ".join(faults[:5]))]


def read_pending(path, level):
    """Open misses: rows floorplan_PART hold for every level, floorplan_LEVEL_PART for one."""
    if not path or not os.path.exists(path):
        return {}
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if not words or not words[0].startswith("floorplan_"):
            continue
        part = words[0][len("floorplan_"):]
        if part.startswith(level + "_"):
            part = part[len(level) + 1:]
        elif any(part.startswith(other + "_") for other in TARGETS):
            continue
        rows[part] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--block-def", help="placed DEF of the partition, for chain lengths at the top")
    parser.add_argument("--settings", default="", help="the flow's settings, as NAME=VALUE words")
    parser.add_argument("--pending", help="the pending list; rows floorplan_PART or floorplan_LEVEL_PART "
                        "keep a miss open")
    args = parser.parse_args()

    sizes, pin_side = read_lef(glob.glob(os.path.join(args.platform, "lef", "*.lef")) + args.lef)
    design = read_def(args.def_file)
    floorplan = read_def(args.floorplan) if args.floorplan else None
    settings = dict(word.split("=", 1) for word in shlex.split(args.settings) if "=" in word)

    results = []
    if args.level == "rpb_partition":
        results += check_outline(args.level, design, sizes, floorplan)
        results += check_macros(design, sizes, pin_side)
    else:
        results += check_channels(design, sizes)
    results += check_pins(design)
    results += check_layers(args.level, design, settings)
    results += check_scan(args.level, args.def_file, args.block_def)

    pending = read_pending(args.pending, args.level)
    failed = open_items = 0
    for part, passed, figure in results:
        verdict = "PASS" if passed else "NOT CHECKED" if passed is None else "FAIL"
        if part in pending:
            if passed:
                verdict = "FAIL"
                figure += "; it passes, so its pending row must go"
            else:
                verdict += " (pending)"
                open_items += 1
        elif not passed:
            failed += 1
        print(f"{verdict:22s} {part:12s} {figure}")
    outcome = "FAIL" if failed else "OPEN" if open_items else "PASS"
    print(f"FLOORPLAN {outcome} {args.level}: {len(results)} parts, {failed} failed, {open_items} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
