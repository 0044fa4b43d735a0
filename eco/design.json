{
  "top": "wren_dce",
  "files": [
    "build/eco/src/rtl/dce_sync.sv",
    "build/eco/src/rtl/dce_reset_sync.sv",
    "build/eco/src/rtl/dce_clock_gate.sv",
    "build/eco/src/rtl/dce_sram_1024x8.sv",
    "build/eco/src/rtl/dce_align_buffer.sv",
    "build/eco/src/rtl/dce_scheduler.sv",
    "build/eco/src/rtl/dce_tap_cell.sv",
    "build/eco/src/rtl/dce_adder_tree.sv",
    "build/eco/src/rtl/dce_fir_array.sv",
    "rtl/dce_start_phase.sv",
    "build/eco/src/rtl/dce_nco_table.sv",
    "build/eco/src/rtl/dce_derotator.sv",
    "build/eco/src/rtl/dce_slicer.sv",
    "build/eco/src/rtl/dce_phase_detector.sv",
    "build/eco/src/rtl/dce_loop_filter.sv",
    "build/eco/src/rtl/dce_nco.sv",
    "build/eco/src/rtl/dce_carrier.sv",
    "build/eco/src/rtl/dce_error.sv",
    "build/eco/src/rtl/dce_monitor.sv",
    "build/eco/src/rtl/dce_sequencer.sv",
    "build/eco/src/rtl/dce_output.sv",
    "build/eco/src/rtl/dce_apb_bridge.sv",
    "build/eco/src/rtl/dce_regs.sv",
    "build/eco/src/rtl/wren_dce.sv"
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
      "build/eco/src/tb/dce_channel_pkg.sv",
      "build/eco/src/tb/wren_dce_tb.sv",
      "build/eco/src/model/dce_model.sv"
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
  "model": "build/eco/src/model/dce_model.sv",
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
