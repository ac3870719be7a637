// Self-checking bench of the top's ring node, its registers and their
// crossings into the core, with each clock and reset driven on its own.
`timescale 1ns/1ps

module rpb_top_registers_tb;

  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
  end

  always #0.5 clk = ~clk;
  always #5.3 ring_clk = ~ring_clk;

  logic             rst_n;
  logic             ring_rst_n;
  logic             reset_early_n;
  logic             reset_n;
  logic             ring_reset_early_n;
  logic             ring_reset_n;
  logic             ring_in_valid;
  logic             ring_in_ready;
  logic [31:0]      ring_in_data;
  logic             ring_out_valid;
  logic [31:0]      ring_out_data;
  logic [15:0]      replay_timeout;
  logic [3:0][15:0] dllp_dropped;

  rpb_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_early_n (reset_early_n),
    .reset_n       (reset_n)
  );

  rpb_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .reset_in_n    (ring_rst_n),
    .reset_early_n (ring_reset_early_n),
    .reset_n       (ring_reset_n)
  );

  rpb_top_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_reset_early_n (ring_reset_early_n),
    .ring_reset_n       (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .reset_n            (reset_n),
    .replay_timeout     (replay_timeout),
    .dllp_dropped       (dllp_dropped)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Frames leave in order, so each answer is matched against a queue.
  logic [31:0] answers[$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      answers.push_back(ring_out_data);
    end
  end

  task automatic send(input logic [31:0] frame);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    do begin
      @(posedge ring_clk);
    end while (!ring_in_ready);
    #1 ring_in_valid = 1'b0;
  endtask

  function automatic logic [31:0] frame_of(input bit read, input logic [2:0] node, input logic [3:0] register, input logic [15:0] value);
    return {read, node, register, 8'd0, value};
  endfunction

  task automatic expect_answer(input logic [31:0] frame, input string what);
    repeat (4) @(posedge ring_clk);
    #1;
    if (answers.size() == 0) begin
      check(1'b0, {what, ": no frame out"});
    end else begin
      logic [31:0] answer;
      answer = answers.pop_front();
      check(answer == frame, $sformatf("%s (%h, expected %h)", what, answer, frame));
    end
  endtask

  time write_time;
  time change_time;
  int  accepted;

  logic [15:0] timeout_seen;

  always @(posedge clk) begin
    timeout_seen <= replay_timeout;
    if (timeout_seen != replay_timeout) begin
      change_time <= $time;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      accepted <= accepted + 1;
    end
  end

  // Two core resets close together, pins moved on the falling edge of clk.
  // The core must end up with the ring's value, whatever the gap and the
  // phase of ring_clk.
  int worst_latency = 0;

  task automatic double_reset(input int first_low, input int gap, input int second_low, input logic [15:0] value);
    time released;
    send(frame_of(0, 0, 0, value));
    repeat (4) @(posedge ring_clk);
    #((gap * 7 + first_low) % 11);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (first_low) @(negedge clk);
    rst_n = 1'b1;
    repeat (gap) @(negedge clk);
    rst_n = 1'b0;
    repeat (second_low) @(negedge clk);
    rst_n = 1'b1;
    wait (reset_n);
    released = $time;
    for (int waited = 0; waited < 300 && replay_timeout != value; waited++) begin
      @(posedge clk);
    end
    check(replay_timeout == value, $sformatf("REPLAY_TIMEOUT %0d after resets of %0d, %0d and %0d cycles (core has %0d)",
                                             value, first_low, gap, second_low, replay_timeout));
    check($time - released <= 53, $sformatf("copy within five ring cycles of the release (%0t)", $time - released));
    if (int'(($time - released) / 1ns) > worst_latency) begin
      worst_latency = int'(($time - released) / 1ns);
    end
    #50;
    check(replay_timeout == value, "REPLAY_TIMEOUT stays after the copy");
  endtask

  // A write that lands while the core is in reset, released at a sweep of times after it
  task automatic write_in_reset(input int release_after, input logic [15:0] value);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    send(frame_of(0, 0, 0, value));
    repeat (release_after) @(negedge clk);
    rst_n = 1'b1;
    wait (reset_n);
    for (int waited = 0; waited < 300 && replay_timeout != value; waited++) begin
      @(posedge clk);
    end
    check(replay_timeout == value, $sformatf("REPLAY_TIMEOUT %0d written in reset, released %0d cycles later (core has %0d)",
                                             value, release_after, replay_timeout));
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    dllp_dropped = {16'd4, 16'd3, 16'd2, 16'd1};
    accepted = 0;
    #60;
    check(!ring_in_ready, "ring ready low in reset");
    check(!reset_early_n && !reset_n, "core reset stages low in reset");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #100;
    check(replay_timeout == 16'd3000, "REPLAY_TIMEOUT reset value in the core");

    // reads
    send(frame_of(1, 0, 1, 0));
    expect_answer(frame_of(1, 0, 1, 16'h5250), "IDENTITY");
    send(frame_of(1, 0, 0, 0));
    expect_answer(frame_of(1, 0, 0, 3000), "REPLAY_TIMEOUT reset value");
    send(frame_of(1, 0, 6, 0));
    expect_answer(frame_of(1, 0, 6, 3), "DLLP_DROPPED of group 2");
    send(frame_of(1, 0, 2, 16'h1234));
    expect_answer(frame_of(1, 0, 2, 16'h1234), "unlisted register passes unchanged");
    send(frame_of(1, 3, 0, 16'h0042));
    expect_answer(frame_of(1, 3, 0, 16'h0042), "frame for another node passes unchanged");

    // a write, a read right behind it, and the copy in the core
    ring_in_valid = 1'b1;
    ring_in_data = frame_of(0, 0, 0, 40);
    @(posedge ring_clk);
    write_time = $time;
    #1 ring_in_data = frame_of(1, 0, 0, 0);
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    check(answers.size() == 2, "write and read both leave");
    if (answers.size() == 2) begin
      check(answers[0] == frame_of(0, 0, 0, 40), "write leaves unchanged");
      check(answers[1] == frame_of(1, 0, 0, 40), "read right behind a write sees it");
    end
    answers.delete();
    check(replay_timeout == 16'd40, "core follows the write");
    check(change_time - write_time < 30, $sformatf("core copy within a few cycles (%0t)", change_time - write_time));

    // counters move and are seen in the ring
    dllp_dropped[0] = 16'hFFFF;
    #200;
    send(frame_of(1, 0, 4, 0));
    expect_answer(frame_of(1, 0, 4, 16'hFFFF), "DLLP_DROPPED follows the core");

    // ring reset alone: the core keeps the timeout
    ring_rst_n = 1'b0;
    #50;
    check(!ring_in_ready, "ring ready low in ring reset");
    ring_rst_n = 1'b1;
    #200;
    check(replay_timeout == 16'd40, "core keeps the timeout over a ring reset");
    send(frame_of(1, 0, 0, 0));
    expect_answer(frame_of(1, 0, 0, 3000), "ring register back to its reset value");

    // core reset alone: the core takes the ring's value again
    send(frame_of(0, 0, 0, 77));
    expect_answer(frame_of(0, 0, 0, 77), "second write");
    #100;
    check(replay_timeout == 16'd77, "core follows the second write");
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    #200;
    check(replay_timeout == 16'd77, "core takes the ring's value after a core reset");

    // a frame offered across a ring reset is taken in the first cycle of ready
    ring_rst_n = 1'b0;
    #40;
    answers.delete();
    accepted = 0;
    ring_in_valid = 1'b1;
    ring_in_data = frame_of(1, 0, 1, 0);
    #50;
    check(accepted == 0, "no frame taken in ring reset");
    ring_rst_n = 1'b1;
    wait (accepted == 1);
    #1 ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1;
    check(answers.size() == 1 && answers[0] == frame_of(1, 0, 1, 16'h5250), "first frame after a ring reset is answered");
    answers.delete();

    // core resets in quick succession
    begin
      int trials;
      trials = 0;
      for (int gap = 2; gap <= 170; gap++) begin
        for (int first_low = 4; first_low <= 8; first_low++) begin
          for (int second_low = 4; second_low <= 8; second_low += 2) begin
            double_reset(first_low, gap, second_low, 16'(100 + trials % 900));
            trials++;
          end
        end
      end
      $display("double core reset: %0d trials, slowest copy %0d ns after the core left its second reset", trials, worst_latency);
    end

    // REPLAY_TIMEOUT written during one core reset
    for (int release_after = 0; release_after <= 40; release_after++) begin
      write_in_reset(release_after, 16'(2000 + release_after));
    end

    if (errors == 0) begin
      $display("rpb_top_registers_tb PASS");
    end else begin
      $display("rpb_top_registers_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("rpb_top_registers_tb FAIL (watchdog)");
    $finish;
  end

endmodule
