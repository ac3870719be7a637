#!/usr/bin/env python3
"""Write a small placed partition DEF that breaks every floorplan and scan target once."""

import sys

DBU = 1000
SITE = 54
ROW = 270


def um(value):
    return int(round(value * DBU))


def main(path):
    # square outline with little logic in it: outline and utilization
    die = 60.0
    rows = int((die - 2.16) / 0.27)
    sites = int((die - 2.16) / 0.054)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rpb_partition ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {um(die)} {um(die)} ) ;"]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + row * ROW} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")

    # two link RAMs with their pins on the same side, and a flop in the keep-out of one
    components = [
        ("u_link0", "fakeram7_256x32", 10.044, 8.64, "N"),
        ("u_link1", "fakeram7_256x32", 30.024, 8.64, "N"),
        ("u_stray", "DFFHQNx1_ASAP7_75t_L", 18.684, 20.25, "N"),
    ]

    # two chains of unequal length: scan_in[0] through three flops, scan_in[1] through one
    flops = ["u_scan0", "u_scan1", "u_scan2", "u_scan3"]
    for index, name in enumerate(flops):
        components.append((name, "SDFHx1_ASAP7_75t_L", 45.036 + 1.08 * index, 40.5, "N"))
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    # an ingress pin on the east edge, a clock pin on M7
    pins = [
        ("ingress_valid[0]", "INPUT", "M4", die - 0.034, 30.0),
        ("egress_valid[0]", "OUTPUT", "M4", die - 0.034, 32.0),
        ("clk", "INPUT", "M7", 20.0, 0.042),
        ("scan_in[0]", "INPUT", "M5", 40.0, 0.042),
        ("scan_in[1]", "INPUT", "M5", 42.0, 0.042),
        ("scan_out[0]", "OUTPUT", "M5", 44.0, 0.042),
        ("scan_out[1]", "OUTPUT", "M5", 46.0, 0.042),
    ]
    lines.append(f"PINS {len(pins) + 2} ;")
    for name, direction, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -42 ) ( 12 42 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER M6 ( -28000 -144 ) ( 28000 144 ) + FIXED ( 30000 {um(die) - 1000} ) N ;")
    lines.append("END PINS")

    nets = [
        ("scan_in[0]", [("PIN", "scan_in[0]"), ("u_scan0", "SI")]),
        ("chain_0_1", [("u_scan0", "QN"), ("u_scan1", "SI")]),
        ("chain_1_2", [("u_scan1", "QN"), ("u_scan2", "SI")]),
        ("chain_2_end", [("u_scan2", "QN"), ("PIN", "scan_out[0]")]),
        ("scan_in[1]", [("PIN", "scan_in[1]"), ("u_scan3", "SI")]),
        ("chain_3_end", [("u_scan3", "QN"), ("PIN", "scan_out[1]")]),
    ]
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        pins_text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {name} {pins_text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
