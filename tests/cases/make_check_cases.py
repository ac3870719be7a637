#!/usr/bin/env python3
"""Write small inputs that each of the project's own checks must fail on."""

import argparse
import json
import os

# One partition: a flop clocked late through a buffer chain launches into a long chain of SLVT
# inverters, and a flop on the early clock feeds a late one directly.
CHAIN = 300
CLOCK_BUFFERS = 24


def partition_netlist():
    lines = ["module rpb_partition (clk, data_in, data_out);",
             "  input clk;", "  input data_in;", "  output data_out;"]
    wires = [f"chain_{i}" for i in range(CHAIN + 1)] + [f"clock_{i}" for i in range(CLOCK_BUFFERS + 1)]
    lines += [f"  wire {name};" for name in wires + ["short", "unused"]]
    lines.append("  assign clock_0 = clk;")
    for i in range(CLOCK_BUFFERS):
        lines.append(f"  BUFx2_ASAP7_75t_L clock_buffer_{i} (.A(clock_{i}), .Y(clock_{i + 1}));")
    lines.append(f"  DFFHQNx1_ASAP7_75t_L launch (.CLK(clock_{CLOCK_BUFFERS}), .D(data_in), .QN(chain_0));")
    for i in range(CHAIN):
        lines.append(f"  INVx1_ASAP7_75t_SL chain_inverter_{i} (.A(chain_{i}), .Y(chain_{i + 1}));")
    lines.append(f"  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(chain_{CHAIN}), .QN(data_out));")
    lines.append("  DFFHQNx1_ASAP7_75t_L early (.CLK(clk), .D(data_in), .QN(short));")
    lines.append(f"  DFFHQNx1_ASAP7_75t_L late (.CLK(clock_{CLOCK_BUFFERS}), .D(short), .QN(unused));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist():
    lines = ["module rpb_top (clk, data_in, data_out);",
             "  input clk;", "  input data_in;", "  output data_out;",
             "  wire link_0, link_1, link_2;"]
    links = ["data_in", "link_0", "link_1", "link_2", "data_out"]
    for n in range(4):
        lines.append(f"  rpb_partition u_partition{n} (.clk(clk), .data_in({links[n]}), .data_out({links[n + 1]}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design, net):
    return "\n".join([
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "case"', '*PROGRAM "case"',
        '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
        f"*D_NET {net} 1.0", "*CONN", f"*P {net} I", "*CAP", f"1 {net} 1.0", "*END", ""])


SDC = """create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
"""


def crowded_def():
    """A 100 x 100 um core holding five banks, far above the starting utilization."""
    dbu, site_width, site_height = 1000, 54, 270
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rpb_partition ;",
             f"UNITS DISTANCE MICRONS {dbu} ;", "DIEAREA ( 0 0 ) ( 102000 102000 ) ;"]
    rows = 100000 // site_height
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1000 {1000 + row * site_height} {orient} "
                     f"DO {100000 // site_width} BY 1 STEP {site_width} 0 ;")
    lines.append("COMPONENTS 5 ;")
    for bank in range(5):
        lines.append(f"- bank_{bank} fakeram_256x128 + PLACED ( {1000 + bank * 18000} 1000 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--sram-model", required=True, help="the 256x32 macro's simulation model")
    args = parser.parse_args()
    out = args.out_dir
    os.makedirs(os.path.join(out, "sdc"), exist_ok=True)

    files = {
        "rpb_partition.v": partition_netlist(),
        "rpb_top.v": top_netlist(),
        "rpb_partition.spef": spef("rpb_partition", "clk"),
        "rpb_top.spef": spef("rpb_top", "clk"),
        "sdc/rpb_top_func.sdc": SDC,
        "crowded.def": crowded_def(),
    }
    # Sign-off reports: the partition over its share of the drop, the top without figures.
    files["over_limit.json"] = json.dumps({"verdict": "FAIL", "figures": {"power_mw": 80.0, "ir_drop_pct": 0.7}})
    files["no_figures.json"] = json.dumps({"verdict": "FAIL", "figures": {"rtl_simulation_s": 10.0}})
    # The 256x32 macros store bit 0 inverted, so a memory test must fail every one of them.
    model = open(args.sram_model).read()
    faulty = model.replace("memory[addr_in] <= wd_in;", "memory[addr_in] <= wd_in ^ 32'h1;")
    if faulty == model:
        raise SystemExit(f"{args.sram_model}: no write found to plant the fault in")
    files["faulty_fakeram7_256x32.v"] = faulty
    for name, text in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
