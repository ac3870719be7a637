#!/usr/bin/env python3
"""Check the hand-off views of each level against one another: the LEF's pins against the
netlist's ports and the GDS's labels, each corner's Liberty against the LEF, and the timing arcs
of the partition that the top's netlist reads."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture", "mbist")
SUPPLIES = {"VDD", "VSS"}


def expand(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def lef_pins(path, level):
    """Pins of the level's macro with their directions, supplies included."""
    pins, macro, pin = {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == level and words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif macro == level and pin and words[0] == "DIRECTION":
            pins[pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins


def netlist_ports(path, module):
    """Ports of a module in a written netlist, bit by bit, with their directions."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\b", text)
    if not start:
        raise SystemExit(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  body, re.M):
        for name in names.split(","):
            for bit in expand(name.strip().lstrip("\\"), high or None, low or None):
                ports[bit] = direction
    return ports


def instances_of(path, cell):
    """Connections of every instance of a cell in a netlist: {instance: {pin: text}}."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"\n\s*" + re.escape(cell) + r"\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(2)):
            connections[pin] = net.strip()
        found[match.group(1)] = connections
    return found


def liberty(path, cell):
    """Pins of a cell in a Liberty file, with their direction and the timing types of their arcs."""
    pins, depth, cell_depth, pin, bus = {}, 0, None, None, None
    for line in open(path):
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if opened:
            group, name = opened.groups()
            depth += 1
            if group == "cell" and name == cell:
                cell_depth = depth
            elif cell_depth and group == "bus":
                bus = (name, depth)
            elif cell_depth and group == "pin":
                pin = (name if "[" in name or bus is None else f"{bus[0]}[{name}]", depth)
                pins[pin[0]] = {"direction": None, "arcs": set(), "clock": False}
        elif cell_depth and pin and stripped.startswith("direction"):
            pins[pin[0]]["direction"] = stripped.split(":")[1].strip(" ;")
        elif cell_depth and pin and stripped.startswith("timing_type"):
            pins[pin[0]]["arcs"].add(stripped.split(":")[1].strip(" ;"))
        elif cell_depth and pin and re.match(r"clock\s*:\s*true", stripped):
            pins[pin[0]]["clock"] = True
        elif cell_depth and pin and stripped.startswith("related_pin") and not pins[pin[0]]["arcs"]:
            pins[pin[0]]["arcs"].add("combinational")
        closes = stripped.count("}") if not opened else 0
        for _ in range(closes):
            if pin and depth == pin[1]:
                pin = None
            elif bus and depth == bus[1]:
                bus = None
            elif cell_depth and depth == cell_depth:
                cell_depth = None
            depth -= 1
    return pins


def gds_labels(path, level):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(level)
    if cell is None:
        raise SystemExit(f"{path}: no cell {level}")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    return labels


def compare(faults, what, left_name, left, right_name, right):
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    for name, only, other in ((left_name, only_left, right_name), (right_name, only_right, left_name)):
        if only:
            shown = ", ".join(only[:8]) + (f" and {len(only) - 8} more" if len(only) > 8 else "")
            faults.append(f"{what}: {len(only)} in the {name} and not in the {other}: {shown}")
    return not only_left and not only_right


def unloaded_ports(path, module, ports):
    """Input bits that nothing inside the module's netlist connects to."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\b", text)
    body = text[text.index(";", start.end()) + 1:text.index("endmodule", start.end())]
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    used = set(re.findall(r"(?<![\w\\$.])([A-Za-z_]\w*(?:\[\d+\])?)(?=[\s,)}])", body))
    return {bit for bit, direction in ports.items()
            if direction == "input" and bit not in used and bit.split("[")[0] not in used}


def constant(connection):
    return re.fullmatch(r"\{?\s*(\d*'[bhd][0-9a-fA-FxXzZ_]+\s*,?\s*)+\}?", connection) is not None


def check_level(directory, level, faults, block_level=None, block_directory=None):
    base = os.path.join(directory, level, level)
    files = [f"{base}.gds", f"{base}.lef", f"{base}.v", f"{base}_scan_chains.json"]
    files += [f"{base}_{corner}.lib" for corner in CORNERS] + [f"{base}_{corner}.spef" for corner in CORNERS]
    files += [f"{base}_{mode}.sdc" for mode in MODES]
    missing = [path for path in files if not os.path.exists(path)]
    for path in missing:
        faults.append(f"{level}: {path} is missing")
    print(f"{level}: {len(files) - len(missing)} of {len(files)} views present")
    if any(path.endswith((".lef", ".v", ".gds")) for path in missing):
        return

    pins = lef_pins(f"{base}.lef", level)
    signals = {name: direction for name, direction in pins.items() if name not in SUPPLIES}
    ports = netlist_ports(f"{base}.v", level)
    if not pins:
        faults.append(f"{level}: the LEF has no macro {level}")
    same = compare(faults, f"{level} pins", "LEF", signals, "netlist", ports)
    turned = sorted(name for name in set(signals) & set(ports) if signals[name] != ports[name])
    for name in turned[:8]:
        faults.append(f"{level} pin {name}: {signals[name]} in the LEF, {ports[name]} in the netlist")
    print(f"{level}: LEF against netlist, {len(signals)} signal pins and {len(ports)} ports"
          f"{', the same with the same directions' if same and not turned else ', MISMATCH'}")

    labels = gds_labels(f"{base}.gds", level)
    same = compare(faults, f"{level} pins", "LEF", pins, "GDS labels", labels)
    print(f"{level}: LEF against GDS, {len(pins)} pins and {len(labels)} labels{', the same' if same else ', MISMATCH'}")

    for corner in CORNERS:
        path = f"{base}_{corner}.lib"
        if not os.path.exists(path):
            continue
        library = liberty(path, level)
        same = compare(faults, f"{level} {corner} Liberty", "LEF", signals, "Liberty", library)
        turned = sorted(name for name in set(signals) & set(library) if library[name]["direction"] != signals[name])
        for name in turned[:8]:
            faults.append(f"{level} {corner} pin {name}: {signals[name]} in the LEF, "
                          f"{library[name]['direction']} in the Liberty")
        print(f"{level}: {corner} Liberty against LEF, {len(library)} pins"
              f"{', the same with the same directions' if same and not turned else ', MISMATCH'}")

    # arcs of the partition that the top reads
    if block_level:
        block_base = os.path.join(block_directory, block_level, block_level)
        instances = instances_of(f"{base}.v", block_level)
        if not instances:
            faults.append(f"{level}: the netlist has no instance of {block_level}")
        block_ports = netlist_ports(f"{block_base}.v", block_level)
        unloaded = unloaded_ports(f"{block_base}.v", block_level, block_ports)
        read = set()
        for connections in instances.values():
            for pin, connection in connections.items():
                if connection and not constant(connection):
                    read |= {bit for bit in block_ports if bit == pin or bit.startswith(pin + "[")}
        for corner in CORNERS:
            path = f"{block_base}_{corner}.lib"
            if not os.path.exists(path):
                continue
            library = liberty(path, block_level)
            unread = []
            for bit in sorted(read):
                pin = library.get(bit)
                if pin is None:
                    unread.append(f"{bit} (no pin)")
                elif pin["clock"] or (bit in unloaded and not pin["arcs"]):
                    continue
                elif block_ports[bit] == "input" and not any(arc.startswith(("setup", "hold")) or arc == "combinational"
                                                            for arc in pin["arcs"]):
                    unread.append(f"{bit} (no setup or hold arc)")
                elif block_ports[bit] == "output" and not pin["arcs"]:
                    unread.append(f"{bit} (no arc)")
            for name in unread[:8]:
                faults.append(f"{level} reads {block_level} pin {name} in the {corner} Liberty")
            if len(unread) > 8:
                faults.append(f"{level}: {len(unread) - 8} more {block_level} pins without arcs in the {corner} Liberty")
            print(f"{level}: {len(instances)} instances of {block_level} read {len(read)} of its pin bits, "
                  f"{len(read) - len(unread)} with arcs in the {corner} Liberty or without a load inside")
        if unloaded:
            print(f"{level}: {block_level} leaves {len(unloaded)} inputs without a load, so they need no arc: "
                  f"{', '.join(sorted(unloaded))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder, one subfolder a level")
    parser.add_argument("--level", action="append", default=None,
                        help="levels to check (rpb_partition and rpb_top by default)")
    args = parser.parse_args()

    levels = args.level or ["rpb_partition", "rpb_top"]
    faults = []
    for level in levels:
        if level == "rpb_top":
            check_level(args.dir, level, faults, block_level="rpb_partition", block_directory=args.dir)
        else:
            check_level(args.dir, level, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"hand-off check failed: {len(faults)} mismatches")
        return 1
    print(f"hand-off check passed: {', '.join(levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
