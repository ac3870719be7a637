module rpb_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // partition 0: TLP ingress, west
  input  logic [7:0]   ingress0_valid,
  output logic [7:0]   ingress0_ready,
  input  logic [511:0] ingress0_data,
  input  logic [23:0]  ingress0_port,
  input  logic [7:0]   ingress0_first,
  input  logic [7:0]   ingress0_last,

  // partition 1: TLP ingress, west
  input  logic [7:0]   ingress1_valid,
  output logic [7:0]   ingress1_ready,
  input  logic [511:0] ingress1_data,
  input  logic [23:0]  ingress1_port,
  input  logic [7:0]   ingress1_first,
  input  logic [7:0]   ingress1_last,

  // partition 2: TLP ingress, west
  input  logic [7:0]   ingress2_valid,
  output logic [7:0]   ingress2_ready,
  input  logic [511:0] ingress2_data,
  input  logic [23:0]  ingress2_port,
  input  logic [7:0]   ingress2_first,
  input  logic [7:0]   ingress2_last,

  // partition 3: TLP ingress, west
  input  logic [7:0]   ingress3_valid,
  output logic [7:0]   ingress3_ready,
  input  logic [511:0] ingress3_data,
  input  logic [23:0]  ingress3_port,
  input  logic [7:0]   ingress3_first,
  input  logic [7:0]   ingress3_last,

  // partition 0: TLP egress, east
  output logic [7:0]   egress0_valid,
  output logic [511:0] egress0_data,
  output logic [23:0]  egress0_port,
  output logic [7:0]   egress0_first,
  output logic [7:0]   egress0_last,

  // partition 1: TLP egress, east
  output logic [7:0]   egress1_valid,
  output logic [511:0] egress1_data,
  output logic [23:0]  egress1_port,
  output logic [7:0]   egress1_first,
  output logic [7:0]   egress1_last,

  // partition 2: TLP egress, east
  output logic [7:0]   egress2_valid,
  output logic [511:0] egress2_data,
  output logic [23:0]  egress2_port,
  output logic [7:0]   egress2_first,
  output logic [7:0]   egress2_last,

  // partition 3: TLP egress, east
  output logic [7:0]   egress3_valid,
  output logic [511:0] egress3_data,
  output logic [23:0]  egress3_port,
  output logic [7:0]   egress3_first,
  output logic [7:0]   egress3_last,

  // partition 0: ACK/NAK DLLP intake, south
  input  logic         dllp0_valid,
  output logic         dllp0_ready,
  input  logic         dllp0_nak,
  input  logic [2:0]   dllp0_port,
  input  logic [11:0]  dllp0_sequence,

  // partition 1: ACK/NAK DLLP intake, south
  input  logic         dllp1_valid,
  output logic         dllp1_ready,
  input  logic         dllp1_nak,
  input  logic [2:0]   dllp1_port,
  input  logic [11:0]  dllp1_sequence,

  // partition 2: ACK/NAK DLLP intake, south
  input  logic         dllp2_valid,
  output logic         dllp2_ready,
  input  logic         dllp2_nak,
  input  logic [2:0]   dllp2_port,
  input  logic [11:0]  dllp2_sequence,

  // partition 3: ACK/NAK DLLP intake, south
  input  logic         dllp3_valid,
  output logic         dllp3_ready,
  input  logic         dllp3_nak,
  input  logic [2:0]   dllp3_port,
  input  logic [11:0]  dllp3_sequence,

  // link state and retrain requests
  input  logic [31:0]  link_up,
  input  logic [31:0]  link_reset,
  output logic [31:0]  retrain_request,

  // register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // JTAG
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // scan
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);


  // clocks and resets
  logic reset_early_n;
  logic reset_n;
  logic ring_reset_early_n;
  logic ring_reset_n;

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

  // link state from the pins
  logic [31:0] link_up_held;
  logic [31:0] link_reset_held;
  logic [31:0] port_enable;
  logic [31:0] flush_pending;

  // A port stays disabled until its flush has been sent, so that the
  // partition starts no replay and no TLP of the port before the flush
  // arrives. The partitions also take link_reset_held itself, a cycle ahead
  // of port_enable, to find the first TLP after a link_reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up_held <= 32'd0;
      link_reset_held <= 32'd0;
      port_enable <= 32'd0;
    end else begin
      link_up_held <= link_up;
      link_reset_held <= link_reset;
      port_enable <= link_up_held & ~link_reset_held & ~flush_pending;
    end
  end

  // partition outputs, as they leave each partition
  logic [3:0]            descriptor_valid_out;
  logic [3:0][2:0]       descriptor_port_out;
  logic [3:0][11:0]      descriptor_sequence_out;
  logic [3:0][28:0]      descriptor_data_out;
  logic [3:0][7:0]       tlp_stored_out;
  logic [3:0][7:0]       replay_active_out;
  logic [3:0][1:0]       configuration_out;
  logic [3:0]            initializing_out;
  logic [3:0]            mbist_done_out;
  logic [3:0][9:0]       mbist_fail_out;

  // The same, registered at the top. The memory test's fail flags are not
  // registered here, because they settle before done rises and the TAP reads
  // them only once it sees done.
  logic [3:0]            descriptor_valid;
  logic [3:0][2:0]       descriptor_port;
  logic [3:0][11:0]      descriptor_sequence;
  logic [3:0][28:0]      descriptor_data;
  logic [3:0][7:0]       tlp_stored;
  logic [31:0]           replay_active;
  logic [3:0][1:0]       configuration;
  logic [3:0]            initializing;
  logic [3:0]            mbist_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_valid <= 4'd0;
      tlp_stored <= '0;
      replay_active <= 32'd0;
      configuration <= '0;
      initializing <= 4'd0;
      mbist_done <= 4'd0;
    end else begin
      descriptor_valid <= descriptor_valid_out;
      tlp_stored <= tlp_stored_out;
      replay_active <= replay_active_out;
      configuration <= configuration_out;
      initializing <= initializing_out;
      mbist_done <= mbist_done_out;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_port <= descriptor_port_out;
    descriptor_sequence <= descriptor_sequence_out;
    descriptor_data <= descriptor_data_out;
  end

  // commands to the partitions, each from a top flop
  logic [3:0]            purge_valid;
  logic [3:0][2:0]       purge_port;
  logic [3:0][11:0]      purge_sequence;
  logic [3:0][28:0]      purge_descriptor;
  logic [3:0]            purge_flush;
  logic [3:0]            replay_valid;
  logic [3:0][2:0]       replay_port;
  logic                  partition_mbist_start;

  // DLLP pins by group
  logic [3:0]            group_dllp_valid;
  logic [3:0]            group_dllp_ready;
  logic [3:0]            group_dllp_nak;
  logic [3:0][2:0]       group_dllp_port;
  logic [3:0][11:0]      group_dllp_sequence;

  assign group_dllp_valid = {dllp3_valid, dllp2_valid, dllp1_valid, dllp0_valid};
  assign group_dllp_nak = {dllp3_nak, dllp2_nak, dllp1_nak, dllp0_nak};
  assign group_dllp_port = {dllp3_port, dllp2_port, dllp1_port, dllp0_port};
  assign group_dllp_sequence = {dllp3_sequence, dllp2_sequence, dllp1_sequence, dllp0_sequence};
  assign {dllp3_ready, dllp2_ready, dllp1_ready, dllp0_ready} = group_dllp_ready;

  // shared state
  logic                  testing;
  logic [15:0]           replay_timeout;
  logic [3:0][15:0]      dllp_dropped;
  logic [3:0]            engine_idle;
  logic [31:0]           outstanding;
  logic [31:0]           acknowledge_event;
  logic [31:0]           nak_event;
  logic [31:0]           replay_request;

  // descriptor macro test
  logic                  controller_start;
  logic                  controller_busy;
  logic                  controller_done;
  logic                  bist_active;
  logic                  bist_enable;
  logic                  bist_write;
  logic [7:0]            bist_address;
  logic                  bist_value;
  logic                  bist_check;
  logic                  bist_clear;
  logic [3:0][1:0]       descriptor_fail;

  // port groups
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic             accept_valid;
    logic             accept_nak;
    logic             accept_advance;
    logic [2:0]       accept_port;
    logic [11:0]      accept_sequence;
    logic [7:0][11:0] acknowledged;
    logic [7:0][11:0] last_transmit;
    logic             lookup_valid;
    logic [2:0]       lookup_port;
    logic [8:0]       lookup_sequence;
    logic             lookup_accept;
    logic [28:0]      lookup_data;

    rpb_dllp_intake u_intake (
      .clk             (clk),
      .reset_early_n   (reset_early_n),
      .reset_n         (reset_n),
      .dllp_valid      (group_dllp_valid[group]),
      .dllp_ready      (group_dllp_ready[group]),
      .dllp_nak        (group_dllp_nak[group]),
      .dllp_port       (group_dllp_port[group]),
      .dllp_sequence   (group_dllp_sequence[group]),
      .testing         (testing),
      .testing_start   (partition_mbist_start),
      .initializing    (initializing[group]),
      .acknowledged    (acknowledged),
      .last_transmit   (last_transmit),
      .link_reset      (link_reset_held[8 * group +: 8]),
      .accept_valid    (accept_valid),
      .accept_nak      (accept_nak),
      .accept_advance  (accept_advance),
      .accept_port     (accept_port),
      .accept_sequence (accept_sequence),
      .dropped         (dllp_dropped[group])
    );

    rpb_ack_engine u_engine (
      .clk                 (clk),
      .reset_n             (reset_n),
      .initializing        (initializing[group]),
      .hold                (testing),
      .idle                (engine_idle[group]),
      .accept_valid        (accept_valid),
      .accept_nak          (accept_nak),
      .accept_advance      (accept_advance),
      .accept_port         (accept_port),
      .accept_sequence     (accept_sequence),
      .acknowledged        (acknowledged),
      .last_transmit       (last_transmit),
      .tlp_stored          (tlp_stored[group]),
      .descriptor_valid    (descriptor_valid[group]),
      .descriptor_port     (descriptor_port[group]),
      .descriptor_sequence (descriptor_sequence[group]),
      .link_reset          (link_reset_held[8 * group +: 8]),
      .flush_pending       (flush_pending[8 * group +: 8]),
      .outstanding         (outstanding[8 * group +: 8]),
      .acknowledge_event   (acknowledge_event[8 * group +: 8]),
      .nak_event           (nak_event[8 * group +: 8]),
      .replay_request      (replay_request[8 * group +: 8]),
      .lookup_valid        (lookup_valid),
      .lookup_port         (lookup_port),
      .lookup_sequence     (lookup_sequence),
      .lookup_accept       (lookup_accept),
      .lookup_data         (lookup_data),
      .purge_valid         (purge_valid[group]),
      .purge_port          (purge_port[group]),
      .purge_sequence      (purge_sequence[group]),
      .purge_descriptor    (purge_descriptor[group]),
      .purge_flush         (purge_flush[group]),
      .replay_valid        (replay_valid[group]),
      .replay_port         (replay_port[group])
    );

    rpb_descriptor_store u_store (
      .clk            (clk),
      .configuration  (configuration[group]),
      .write_valid    (descriptor_valid[group]),
      .write_port     (descriptor_port[group]),
      .write_sequence (descriptor_sequence[group][8:0]),
      .write_data     (descriptor_data[group]),
      .read_valid     (lookup_valid),
      .read_port      (lookup_port),
      .read_sequence  (lookup_sequence),
      .read_accept    (lookup_accept),
      .read_data      (lookup_data),
      .bist_active    (bist_active),
      .bist_enable    (bist_enable),
      .bist_write     (bist_write),
      .bist_address   (bist_address),
      .bist_value     (bist_value),
      .bist_check     (bist_check),
      .bist_clear     (bist_clear),
      .bist_fail      (descriptor_fail[group])
    );
  end

  // replay timers
  rpb_replay_timer u_timer (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .timeout           (replay_timeout),
    .link_up           (link_up_held),
    .link_was_up       (port_enable),
    .link_reset        (link_reset_held),
    .initializing      (initializing),
    .outstanding       (outstanding),
    .acknowledge_event (acknowledge_event),
    .nak_event         (nak_event),
    .replay_active     (replay_active),
    .replay_request    (replay_request),
    .retrain_request   (retrain_request)
  );

  // memory test
  logic        tap_request;
  logic        core_acknowledge;
  logic        core_done;
  logic [47:0] core_fail;
  logic        tap_scan_out;

  rpb_mbist_controller u_mbist (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (controller_start),
    .busy         (controller_busy),
    .done         (controller_done),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear)
  );

  rpb_mbist_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .request          (tap_request),
    .acknowledge      (core_acknowledge),
    .done             (core_done),
    .fail             (core_fail),
    .testing          (testing),
    .engine_idle      (engine_idle),
    .partition_start  (partition_mbist_start),
    .partition_done   (mbist_done),
    .partition_fail   (mbist_fail_out),
    .controller_start (controller_start),
    .controller_done  (controller_done),
    .controller_fail  (descriptor_fail)
  );

  rpb_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (1'b0),
    .scan_out          (tap_scan_out),
    .mbist_request     (tap_request),
    .mbist_acknowledge (core_acknowledge),
    .mbist_done        (core_done),
    .mbist_fail        (core_fail)
  );

  // The TAP's chain and the controller's busy flag are left open here. The
  // chain joins the top's own flops when they are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] open_outputs;
  /* verilator lint_on UNUSEDSIGNAL */
  assign open_outputs = {tap_scan_out, controller_busy};

  // register ring: the top's node, then partitions 0 to 3
  logic [4:0]       ring_valid;
  logic [4:0][31:0] ring_data;

  rpb_top_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_reset_early_n (ring_reset_early_n),
    .ring_reset_n       (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_valid[0]),
    .ring_out_data      (ring_data[0]),
    .clk                (clk),
    .reset_n            (reset_n),
    .replay_timeout     (replay_timeout),
    .dllp_dropped       (dllp_dropped)
  );

  // One more flop on the way to the pins gives the ring its latency of six
  // cycles, with one cycle in each partition.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_valid[4];
      ring_out_data <= ring_data[4];
    end
  end

  // partition 0
  rpb_partition u_partition0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .partition_id        (2'd0),
    .ingress_valid       (ingress0_valid),
    .ingress_ready       (ingress0_ready),
    .ingress_data        (ingress0_data),
    .ingress_port        (ingress0_port),
    .ingress_first       (ingress0_first),
    .ingress_last        (ingress0_last),
    .egress_valid        (egress0_valid),
    .egress_data         (egress0_data),
    .egress_port         (egress0_port),
    .egress_first        (egress0_first),
    .egress_last         (egress0_last),
    .descriptor_valid    (descriptor_valid_out[0]),
    .descriptor_port     (descriptor_port_out[0]),
    .descriptor_sequence (descriptor_sequence_out[0]),
    .descriptor_data     (descriptor_data_out[0]),
    .tlp_stored          (tlp_stored_out[0]),
    .purge_valid         (purge_valid[0]),
    .purge_port          (purge_port[0]),
    .purge_sequence      (purge_sequence[0]),
    .purge_descriptor    (purge_descriptor[0]),
    .purge_flush         (purge_flush[0]),
    .replay_valid        (replay_valid[0]),
    .replay_port         (replay_port[0]),
    .replay_active       (replay_active_out[0]),
    .port_enable         (port_enable[7:0]),
    .link_reset          (link_reset_held[7:0]),
    .configuration       (configuration_out[0]),
    .initializing        (initializing_out[0]),
    .mbist_start         (partition_mbist_start),
    .mbist_done          (mbist_done_out[0]),
    .mbist_fail          (mbist_fail_out[0]),
    .ring_in_valid       (ring_valid[0]),
    .ring_in_data        (ring_data[0]),
    .ring_out_valid      (ring_valid[1]),
    .ring_out_data       (ring_data[1]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:0]),
    .scan_out            (scan_out[15:0])
  );

  // partition 1
  rpb_partition u_partition1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .partition_id        (2'd1),
    .ingress_valid       (ingress1_valid),
    .ingress_ready       (ingress1_ready),
    .ingress_data        (ingress1_data),
    .ingress_port        (ingress1_port),
    .ingress_first       (ingress1_first),
    .ingress_last        (ingress1_last),
    .egress_valid        (egress1_valid),
    .egress_data         (egress1_data),
    .egress_port         (egress1_port),
    .egress_first        (egress1_first),
    .egress_last         (egress1_last),
    .descriptor_valid    (descriptor_valid_out[1]),
    .descriptor_port     (descriptor_port_out[1]),
    .descriptor_sequence (descriptor_sequence_out[1]),
    .descriptor_data     (descriptor_data_out[1]),
    .tlp_stored          (tlp_stored_out[1]),
    .purge_valid         (purge_valid[1]),
    .purge_port          (purge_port[1]),
    .purge_sequence      (purge_sequence[1]),
    .purge_descriptor    (purge_descriptor[1]),
    .purge_flush         (purge_flush[1]),
    .replay_valid        (replay_valid[1]),
    .replay_port         (replay_port[1]),
    .replay_active       (replay_active_out[1]),
    .port_enable         (port_enable[15:8]),
    .link_reset          (link_reset_held[15:8]),
    .configuration       (configuration_out[1]),
    .initializing        (initializing_out[1]),
    .mbist_start         (partition_mbist_start),
    .mbist_done          (mbist_done_out[1]),
    .mbist_fail          (mbist_fail_out[1]),
    .ring_in_valid       (ring_valid[1]),
    .ring_in_data        (ring_data[1]),
    .ring_out_valid      (ring_valid[2]),
    .ring_out_data       (ring_data[2]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:16]),
    .scan_out            (scan_out[31:16])
  );

  // partition 2
  rpb_partition u_partition2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .partition_id        (2'd2),
    .ingress_valid       (ingress2_valid),
    .ingress_ready       (ingress2_ready),
    .ingress_data        (ingress2_data),
    .ingress_port        (ingress2_port),
    .ingress_first       (ingress2_first),
    .ingress_last        (ingress2_last),
    .egress_valid        (egress2_valid),
    .egress_data         (egress2_data),
    .egress_port         (egress2_port),
    .egress_first        (egress2_first),
    .egress_last         (egress2_last),
    .descriptor_valid    (descriptor_valid_out[2]),
    .descriptor_port     (descriptor_port_out[2]),
    .descriptor_sequence (descriptor_sequence_out[2]),
    .descriptor_data     (descriptor_data_out[2]),
    .tlp_stored          (tlp_stored_out[2]),
    .purge_valid         (purge_valid[2]),
    .purge_port          (purge_port[2]),
    .purge_sequence      (purge_sequence[2]),
    .purge_descriptor    (purge_descriptor[2]),
    .purge_flush         (purge_flush[2]),
    .replay_valid        (replay_valid[2]),
    .replay_port         (replay_port[2]),
    .replay_active       (replay_active_out[2]),
    .port_enable         (port_enable[23:16]),
    .link_reset          (link_reset_held[23:16]),
    .configuration       (configuration_out[2]),
    .initializing        (initializing_out[2]),
    .mbist_start         (partition_mbist_start),
    .mbist_done          (mbist_done_out[2]),
    .mbist_fail          (mbist_fail_out[2]),
    .ring_in_valid       (ring_valid[2]),
    .ring_in_data        (ring_data[2]),
    .ring_out_valid      (ring_valid[3]),
    .ring_out_data       (ring_data[3]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[47:32]),
    .scan_out            (scan_out[47:32])
  );

  // partition 3
  rpb_partition u_partition3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .partition_id        (2'd3),
    .ingress_valid       (ingress3_valid),
    .ingress_ready       (ingress3_ready),
    .ingress_data        (ingress3_data),
    .ingress_port        (ingress3_port),
    .ingress_first       (ingress3_first),
    .ingress_last        (ingress3_last),
    .egress_valid        (egress3_valid),
    .egress_data         (egress3_data),
    .egress_port         (egress3_port),
    .egress_first        (egress3_first),
    .egress_last         (egress3_last),
    .descriptor_valid    (descriptor_valid_out[3]),
    .descriptor_port     (descriptor_port_out[3]),
    .descriptor_sequence (descriptor_sequence_out[3]),
    .descriptor_data     (descriptor_data_out[3]),
    .tlp_stored          (tlp_stored_out[3]),
    .purge_valid         (purge_valid[3]),
    .purge_port          (purge_port[3]),
    .purge_sequence      (purge_sequence[3]),
    .purge_descriptor    (purge_descriptor[3]),
    .purge_flush         (purge_flush[3]),
    .replay_valid        (replay_valid[3]),
    .replay_port         (replay_port[3]),
    .replay_active       (replay_active_out[3]),
    .port_enable         (port_enable[31:24]),
    .link_reset          (link_reset_held[31:24]),
    .configuration       (configuration_out[3]),
    .initializing        (initializing_out[3]),
    .mbist_start         (partition_mbist_start),
    .mbist_done          (mbist_done_out[3]),
    .mbist_fail          (mbist_fail_out[3]),
    .ring_in_valid       (ring_valid[3]),
    .ring_in_data        (ring_data[3]),
    .ring_out_valid      (ring_valid[4]),
    .ring_out_data       (ring_data[4]),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[63:48]),
    .scan_out            (scan_out[63:48])
  );

endmodule
