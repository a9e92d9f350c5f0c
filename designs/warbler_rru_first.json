{
  "top": "warbler_rru",
  "files": [
    "build/eco/first/src/rtl/gf256_pkg.sv",
    "build/eco/first/src/rtl/clock_gate.sv",
    "build/eco/first/src/rtl/skid_buffer.sv",
    "build/eco/first/src/rtl/sram_512x32.sv",
    "build/eco/first/src/rtl/crc32_beat.sv",
    "build/eco/first/src/rtl/block_receiver.sv",
    "build/eco/first/src/rtl/merge_control.sv",
    "build/eco/first/src/rtl/pair_select.sv",
    "build/eco/first/src/rtl/slice_memory.sv",
    "build/eco/first/src/rtl/corner_turn.sv",
    "build/eco/first/src/rtl/column_port.sv",
    "build/eco/first/src/rtl/head_lanes.sv",
    "build/eco/first/src/rtl/head_channel.sv",
    "build/eco/first/src/rtl/reset_sync.sv",
    "build/eco/first/src/rtl/syndrome_unit.sv",
    "build/eco/first/src/rtl/erasure_solver.sv",
    "build/eco/first/src/rtl/erasure_lane.sv",
    "build/eco/first/src/rtl/codeword_pipeline.sv",
    "build/eco/first/src/rtl/command_parser.sv",
    "build/eco/first/src/rtl/slice_sequencer.sv",
    "build/eco/first/src/rtl/warbler_rru.sv"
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
      "build/eco/first/src/tb/warbler_rru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/first/src/tests/cases"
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
  "model": "build/eco/first/src/model/warbler_model.py",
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
