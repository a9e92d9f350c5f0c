{
  "top": "warbler_rru",
  "files": [
    "rtl/gf256_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_512x32.sv",
    "rtl/crc32_beat.sv",
    "rtl/block_receiver.sv",
    "rtl/merge_control.sv",
    "rtl/pair_select.sv",
    "rtl/slice_memory.sv",
    "rtl/corner_turn.sv",
    "rtl/column_port.sv",
    "rtl/head_lanes.sv",
    "rtl/head_channel.sv",
    "rtl/reset_sync.sv",
    "rtl/syndrome_unit.sv",
    "rtl/erasure_solver.sv",
    "rtl/erasure_lane.sv",
    "rtl/codeword_pipeline.sv",
    "rtl/command_parser.sv",
    "rtl/slice_sequencer.sv",
    "rtl/warbler_rru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "warbler_rru_tb",
    "files": [
      "tb/warbler_rru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_pass",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=erased_latency +then=commands",
      "+test=early_next_slice",
      "+test=stray_blocks",
      "+test=close_race",
      "+test=first_collisions +then=lost_slice",
      "+test=boundary_stall",
      "+test=lanes_config",
      "+test=track_mask +then=many_erasures"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/warbler_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "head_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/warbler_rru/config.mk",
    "sdc": [
      "constraints/warbler_rru.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
