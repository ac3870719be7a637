// Scan shift through every chain of a netlist, checked against its chain definitions.
// The depth of each chain in shift cycles and its inversion come from the generated
// scan_chains.svh, and every chain shifts its own pseudo-random pattern at once, so a chain
// that is short, long or crossed with another shows as a mismatch.
`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PERIOD_PS = 10000;
  localparam int MARGIN = 64;
  localparam int LONGEST = max_depth();
  localparam int CYCLES = LONGEST + MARGIN;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  function automatic int max_depth();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (DEPTH[chain] > longest) begin
        longest = DEPTH[chain];
      end
    end
    return longest;
  endfunction

  // All clocks run together at the shift period, as in the shift mode's constraints.
  always #(PERIOD_PS / 2) clk = ~clk;

`ifdef SCAN_TOP_LEVEL
  rpb_top dut (
    .clk         (clk),
    .ring_clk    (clk),
    .tck         (clk),
    .rst_n       (1'b0),
    .ring_rst_n  (1'b0),
    .trst_n      (1'b0),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  rpb_partition dut (
    .clk          (clk),
    .ring_clk     (clk),
    .rst_n        (1'b0),
    .ring_rst_n   (1'b0),
    .partition_id (2'd0),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // one LFSR per chain, each from its own seed
  logic [30:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain * 7919);
    end
  end

  // shift
  // Inputs change in the middle of the low phase and outputs are read just before the rising
  // edge, after the lockup latch at a partition's end has passed the last flop's value.
  initial begin
    int errors;
    int measured;
    errors = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      #(PERIOD_PS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      #(PERIOD_PS / 4 - 100);
      seen[cycle] = scan_out;
    end

    // check
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      inverted = INVERTED[chain];
      measured = find_delay(chain, inverted);
      if (measured < 0) begin
        inverted = !inverted;
        measured = find_delay(chain, inverted);
      end
      if (measured == DEPTH[chain] && inverted == INVERTED[chain]) begin
        $display("chain %0d: %0d cycles deep, %s, data matches", chain, measured,
                 inverted ? "inverted" : "true");
      end else begin
        errors++;
        if (measured < 0) begin
          $display("chain %0d: FAIL, no delay carries the pattern (%0d cycles expected)", chain, DEPTH[chain]);
        end else begin
          $display("chain %0d: FAIL, %0d cycles %s measured, %0d %s expected", chain, measured,
                   inverted ? "inverted" : "true", DEPTH[chain], INVERTED[chain] ? "inverted" : "true");
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d to %0d cycles deep, %0d shifted", CHAINS, min_depth(),
               LONGEST, CYCLES);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

  // The shortest delay from which every bit that comes out is the one sent that many cycles before.
  function automatic int find_delay(int chain, bit inverted);
    for (int delay = 0; delay < CYCLES - MARGIN / 2; delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic int min_depth();
    int shortest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (DEPTH[chain] < shortest) begin
        shortest = DEPTH[chain];
      end
    end
    return shortest;
  endfunction

endmodule
