#!/usr/bin/env python3
"""Derive a level's outline and macro places from its netlist and write them as floorplan Tcl."""

import argparse
import glob
import math
import os
import re

ROW = 0.27
SITE = 0.054
# macro corners on rows and on the M4 and M5 tracks, so the fakeram pins land on track
MACRO_STEP_Y = 2.16
MACRO_STEP_X = 0.432
BANK = (16.72, 84.0)
LINK = (8.36, 42.0)


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    return sizes


def count_cells(netlist, sizes):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    cells = {}
    for line in open(netlist):
        match = instance.match(line)
        if match and match.group(1) in sizes:
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def partition_plan(cell_area, macro_area, utilization, margin, ingress_weight, ingress_region, outline=None):
    """Macro places are absolute, so they stay on rows and tracks whatever the margin."""
    # outline twice as wide as tall at the starting utilization
    core_area = (cell_area + macro_area) / utilization
    height = math.ceil(math.sqrt(core_area / 2.0) / MACRO_STEP_Y) * MACRO_STEP_Y
    width = math.ceil(2.0 * height / MACRO_STEP_X) * MACRO_STEP_X
    if outline:
        width, height = outline

    # spare width by weight: egress column 1, bank channels 1.5, centre channel 2, and the
    # ingress column as given, since its fan-out must turn round bank 0 to reach the east
    macros_width = 8 * BANK[0] + 2 * LINK[0]
    weights = {"ingress": ingress_weight, "egress": 1.0, "bank": 1.5, "centre": 2.0}
    spare = width - macros_width
    unit = spare / (weights["ingress"] + weights["egress"] + 4 * weights["bank"] + weights["centre"])
    column = {name: unit * weight for name, weight in weights.items()}

    row_y = snap(margin + (height - BANK[1]) / 2.0, MACRO_STEP_Y)
    link_y = snap(margin + (height - LINK[1]) / 2.0, MACRO_STEP_Y)
    macros = []
    x = margin + column["ingress"]
    for pair, kind in enumerate(["bank", "bank", "centre", "bank", "bank"]):
        size, y = (LINK, link_y) if kind == "centre" else (BANK, row_y)
        west = snap_up(x, MACRO_STEP_X)
        east = snap_up(west + size[0] + column[kind], MACRO_STEP_X)
        x = east + size[0]
        macros.append((kind, pair, west, y, "MY"))
        macros.append((kind, pair, east, y, "R0"))
    column["egress"] = margin + width - x
    # The ingress registers may keep to the west part of their column, leaving the rest beside
    # bank 0 to the wires that turn round it.
    region = column["ingress"] if ingress_region <= 0 else min(ingress_region, column["ingress"])
    return {
        "width": width, "height": height, "margin": margin, "core_area": core_area,
        "column": column, "macros": macros, "row_y": row_y, "ingress_region": region,
    }


def write_partition(plan, out):
    width, height, margin = plan["width"], plan["height"], plan["margin"]
    lines = []
    lines.append("# outline")
    lines.append(f"initialize_floorplan -die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}} "
                 f"-core_area {{{margin:.3f} {margin:.3f} {width + margin:.3f} {height + margin:.3f}}} "
                 f"-site asap7sc7p5t")
    lines.append("")
    lines.append("# macros, by master and by index in their path")
    lines.append("set banks [lsort -dictionary [macros_of fakeram_256x128]]")
    lines.append("set links [lsort -dictionary [macros_of fakeram7_256x32]]")
    bank = 0
    link = 0
    for kind, pair, x, y, orient in plan["macros"]:
        if kind == "centre":
            name = f"[lindex $links {link}]"
            link += 1
        else:
            name = f"[lindex $banks {bank}]"
            bank += 1
        lines.append(f"place_macro -macro_name {name} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient} -exact")
    lines.append("")
    ingress = plan["ingress_region"]
    egress = plan["column"]["egress"]
    lines.append("# edge columns for the port registers")
    lines.append(f"register_column ingress_column {{{margin:.3f} {margin:.3f} {margin + ingress:.3f} "
                 f"{margin + height:.3f}}} $ingress_registers")
    lines.append(f"register_column egress_column {{{margin + width - egress:.3f} {margin:.3f} "
                 f"{margin + width:.3f} {margin + height:.3f}}} $egress_registers")
    open(out, "w").write("\n".join(lines) + "\n")


def read_block_size(lef, name):
    text = open(lef).read()
    block = text[text.index(f"MACRO {name}"):]
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
    return float(match.group(1)), float(match.group(2))


def top_plan(cell_area, macro_area, block, margin, south, strip, channel):
    """Four partitions in a column over the shared logic, with port strips at both edges."""
    # block corners on the M4 to M7 tracks, so the partition's pins land on the top's tracks
    step = 0.192
    block_width, block_height = block
    west = snap_up(margin + strip, step)
    blocks = []
    y = snap_up(margin + south, step)
    for index in range(4):
        blocks.append((index, west, y))
        y = snap_up(y + block_height + channel, step)
    height = math.ceil((y - channel - margin) / ROW) * ROW
    width = math.ceil((west + block_width + strip - margin) / SITE) * SITE
    free = width * height - 4 * block_width * block_height
    return {
        "width": width, "height": height, "margin": margin, "blocks": blocks, "block": block,
        "south": south, "strip": strip, "channel": channel,
        "south_utilization": (cell_area + macro_area) / (width * south),
        "free_area": free,
    }


def write_top(plan, out):
    width, height, margin = plan["width"], plan["height"], plan["margin"]
    block_width, block_height = plan["block"]
    lines = ["# outline"]
    lines.append(f"initialize_floorplan -die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}} "
                 f"-core_area {{{margin:.3f} {margin:.3f} {width + margin:.3f} {height + margin:.3f}}} "
                 f"-site asap7sc7p5t")
    lines.append("")
    lines.append("# partitions, 0 at the south, all in one orientation")
    lines.append("set partitions [lsort -dictionary [macros_of rpb_partition]]")
    for index, x, y in plan["blocks"]:
        lines.append(f"place_macro -macro_name [lindex $partitions {index}] -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation R0 -exact")
    lines.append("")
    # descriptor macros in mirrored pairs across the middle of the south region, pins facing
    lines.append("# descriptor macros, one mirrored pair for each partition")
    lines.append("set descriptors [lsort -dictionary [macros_of fakeram7_256x32]]")
    pair_gap = 12.096
    pair_width = 2 * LINK[0] + pair_gap
    spacing = 4.32
    total = 4 * pair_width + 3 * spacing
    x = snap_up(margin + (width - total) / 2.0, MACRO_STEP_X)
    y = snap(margin + (plan["south"] - LINK[1]) / 2.0, MACRO_STEP_Y)
    for pair in range(4):
        east = snap_up(x + LINK[0] + pair_gap, MACRO_STEP_X)
        lines.append(f"place_macro -macro_name [lindex $descriptors {2 * pair}] -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation MY -exact")
        lines.append(f"place_macro -macro_name [lindex $descriptors {2 * pair + 1}] "
                     f"-location {{{east:.3f} {y:.3f}}} -orientation R0 -exact")
        x = snap_up(east + LINK[0] + spacing, MACRO_STEP_X)
    lines.append("")
    lines.append("# The channels between partitions carry wires only.")
    for (_, x0, y0), (_, x1, y1) in zip(plan["blocks"], plan["blocks"][1:]):
        lines.append(f"channel_blockage {{{margin:.3f} {y0 + block_height:.3f} {width + margin:.3f} {y1:.3f}}}")
    lines.append("")
    lines.append("# The port strips beside the partitions carry about 2,000 port wires each, so global")
    lines.append("# placement keeps logic out of them and only the port buffers are legalized there.")
    for _, x, y in plan["blocks"]:
        lines.append(f"strip_blockage {{{margin:.3f} {y:.3f} {x:.3f} {y + block_height:.3f}}}")
        lines.append(f"strip_blockage {{{x + block_width:.3f} {y:.3f} {width + margin:.3f} {y + block_height:.3f}}}")
    lines.append("")
    lines.append("# port pin windows beside each partition")
    for index, x, y in plan["blocks"]:
        lines.append(f"set partition_span({index}) {{{y:.3f} {y + block_height:.3f}}}")
    open(out, "w").write("\n".join(lines) + "\n")


def write_top_derivation(plan, cells, cell_area, macro_area, out):
    block_width, block_height = plan["block"]
    lines = [
        f"standard cells        {sum(n for m, n in cells.items() if not m.startswith('fakeram'))}",
        f"standard cell area    {cell_area:.1f} um2",
        f"descriptor macros     {macro_area:.1f} um2",
        f"partition             {block_width:.3f} x {block_height:.3f} um",
        f"core                  {plan['width']:.3f} x {plan['height']:.3f} um",
        f"south region          {plan['south']:.2f} um, utilization {plan['south_utilization']:.3f}",
        f"port strips           {plan['strip']:.2f} um",
        f"channels              " + ", ".join(
            f"{b[2] - a[2] - block_height:.3f} um" for a, b in zip(plan["blocks"], plan["blocks"][1:])),
    ]
    for index, x, y in plan["blocks"]:
        lines.append(f"partition {index} at {x:.3f} {y:.3f} R0")
    open(out, "w").write("\n".join(lines) + "\n")


def write_derivation(plan, cells, sizes, cell_area, macro_area, utilization, out):
    lines = [
        f"standard cells        {sum(n for m, n in cells.items() if not m.startswith('fakeram'))}",
        f"standard cell area    {cell_area:.1f} um2",
        f"macro area            {macro_area:.1f} um2",
        f"utilization           {utilization:.2f}",
        f"core area needed      {plan['core_area']:.1f} um2",
        f"core                  {plan['width']:.3f} x {plan['height']:.3f} um",
        f"core area             {plan['width'] * plan['height']:.1f} um2",
        f"utilization reached   {(cell_area + macro_area) / (plan['width'] * plan['height']):.3f}",
        "columns and channels  " + ", ".join(f"{k} {v:.2f} um" for k, v in plan["column"].items()),
        f"ingress region        {plan['ingress_region']:.2f} um",
    ]
    for kind, pair, x, y, orient in plan["macros"]:
        lines.append(f"macro {kind:7s} pair {pair} at {x:8.3f} {y:7.3f} {orient}")
    open(out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--block-lef", help="the partition's abstract, for the top")
    parser.add_argument("--south", type=float, default=60.48)
    parser.add_argument("--strip", type=float, default=8.64)
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--ingress-weight", type=float, default=1.0)
    parser.add_argument("--ingress-region", type=float, default=0.0,
                        help="width of the ingress registers' region in um; 0 for the whole column")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the partition's outline as frozen, in place of the one derived")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--derivation", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    cells = count_cells(args.netlist, sizes)
    macro_area = sum(sizes[m] * n for m, n in cells.items() if m.startswith("fakeram"))
    # The floorplan swaps every flop for its scan twin, so the outline is sized for the twins.
    def placed_master(name):
        match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", name)
        return f"SDF{match[1]}x{match[2]}_{match[3]}" if match else name
    cell_area = sum(sizes.get(placed_master(m), sizes[m]) * n for m, n in cells.items() if not m.startswith("fakeram"))
    if args.level == "top":
        block = read_block_size(args.block_lef, "rpb_partition")
        plan = top_plan(cell_area, macro_area, block, args.margin, args.south, args.strip, args.channel)
        write_top(plan, args.tcl)
        write_top_derivation(plan, cells, cell_area, macro_area, args.derivation)
        return
    plan = partition_plan(cell_area, macro_area, args.utilization, args.margin, args.ingress_weight,
                          args.ingress_region, args.outline)
    write_partition(plan, args.tcl)
    write_derivation(plan, cells, sizes, cell_area, macro_area, args.utilization, args.derivation)


if __name__ == "__main__":
    main()
