// Register ring master

  localparam logic [31:0] IDENTITY_READ = 32'h8100_0000;
  localparam int RING_LATENCY = 7;

  int ring_request_frame [$];
  int ring_request_number [$];
  int ring_expect_frame [$];
  int ring_expect_number [$];
  int ring_expect_cycle [$];
  int ring_result [256];
  bit ring_done [256];
  logic ring_next_valid = 1'b0;
  logic [31:0] ring_next_data = '0;
  int ring_issued = 0;
  int ring_driven_number = -2;
  bit ring_flood = 1'b0;
  // The ring starts in reset, and its outputs are unknown until the reset has passed the
  // synchronizer on ring_clk (three ring cycles, where the core's RESET_ENTRY counts core
  // cycles): frames seen before the first release are not judged.
  bit ring_lost = 1'b1;
  int ring_cycle = 0;
  int ring_frames_out = 0;
  logic ring_rst_n_want = 1'b0;
  int ring_block_from = FOREVER;
  int ring_block_until = 0;
  int ring_high_from = FOREVER;
  int ring_first_take = -1;
  int ring_ready_rise = -1;
  bit ring_checks_on = 1'b0;

  always @(posedge ring_clk) begin
    int frame;
    int number;
    int taken_at;
    ring_cycle++;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace ring %0d: in %b%b %h out %b %h", ring_cycle, ring_in_valid, ring_in_ready, ring_in_data,
               ring_out_valid, ring_out_data);

    // frame taken
    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
      if (ring_cycle >= ring_block_from && ring_cycle < ring_block_until)
        report_error("ring frame taken while the ring is in reset (Resets of one domain)");
      if (ring_first_take < 0)
        ring_first_take = ring_cycle;
      ring_expect_frame.push_back(int'(ring_in_data));
      ring_expect_number.push_back(ring_driven_number);
      ring_expect_cycle.push_back(ring_cycle);
      if (ring_driven_number >= 0) begin
        void'(ring_request_frame.pop_front());
        void'(ring_request_number.pop_front());
      end
    end

    if (ring_ready_rise < 0 && ring_cycle >= ring_high_from && ring_in_ready === 1'b1)
      ring_ready_rise = ring_cycle;
    if (ring_checks_on && ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)))
      report_error("ring ready or valid unknown");
    // Written as a difference because ring_high_from is FOREVER in reset, where a sum would wrap.
    if (ring_checks_on && ring_cycle - ring_high_from >= 4 && ring_in_ready !== 1'b1)
      report_error("ring_in_ready low while the ring is out of reset (Register ring)");
    if (ring_cycle >= ring_block_from && ring_cycle < ring_block_until && ring_in_ready !== 1'b0)
      report_error("ring_in_ready high while the ring is in reset (Resets of one domain)");

    // frame out
    if (ring_out_valid === 1'b1 && ring_cycle > RESET_ENTRY) begin
      ring_frames_out++;
      if (ring_expect_frame.size() == 0) begin
        if (!ring_lost)
          report_error($sformatf("ring frame %h out with none in flight (Register ring)", ring_out_data));
      end
      else begin
        frame = ring_expect_frame.pop_front();
        number = ring_expect_number.pop_front();
        taken_at = ring_expect_cycle.pop_front();
        if (!ring_lost) begin
          if (ring_cycle - taken_at != RING_LATENCY)
            report_error($sformatf("ring frame %h out %0d ring cycles after it was taken, expected %0d (Register ring)",
                                   frame, ring_cycle - taken_at, RING_LATENCY));
          if (frame[31] ? (ring_out_data[31:16] !== frame[31:16]) : (ring_out_data !== frame))
            report_error($sformatf("ring frame %h came out as %h (Register ring)", frame, ring_out_data));
          if (frame == IDENTITY_READ && ring_out_data[15:0] !== 16'h5250)
            report_error($sformatf("IDENTITY read %h, expected 5250 (Register ring)", ring_out_data[15:0]));
        end
        if (number >= 0) begin
          ring_result[number % 256] = int'(ring_out_data);
          ring_done[number % 256] = 1'b1;
        end
      end
    end

    // next frame
    if (ring_request_frame.size() > 0) begin
      ring_next_valid = 1'b1;
      ring_next_data = ring_request_frame[0];
      ring_driven_number = ring_request_number[0];
    end
    else if (ring_flood) begin
      ring_next_valid = 1'b1;
      ring_next_data = IDENTITY_READ;
      ring_driven_number = -1;
    end
    else begin
      ring_next_valid = 1'b0;
      ring_driven_number = -2;
    end
  end

  always @(negedge ring_clk) begin
    ring_in_ready = pin_ring_in_ready;
    ring_out_valid = pin_ring_out_valid;
    ring_out_data = pin_ring_out_data;
    ring_in_valid = ring_next_valid;
    ring_in_data = ring_next_data;

    // reset pin; frames in flight across a ring reset are lost
    // Seen here rather than at the rising edge, where the test task may move ring_rst_n_want
    // after the rising-edge block has run.
    if (ring_rst_n_want != ring_rst_n) begin
      if (!ring_rst_n_want) begin
        ring_block_from = ring_cycle + 4;
        ring_block_until = FOREVER;
        ring_high_from = FOREVER;
        ring_lost = 1'b1;
      end
      else begin
        ring_block_until = ring_cycle + 1;
        ring_high_from = ring_cycle + 1;
        ring_expect_frame.delete();
        ring_expect_number.delete();
        ring_expect_cycle.delete();
        ring_lost = 1'b0;
        ring_first_take = -1;
        ring_ready_rise = -1;
      end
    end
    ring_rst_n = ring_rst_n_want;
  end

  task automatic ring_access(input logic [31:0] frame, output logic [31:0] answer);
    int number;
    int waited;
    number = ring_issued;
    ring_issued++;
    ring_done[number % 256] = 1'b0;
    ring_request_frame.push_back(int'(frame));
    ring_request_number.push_back(number);
    waited = 0;
    while (!ring_done[number % 256]) begin
      if (waited == 400) begin
        report_error($sformatf("ring frame %h did not come back (Register ring)", frame));
        answer = '0;
        return;
      end
      @(posedge ring_clk);
      waited++;
    end
    answer = 32'(ring_result[number % 256]);
  endtask

  task automatic ring_write(input int node, input int register, input int value);
    logic [31:0] answer;
    ring_access({1'b0, 3'(node), 4'(register), 8'h00, 16'(value)}, answer);
    if (node == 0 && register == 0) begin
      wait_cycles(8);
      replay_timeout = value;
    end
  endtask

  task automatic ring_read(input int node, input int register, output int value);
    logic [31:0] answer;
    ring_access({1'b1, 3'(node), 4'(register), 8'h00, 16'h0000}, answer);
    value = int'(answer[15:0]);
  endtask

  task automatic ring_expect(input int node, input int register, input int expected, input string what);
    int value;
    ring_read(node, register, value);
    if (value != expected)
      report_error($sformatf("%s reads %0d (0x%h), expected %0d (Register ring)", what, value, 16'(value), expected));
  endtask

  // read-only values may be sixteen ring cycles old, so wait that long first
  task automatic ring_expect_settled(input int node, input int register, input int expected, input string what);
    repeat (18) @(posedge ring_clk);
    ring_expect(node, register, expected, what);
  endtask
