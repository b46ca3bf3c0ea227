{
  "top": "eigg_eq",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_writer.sv",
    "rtl/desc_store.sv",
    "rtl/reg_port.sv",
    "rtl/scrambler.sv",
    "rtl/despreader.sv",
    "rtl/slicer.sv",
    "rtl/respreader.sv",
    "rtl/llr_formatter.sv",
    "rtl/reciprocal.sv",
    "rtl/solver_update.sv",
    "rtl/tap_bank.sv",
    "rtl/accumulator.sv",
    "rtl/reduction_tree.sv",
    "rtl/mac_lane.sv",
    "rtl/shuffle.sv",
    "rtl/window.sv",
    "rtl/sequencer.sv",
    "rtl/eigg_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eigg_eq_tb",
    "files": [
      "tb/eigg_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweeps1",
      "+test=llr_stall",
      "+test=input_stall",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=framing",
      "+test=registers",
      "+test=full_scale",
      "+test=channels",
      "+test=neighbours",
      "+test=head_miss"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eigg_eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}