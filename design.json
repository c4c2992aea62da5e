{
  "top": "motion_estimator",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/me_align.sv",
    "rtl/me_axi_reader.sv",
    "rtl/me_band_table.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_column.sv",
    "rtl/me_core_crossing.sv",
    "rtl/me_current.sv",
    "rtl/me_fill.sv",
    "rtl/me_fill_band.sv",
    "rtl/me_fill_refill.sv",
    "rtl/me_padding.sv",
    "rtl/me_registers.sv",
    "rtl/me_select_gate.sv",
    "rtl/me_sequencer.sv",
    "rtl/me_slice_sad.sv",
    "rtl/me_sram_256x128.sv",
    "rtl/me_sram_256x64.sv",
    "rtl/me_sram_64x256.sv",
    "rtl/me_subpel_lane.sv",
    "rtl/me_sync_bit.sv",
    "rtl/me_sync_reset.sv",
    "rtl/me_tracker.sv",
    "rtl/me_window.sv",
    "rtl/motion_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "motion_estimator_tb",
    "files": [
      "model/me_model_pkg.sv",
      "tb/me_bench_pkg.sv",
      "tb/motion_estimator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=axi_error",
      "+test=axi_stall",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=subpel",
      "+test=cube",
      "+test=interior",
      "+test=apb_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/me_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Power-Efficient SRAM Core Architecture with Segmentation-Free and Rectangular Accessibility for Super-Parallel Video Processing"
    ]
  }
}