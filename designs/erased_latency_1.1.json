{
  "top": "warbler_rru",
  "files": [
    "build/eco/src/rtl/gf256_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/skid_buffer.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/crc32_beat.sv",
    "build/eco/src/rtl/block_receiver.sv",
    "build/eco/src/rtl/merge_control.sv",
    "build/eco/src/rtl/pair_select.sv",
    "build/eco/src/rtl/slice_memory.sv",
    "build/eco/src/rtl/corner_turn.sv",
    "build/eco/src/rtl/column_port.sv",
    "build/eco/src/rtl/head_lanes.sv",
    "build/eco/src/rtl/head_channel.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/syndrome_unit.sv",
    "build/eco/src/rtl/erasure_solver.sv",
    "build/eco/src/rtl/erasure_lane.sv",
    "build/eco/src/rtl/codeword_pipeline.sv",
    "build/eco/src/rtl/command_parser.sv",
    "build/eco/src/rtl/slice_sequencer.sv",
    "build/eco/src/rtl/warbler_rru.sv"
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
      "+test=erased_heads +request=fixed",
      "+test=erased_latency +request=fixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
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
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}