// Sequential and physical ASAP7 cells for netlist simulation, with a 1 ps clock-to-output delay.
// Clock buffers and gates switch in zero time, so the delay keeps a flop from taking
// the value that its neighbour launches on the same edge.
`timescale 1ps/1ps

`define FLOP(name, edge) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge CLK) QN <= #1 ~D; \
endmodule

`define SCAN_FLOP(name, edge) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge CLK) QN <= #1 ~(SE ? SI : D); \
endmodule

`define LATCH(name, open) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK === open) Q <= #1 D; \
endmodule

`define ASYNC_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= #1 1'b1; \
    else if (!SETN) QN <= #1 1'b0; \
    else QN <= #1 ~D; \
endmodule

`define EMPTY(name) \
module name; \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

// flops
`FLOP(DFFHQNx1_ASAP7_75t_L, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_L, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_L, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_L, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_L, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_L, negedge)
`FLOP(DFFHQNx1_ASAP7_75t_SL, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_SL, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_SL, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_SL, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_SL, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_SL, negedge)
`FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge)

// scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_L, negedge)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_SL, negedge)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// latches
`LATCH(DLLx1_ASAP7_75t_L, 1'b0)
`LATCH(DLLx2_ASAP7_75t_L, 1'b0)
`LATCH(DLLx3_ASAP7_75t_L, 1'b0)
`LATCH(DHLx1_ASAP7_75t_L, 1'b1)
`LATCH(DHLx2_ASAP7_75t_L, 1'b1)
`LATCH(DHLx3_ASAP7_75t_L, 1'b1)
`LATCH(DLLx1_ASAP7_75t_SL, 1'b0)
`LATCH(DLLx2_ASAP7_75t_SL, 1'b0)
`LATCH(DLLx3_ASAP7_75t_SL, 1'b0)
`LATCH(DHLx1_ASAP7_75t_SL, 1'b1)
`LATCH(DHLx2_ASAP7_75t_SL, 1'b1)
`LATCH(DHLx3_ASAP7_75t_SL, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)

// flop with asynchronous set and reset
`ASYNC_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`ASYNC_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
`ASYNC_FLOP(DFFASRHQNx1_ASAP7_75t_R)

// clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)

// taps, fill and decoupling
`EMPTY(TAPCELL_ASAP7_75t_L)
`EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_L)
`EMPTY(FILLER_ASAP7_75t_L)
`EMPTY(FILLERxp5_ASAP7_75t_L)
`EMPTY(DECAPx1_ASAP7_75t_L)
`EMPTY(DECAPx2_ASAP7_75t_L)
`EMPTY(DECAPx2b_ASAP7_75t_L)
`EMPTY(DECAPx4_ASAP7_75t_L)
`EMPTY(DECAPx6_ASAP7_75t_L)
`EMPTY(DECAPx10_ASAP7_75t_L)
`EMPTY(TAPCELL_ASAP7_75t_SL)
`EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_SL)
`EMPTY(FILLER_ASAP7_75t_SL)
`EMPTY(FILLERxp5_ASAP7_75t_SL)
`EMPTY(DECAPx1_ASAP7_75t_SL)
`EMPTY(DECAPx2_ASAP7_75t_SL)
`EMPTY(DECAPx2b_ASAP7_75t_SL)
`EMPTY(DECAPx4_ASAP7_75t_SL)
`EMPTY(DECAPx6_ASAP7_75t_SL)
`EMPTY(DECAPx10_ASAP7_75t_SL)
`EMPTY(TAPCELL_ASAP7_75t_R)
`EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_R)
`EMPTY(FILLER_ASAP7_75t_R)
`EMPTY(FILLERxp5_ASAP7_75t_R)
`EMPTY(DECAPx1_ASAP7_75t_R)
`EMPTY(DECAPx2_ASAP7_75t_R)
`EMPTY(DECAPx2b_ASAP7_75t_R)
`EMPTY(DECAPx4_ASAP7_75t_R)
`EMPTY(DECAPx6_ASAP7_75t_R)
`EMPTY(DECAPx10_ASAP7_75t_R)
