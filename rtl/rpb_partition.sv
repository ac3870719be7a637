module rpb_partition
  import rpb_pkg::*;
#(
  parameter int BANK_GROUPS = 2
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   partition_id,

  // TLP ingress, west
  input  logic [7:0]   ingress_valid,
  output logic [7:0]   ingress_ready,
  input  logic [511:0] ingress_data,
  input  logic [23:0]  ingress_port,
  input  logic [7:0]   ingress_first,
  input  logic [7:0]   ingress_last,

  // TLP egress, east
  output logic [7:0]   egress_valid,
  output logic [511:0] egress_data,
  output logic [23:0]  egress_port,
  output logic [7:0]   egress_first,
  output logic [7:0]   egress_last,

  // descriptors to the top
  output logic         descriptor_valid,
  output logic [2:0]   descriptor_port,
  output logic [11:0]  descriptor_sequence,
  output logic [28:0]  descriptor_data,
  output logic [7:0]   tlp_stored,

  // purge and replay commands from the top
  input  logic         purge_valid,
  input  logic [2:0]   purge_port,
  input  logic [11:0]  purge_sequence,
  input  logic [28:0]  purge_descriptor,
  input  logic         purge_flush,
  input  logic         replay_valid,
  input  logic [2:0]   replay_port,
  output logic [7:0]   replay_active,
  input  logic [7:0]   port_enable,
  input  logic [7:0]   link_reset,
  output logic [1:0]   configuration,
  output logic         initializing,

  // memory test
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [9:0]   mbist_fail,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The bank mapping, the nine staging slots and the start hold are worked out
  // for two bank groups only, so elaboration stops on any other count. Verilator
  // only warns on it under -Wno-fatal, so a simulation also stops at time 0.
  if (BANK_GROUPS != 2) begin : g_bank_groups
    $fatal(1, "rpb_partition: BANK_GROUPS must be 2, not %0d", BANK_GROUPS);

    initial begin
      $fatal(1, "rpb_partition: BANK_GROUPS must be 2, not %0d", BANK_GROUPS);
    end
  end

  // resets
  logic reset_early_n;
  logic reset_n;
  logic ring_reset_n;

  rpb_reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_early_n (reset_early_n),
    .reset_n       (reset_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  rpb_reset_sync u_ring_reset (
    .clk           (ring_clk),
    .reset_in_n    (ring_rst_n),
    .reset_early_n (),
    .reset_n       (ring_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // south inputs
  logic         purge_valid_q;
  logic [2:0]   purge_port_q;
  logic [11:0]  purge_sequence_q;
  logic [28:0]  purge_descriptor_q;
  logic         purge_flush_q;
  logic [7:0]   replay_request;
  logic [7:0]   port_enable_q;
  logic [7:0]   link_reset_q;
  logic         mbist_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      purge_valid_q <= 1'b0;
      replay_request <= '0;
      port_enable_q <= '0;
      link_reset_q <= '0;
      mbist_start_q <= 1'b0;
    end else begin
      purge_valid_q <= purge_valid;
      for (int p = 0; p < MAX_PORTS; p++) begin
        replay_request[p] <= replay_valid && replay_port == 3'(p);
      end
      port_enable_q <= port_enable;
      link_reset_q <= link_reset;
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    purge_port_q <= purge_port;
    purge_sequence_q <= purge_sequence;
    purge_descriptor_q <= purge_descriptor;
    purge_flush_q <= purge_flush;
  end

  // ring registers
  logic       configuration_update;
  logic [1:0] configuration_request;
  logic [1:0] configuration_in_force;
  logic       memory_test;
  logic       link_initializing;
  logic       control_initializing;
  logic       configuration_wanted;
  logic       stop;
  logic [8:0] free_blocks;
  logic [15:0] malformed_count;

  rpb_partition_registers u_registers (
    .ring_clk              (ring_clk),
    .ring_reset_n          (ring_reset_n),
    .node                  (3'(partition_id) + 3'd1),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .clk                   (clk),
    .reset_n               (reset_n),
    .configuration_wanted  (configuration_wanted),
    .configuration_update  (configuration_update),
    .configuration_request (configuration_request),
    .status_initializing   (link_initializing || control_initializing || (stop && !memory_test)),
    .status_memory_test    (memory_test),
    .status_configuration  (configuration_in_force),
    .malformed_count       (malformed_count),
    .free_blocks           (free_blocks)
  );

  // configuration changes and memory test
  logic       drained;
  logic       reinitialize;
  logic       bist_start;
  logic       bist_done;
  logic [9:0] bist_fail;
  logic       mbist_done_core;
  logic [9:0] mbist_fail_core;

  rpb_partition_control u_control (
    .clk                   (clk),
    .reset_n               (reset_n),
    .configuration_update  (configuration_update),
    .configuration_request (configuration_request),
    .mbist_start           (mbist_start_q),
    .drained               (drained),
    .link_initializing     (link_initializing),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_start            (bist_start),
    .configuration         (configuration_in_force),
    .stop                  (stop),
    .waiting               (configuration_wanted),
    .initializing          (control_initializing),
    .reinitialize          (reinitialize),
    .memory_test           (memory_test),
    .mbist_done            (mbist_done_core),
    .mbist_fail            (mbist_fail_core)
  );

  logic       bist_active;
  logic       bist_enable;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_value;
  logic       bist_check;
  logic       bist_clear;

  /* verilator lint_off PINCONNECTEMPTY */
  rpb_mbist_controller u_mbist (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (bist_start),
    .busy         (),
    .done         (bist_done),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ingress (S1)
  logic signed [9:0] start_budget;
  logic [8:0]       pipeline_runs;
  logic [8:0]       request_runs;
  logic [7:0]       replay_busy;
  logic [7:0]       start_request;
  logic [7:0]       start_assured;
  logic [7:0][8:0]  start_words;
  logic [7:0]       start_grant;
  logic [7:0]       descriptor_pop;
  logic [7:0]       writer_ready;
  logic [7:0]       staging_room;
  logic [7:0]       beat_valid;
  logic [7:0]       beat_advance;
  logic [7:0]       beat_valid_next;
  logic [7:0]       beat_present_next;
  logic [7:0]       port_taking;
  logic [7:0]       beat_last_next;
  logic [7:0][11:0] descriptor_base;
  logic [7:0]       descriptor_old;
  logic [7:0]       discard_ready;
  logic [7:0]       numbering_fresh;
  logic [7:0]       flush_done;
  logic [511:0]     beat_data;
  logic [7:0]       beat_last;
  logic [7:0][3:0]  beat_end;
  logic [7:0]       tlp_stored_core;
  logic [7:0]       port_idle;
  logic [7:0]       ready_next;
  logic [7:0]       pass_valid;
  logic [511:0]     pass_data;
  logic [7:0]       pass_first;
  logic [7:0]       pass_last;
  logic [7:0][3:0]  pass_end;

  // The top clears a group's ACK state only once it sees initializing, so a purge
  // for a DLLP taken during the drain can still arrive in the sweep. The ingress
  // drops it there, as the link manager does, and keeps its cleared window.
  rpb_ingress u_ingress (
    .clk              (clk),
    .reset_n          (reset_n),
    .reset_early_n    (reset_early_n),
    .clear            (reinitialize),
    .configuration_in (configuration_in_force),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_data     (ingress_data),
    .ingress_port     (ingress_port),
    .ingress_first    (ingress_first),
    .ingress_last     (ingress_last),
    .hold             (stop || link_initializing),
    .port_enable      (port_enable_q),
    .replay_busy      (replay_busy),
    .start_budget     (start_budget),
    .pipeline_runs    (pipeline_runs),
    .request_runs     (request_runs),
    .start_request    (start_request),
    .start_assured    (start_assured),
    .start_words      (start_words),
    .start_grant      (start_grant),
    .purge_valid      (purge_valid_q && !link_initializing),
    .purge_port       (purge_port_q),
    .purge_sequence   (purge_sequence_q),
    .purge_flush      (purge_flush_q),
    .descriptor_pop   (descriptor_pop),
    .link_reset       (link_reset_q),
    .descriptor_old   (descriptor_old),
    .discard_ready    (discard_ready),
    .numbering_fresh  (numbering_fresh),
    .writer_ready     (writer_ready),
    .staging_room     (staging_room),
    .beat_valid       (beat_valid),
    .beat_advance     (beat_advance),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_end         (beat_end),
    .beat_valid_next  (beat_valid_next),
    .beat_present_next (beat_present_next),
    .port_taking      (port_taking),
    .beat_last_next   (beat_last_next),
    .descriptor_base  (descriptor_base),
    .pass_valid       (pass_valid),
    .pass_data        (pass_data),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_end         (pass_end),
    .tlp_stored       (tlp_stored_core),
    .port_idle        (port_idle),
    .ready_next       (ready_next),
    .malformed_count  (malformed_count)
  );

  // pass-through (S2) and egress (S3)
  logic [7:0]   centre_valid;
  logic [7:0]   centre_first;
  logic [7:0]   centre_last;
  logic [511:0] centre_data;
  logic [7:0]   pool_valid;
  logic [7:0]   pool_first;
  logic [7:0]   pool_last;
  logic [511:0] pool_data;
  logic [7:0]   pool_sending;

  rpb_centre_stage u_centre (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .configuration_in (configuration_in_force),
    .pass_valid    (pass_valid),
    .pass_data     (pass_data),
    .pass_first    (pass_first),
    .pass_last     (pass_last),
    .pass_end      (pass_end),
    .beat_valid    (beat_valid),
    .centre_valid  (centre_valid),
    .centre_first  (centre_first),
    .centre_last   (centre_last),
    .centre_data   (centre_data)
  );

  // Replays stop in the cycle a memory test or re-initialization starts. The pool beat
  // already on its way to the egress register is dropped with them.
  logic abandon;

  assign abandon = bist_start || reinitialize;

  rpb_egress u_egress (
    .clk           (clk),
    .reset_early_n (reset_early_n),
    .test_mode     (test_mode),
    .configuration_in (configuration_in_force),
    .port_enable   (port_enable_q),
    .centre_valid  (centre_valid),
    .centre_first  (centre_first),
    .centre_last   (centre_last),
    .centre_data   (centre_data),
    .pool_valid    (pool_valid & ~{8{abandon}}),
    .pool_first    (pool_first),
    .pool_last     (pool_last),
    .pool_data     (pool_data),
    .pool_sending  (pool_sending),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .egress_port   (egress_port),
    .egress_first  (egress_first),
    .egress_last   (egress_last)
  );

  // write side
  logic [7:0]        block_valid;
  logic [7:0][7:0]   block_number;
  logic [7:0][7:0]   block_ordinal;
  logic [7:0]        block_take;
  logic [7:0]        staging_empty;
  logic [7:0]        bank_write_next;
  logic [7:0]        write_valid;
  logic [7:0][7:0]   write_row;
  logic [7:0][127:0] write_data;
  logic              descriptor_valid_core;
  logic [2:0]        descriptor_port_core;
  logic [11:0]       descriptor_sequence_core;
  logic [28:0]       descriptor_data_core;

  rpb_segment_writer u_writer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .clear               (reinitialize),
    .configuration_in    (configuration_in_force),
    .beat_valid          (beat_valid),
    .beat_advance        (beat_advance),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_end            (beat_end),
    .writer_ready        (writer_ready),
    .staging_room        (staging_room),
    .beat_valid_next     (beat_valid_next),
    .beat_present_next   (beat_present_next),
    .port_taking         (port_taking),
    .beat_last_next      (beat_last_next),
    .centre_data         (centre_data),
    .flush_done          (flush_done),
    .block_valid         (block_valid),
    .block_number        (block_number),
    .block_ordinal       (block_ordinal),
    .block_take          (block_take),
    .staging_empty       (staging_empty),
    .bank_write_next     (bank_write_next),
    .write_valid         (write_valid),
    .write_row           (write_row),
    .write_data          (write_data),
    .descriptor_base     (descriptor_base),
    .descriptor_valid    (descriptor_valid_core),
    .descriptor_port     (descriptor_port_core),
    .descriptor_sequence (descriptor_sequence_core),
    .descriptor_data     (descriptor_data_core),
    .descriptor_pop      (descriptor_pop)
  );

  // link and replay side
  logic [7:0]        replaying;
  logic [7:0]        chain_ready;
  logic [7:0][11:0]  stored_words;
  logic [7:0][7:0]   start_block;
  logic [7:0][3:0]   start_word;
  logic              walk_request;
  logic [7:0]        walk_block;
  logic              walk_grant;
  logic [7:0]        walk_next;
  logic [7:0]        port_quiet;
  logic [7:0]        read_request;
  logic [7:0][7:0]   read_row;
  logic [7:0][127:0] read_data;
  logic [1:0]        link_bist_fail;

  rpb_link_manager u_link_manager (
    .clk              (clk),
    .reset_n          (reset_n),
    .configuration    (configuration_in_force),
    .reinitialize     (reinitialize),
    .initializing     (link_initializing),
    .free_blocks      (free_blocks),
    .start_budget     (start_budget),
    .pipeline_runs    (pipeline_runs),
    .request_runs     (request_runs),
    .start_request    (start_request),
    .start_assured    (start_assured),
    .start_words      (start_words),
    .start_grant      (start_grant),
    .block_valid      (block_valid),
    .block_number     (block_number),
    .block_ordinal    (block_ordinal),
    .block_take       (block_take),
    .purge_valid      (purge_valid_q),
    .purge_port       (purge_port_q),
    .purge_sequence   (purge_sequence_q),
    .purge_descriptor (purge_descriptor_q),
    .purge_flush      (purge_flush_q),
    .flush_done       (flush_done),
    .descriptor_valid (descriptor_valid),
    .descriptor_port  (descriptor_port),
    .descriptor_data  (descriptor_data),
    .descriptor_old   (descriptor_old),
    .discard_ready    (discard_ready),
    .numbering_fresh  (numbering_fresh),
    .link_reset       (link_reset_q),
    .staging_empty    (staging_empty),
    .replaying        (replaying),
    .chain_ready      (chain_ready),
    .stored_words     (stored_words),
    .start_block      (start_block),
    .start_word       (start_word),
    .walk_request     (walk_request),
    .walk_block       (walk_block),
    .walk_grant       (walk_grant),
    .walk_next        (walk_next),
    .bist_active      (bist_active),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_value       (bist_value),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_fail        (link_bist_fail)
  );

  rpb_replay_reader u_replay_reader (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .configuration   (configuration_in_force),
    .reinitialize    (abandon),
    .port_enable     (port_enable_q),
    .staging_empty   (staging_empty),
    .replay_request  (replay_request),
    .port_quiet      (port_quiet),
    .hold            (stop),
    .replay_busy     (replay_busy),
    .replaying       (replaying),
    .chain_ready     (chain_ready),
    .stored_words    (stored_words),
    .start_block     (start_block),
    .start_word      (start_word),
    .walk_request    (walk_request),
    .walk_block      (walk_block),
    .walk_grant      (walk_grant),
    .walk_next       (walk_next),
    .bank_write_next (bank_write_next),
    .read_request    (read_request),
    .read_row        (read_row),
    .read_data       (read_data),
    .pool_valid      (pool_valid),
    .pool_first      (pool_first),
    .pool_last       (pool_last),
    .pool_data       (pool_data),
    .pool_sending    (pool_sending)
  );

  // bank row: group 0 west, group 1 east
  logic [7:0] bank_bist_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_write_data;

    rpb_bank_arbiter u_arbiter (
      .write_valid     (write_valid[b]),
      .write_row       (write_row[b]),
      .write_data      (write_data[b]),
      .read_request    (read_request[b]),
      .read_row        (read_row[b]),
      .bank_enable     (bank_enable),
      .bank_write      (bank_write),
      .bank_address    (bank_address),
      .bank_write_data (bank_write_data)
    );

    rpb_sram_bank u_bank (
      .clk          (clk),
      .enable       (bank_enable),
      .write        (bank_write),
      .address      (bank_address),
      .write_data   (bank_write_data),
      .read_data    (read_data[b]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_value   (bist_value),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .bist_fail    (bank_bist_fail[b])
    );
  end

  assign bist_fail = {link_bist_fail, bank_bist_fail};

  // Quiet ports and the drain before a change. A port quiet in this cycle,
  // with its ready still low in the next, is quiet in the next cycle too, so
  // the flag can come from a flop.
  logic [7:0] centre_busy;
  logic [7:0] egress_busy;

  always_comb begin
    centre_busy = '0;
    egress_busy = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] owner;
      owner = 3'(s) >> (2'd3 - configuration_in_force);
      centre_busy[owner] = centre_busy[owner] || centre_valid[s];
      egress_busy[owner] = egress_busy[owner] || egress_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_quiet <= '0;
    end else begin
      port_quiet <= port_idle & ~centre_busy & ~egress_busy & ~ready_next;
    end
  end

  // A port in replay has no TLP on its ingress or in the pass-through, so the drain does not
  // wait for its replay. The replay is abandoned as the test or re-initialization starts.
  assign drained = &(port_quiet | replaying);

  // south outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_valid <= 1'b0;
      tlp_stored <= '0;
      replay_active <= '0;
      configuration <= '0;
      initializing <= 1'b1;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      descriptor_valid <= descriptor_valid_core;
      tlp_stored <= tlp_stored_core;
      replay_active <= replay_busy;
      configuration <= configuration_in_force;
      initializing <= link_initializing || control_initializing;
      mbist_done <= mbist_done_core;
      mbist_fail <= mbist_fail_core;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_port <= descriptor_port_core;
    descriptor_sequence <= descriptor_sequence_core;
    descriptor_data <= descriptor_data_core;
  end

  // Scan chains are stitched after synthesis, so until then the chain outputs
  // stay low and scan_enable has no load.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_enable ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
