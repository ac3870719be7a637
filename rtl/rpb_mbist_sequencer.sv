// Memory test sequencing of the whole core, started from the TAP.
// The TAP's request level is synchronized and acknowledged back as a level.
// On its rise we lower every DLLP ready, start the four partitions, wait for
// the ack engines to finish their lookups and then run our own controller on
// the eight descriptor macros. Done is held until the next start or a core
// reset. The 48 fail bits are the wrappers' own sticky flags, which settle
// before done rises and are cleared only at a start or a core reset, so the
// TAP samples them once it sees done and we keep no copy.
module rpb_mbist_sequencer (
  input  logic             clk,
  input  logic             reset_n,

  // TAP
  input  logic             request,
  output logic             acknowledge,
  output logic             done,
  output logic [47:0]      fail,

  // core
  output logic             testing,
  input  logic [3:0]       engine_idle,
  output logic             partition_start,
  input  logic [3:0]       partition_done,
  input  logic [3:0][9:0]  partition_fail,

  // descriptor macros
  output logic             controller_start,
  input  logic             controller_done,
  input  logic [7:0]       controller_fail
);

  logic       request_sync;
  logic       draining;
  logic       running;
  logic [3:0] partition_started;
  logic       finished;

  rpb_sync u_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // A partition's done is still high from an earlier test when we start it,
  // so it only counts after it has been seen low.
  assign controller_start = draining && &engine_idle;
  assign finished = running && controller_done && &(partition_started & partition_done);
  assign fail = {controller_fail, partition_fail};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      testing <= 1'b0;
      draining <= 1'b0;
      running <= 1'b0;
      partition_start <= 1'b0;
      partition_started <= 4'd0;
      done <= 1'b0;
    end else begin
      partition_start <= request_sync && !acknowledge;
      partition_started <= (partition_started | ~partition_done) & {4{!partition_start}};

      if (request_sync && !acknowledge) begin
        testing <= 1'b1;
        draining <= 1'b1;
        running <= 1'b0;
        done <= 1'b0;
      end else if (controller_start) begin
        draining <= 1'b0;
        running <= 1'b1;
      end else if (finished) begin
        testing <= 1'b0;
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
