{
  "top": "wren_dce",
  "files": [
    "rtl/dce_sync.sv",
    "rtl/dce_reset_sync.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_sram_1024x8.sv",
    "rtl/dce_align_buffer.sv",
    "rtl/dce_scheduler.sv",
    "rtl/dce_tap_cell.sv",
    "rtl/dce_adder_tree.sv",
    "rtl/dce_fir_array.sv",
    "rtl/dce_start_phase.sv",
    "rtl/dce_nco_table.sv",
    "rtl/dce_derotator.sv",
    "rtl/dce_slicer.sv",
    "rtl/dce_phase_detector.sv",
    "rtl/dce_loop_filter.sv",
    "rtl/dce_nco.sv",
    "rtl/dce_carrier.sv",
    "rtl/dce_error.sv",
    "rtl/dce_monitor.sv",
    "rtl/dce_sequencer.sv",
    "rtl/dce_output.sv",
    "rtl/dce_apb_bridge.sv",
    "rtl/dce_regs.sv",
    "rtl/wren_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "wren_dce_tb",
    "files": [
      "tb/dce_channel_pkg.sv",
      "tb/wren_dce_tb.sv",
      "model/dce_model.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=recovery +seed=2 +step=0504",
      "+test=resets +seed=3",
      "+test=reset_min +seed=4",
      "+test=apb +seed=5",
      "+test=phases +seed=6",
      "+test=outage +seed=7",
      "+test=faults +seed=8",
      "+test=carrier +seed=9",
      "+test=apb_burst +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wren_dce_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst"
    ]
  }
}
