// Scan shift through every chain of a netlist, checked against its chain definitions.
// Each chain is filled with alternating pairs (0011...) and then carries a single one through
// zeros, so a stuck flop, a lost flop and a doubled flop each show as mismatches. The one enters
// each chain at its own cycle, so two chains of equal depth that are crossed also fail.
`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PERIOD_PS = 10000;
  localparam int LONGEST = max_depth();
  localparam int PAIR_CYCLES = LONGEST + 4;
  localparam int ONE_OFFSET = 3;
  localparam int CYCLES = PAIR_CYCLES + ONE_OFFSET + CHAINS + LONGEST + 8;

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

  function automatic int min_depth();
    int shortest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (DEPTH[chain] < shortest) begin
        shortest = DEPTH[chain];
      end
    end
    return shortest;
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

  // pattern
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < PAIR_CYCLES) begin
      return cycle[1];
    end
    return cycle == PAIR_CYCLES + ONE_OFFSET + chain;
  endfunction

  // The zeros after the single one leave the chain steady, so the last cycle that differs from
  // the steady value is the single bit's, whatever the chain's polarity. -1 if there is none.
  function automatic int lone_bit_cycle(int chain);
    for (int cycle = CYCLES - 2; cycle >= PAIR_CYCLES; cycle--) begin
      if (seen[cycle][chain] !== seen[CYCLES - 1][chain]) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // shift
  // Inputs change in the middle of the low phase and outputs are read just before the rising
  // edge, after the lockup latch at a partition's end has passed the last flop's value.
  initial begin
    int failed;
    failed = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      #(PERIOD_PS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      sent[cycle] = scan_in;
      #(PERIOD_PS / 4 - 100);
      seen[cycle] = scan_out;
    end

    // check
    // Output cycle c carries the bit sent DEPTH cycles before, inverted where the chain is.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int lone_cycle;
      int lone_delay;
      wrong = 0;
      for (int cycle = DEPTH[chain]; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - DEPTH[chain]][chain] ^ INVERTED[chain])) begin
          wrong++;
        end
      end
      lone_cycle = lone_bit_cycle(chain);
      lone_delay = lone_cycle < 0 ? -1 : lone_cycle - (PAIR_CYCLES + ONE_OFFSET + chain);
      if (wrong == 0) begin
        $display("chain %0d: PASS, %0d flops, %0d lockup latches, %0d cycles deep, %s", chain, LENGTH[chain],
                 LATCHES[chain], DEPTH[chain], INVERTED[chain] ? "inverted" : "true");
      end else begin
        failed++;
        $display("chain %0d: FAIL, %0d flops, %0d lockup latches, %0d of %0d bits wrong, single bit after %0d cycles %s, %0d %s expected",
                 chain, LENGTH[chain], LATCHES[chain], wrong, CYCLES - DEPTH[chain], lone_delay,
                 seen[CYCLES - 1][chain] === 1'b1 ? "inverted" : "true", DEPTH[chain],
                 INVERTED[chain] ? "inverted" : "true");
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d to %0d cycles deep, %0d shifted", CHAINS, min_depth(),
               LONGEST, CYCLES);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
