// Configuration changes and memory test of a partition.
// After a core reset we wait for the ring's configuration and re-initialize
// with it. A change or a memory test holds every ready low at the next TLP
// boundary and waits for the pass-through to drain, then takes the new value,
// or runs March C- over the ten macros and re-initializes. The fail flags are
// the wrappers' own, which hold from the end of a test to the next start.
module rpb_partition_control (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       configuration_update,
  input  logic [1:0] configuration_request,
  input  logic       mbist_start,
  input  logic       drained,
  input  logic       link_initializing,

  // memory test controller
  input  logic       bist_done,
  input  logic [9:0] bist_fail,
  output logic       bist_start,

  output logic [1:0] configuration,
  output logic       stop,
  output logic       waiting,
  output logic       initializing,
  output logic       reinitialize,
  output logic       memory_test,
  output logic       mbist_done,
  output logic [9:0] mbist_fail
);

  typedef enum logic [2:0] {
    WAITING,
    RUNNING,
    DRAINING,
    TESTING,
    RESTARTING
  } state_t;

  state_t     state;
  logic       test_requested;
  logic       update_requested;
  logic       initializing_seen;

  assign stop = state != RUNNING;
  assign initializing = state == WAITING || state == RESTARTING;
  assign memory_test = test_requested || state == TESTING;
  assign mbist_fail = bist_fail;

  // We ask the ring only once the core is out of reset, so that a write made
  // during the reset reaches us as the one value we start with. The request
  // is a flop because it crosses into the ring domain.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= state == WAITING && !configuration_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAITING;
      test_requested <= 1'b0;
      update_requested <= 1'b0;
      configuration <= '0;
      initializing_seen <= 1'b0;
      bist_start <= 1'b0;
      reinitialize <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      reinitialize <= 1'b0;

      if (configuration_update) begin
        update_requested <= 1'b1;
      end
      if (mbist_start) begin
        test_requested <= 1'b1;
        mbist_done <= 1'b0;
      end

      case (state)
        WAITING: begin
          if (configuration_update) begin
            update_requested <= 1'b0;
            configuration <= configuration_request;
            reinitialize <= 1'b1;
            initializing_seen <= 1'b0;
            state <= RESTARTING;
          end
        end
        RUNNING: begin
          if (test_requested || update_requested) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (drained && test_requested) begin
            test_requested <= mbist_start;
            bist_start <= 1'b1;
            state <= TESTING;
          end else if (drained && update_requested) begin
            // the request holds each transfer's value until the next transfer
            update_requested <= configuration_update;
            configuration <= configuration_request;
            reinitialize <= 1'b1;
            initializing_seen <= 1'b0;
            state <= RESTARTING;
          end
        end
        // A start while we test restarts March C- from its first row, so that
        // done reports the last start's test.
        TESTING: begin
          if (mbist_start) begin
            test_requested <= 1'b0;
            bist_start <= 1'b1;
          end else if (bist_done && !bist_start) begin
            mbist_done <= 1'b1;
            reinitialize <= 1'b1;
            initializing_seen <= 1'b0;
            state <= RESTARTING;
          end
        end
        RESTARTING: begin
          if (link_initializing) begin
            initializing_seen <= 1'b1;
          end else if (initializing_seen) begin
            state <= RUNNING;
          end
        end
        default: state <= RUNNING;
      endcase
    end
  end

endmodule
