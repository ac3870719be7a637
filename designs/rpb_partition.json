{
  "top": "rpb_partition",
  "files": [
    "rtl/rpb_pkg.sv",
    "rtl/rpb_bank_arbiter.sv",
    "rtl/rpb_clock_gate.sv",
    "rtl/rpb_centre_stage.sv",
    "rtl/rpb_egress.sv",
    "rtl/rpb_ingress.sv",
    "rtl/rpb_sram_link.sv",
    "rtl/rpb_link_manager.sv",
    "rtl/rpb_mbist_controller.sv",
    "rtl/rpb_partition_control.sv",
    "rtl/rpb_ring_node.sv",
    "rtl/rpb_sync.sv",
    "rtl/rpb_partition_registers.sv",
    "rtl/rpb_replay_reader.sv",
    "rtl/rpb_reset_sync.sv",
    "rtl/rpb_staging_queue.sv",
    "rtl/rpb_segment_writer.sv",
    "rtl/rpb_sram_bank.sv",
    "rtl/rpb_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rpb_tb",
    "files": [
      "rtl/rpb_ack_engine.sv",
      "rtl/rpb_descriptor_store.sv",
      "rtl/rpb_dllp_intake.sv",
      "rtl/rpb_mbist_sequencer.sv",
      "rtl/rpb_replay_timer.sv",
      "rtl/rpb_async_flop.sv",
      "rtl/rpb_tap.sv",
      "rtl/rpb_top_registers.sv",
      "rtl/rpb_top.sv",
      "tb/rpb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tap_reset",
      "+test=configuration",
      "+test=link_down",
      "+test=malformed",
      "+test=replay_order",
      "+test=pool_limits",
      "+test=every_port",
      "+test=pool_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/rpb_partition_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
