{
  "top": "jericho_scl",
  "files": [
    "build/fix/blend/src/rtl/scl_pkg.sv",
    "build/fix/blend/src/rtl/clock_gate.sv",
    "build/fix/blend/src/rtl/sync_cell.sv",
    "build/fix/blend/src/rtl/reset_sync.sv",
    "build/fix/blend/src/rtl/line_bank_ram.sv",
    "build/fix/blend/src/rtl/coef_ram.sv",
    "build/fix/blend/src/rtl/coef_store.sv",
    "build/fix/blend/src/rtl/bank_port.sv",
    "build/fix/blend/src/rtl/bank_row.sv",
    "build/fix/blend/src/rtl/tap_return.sv",
    "build/fix/blend/src/rtl/layer_input.sv",
    "build/fix/blend/src/rtl/hscale.sv",
    "build/fix/blend/src/rtl/vscale.sv",
    "build/fix/blend/src/rtl/layer_pipe.sv",
    "build/fix/blend/src/rtl/scaler_array.sv",
    "build/fix/blend/src/rtl/bank_alloc.sv",
    "build/fix/blend/src/rtl/frame_ctrl.sv",
    "build/fix/blend/src/rtl/blender.sv",
    "build/fix/blend/src/rtl/out_stream.sv",
    "build/fix/blend/src/rtl/shadow_regs.sv",
    "build/fix/blend/src/rtl/apb_regs.sv",
    "build/fix/blend/src/rtl/jericho_scl.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "jericho_scl_tb",
    "files": [
      "build/fix/blend/src/tb/jericho_scl_tb_pkg.sv",
      "build/fix/blend/src/tb/fetch_unit_model.sv",
      "build/fix/blend/src/tb/apb_master.sv",
      "build/fix/blend/src/tb/output_checker.sv",
      "build/fix/blend/src/tb/clock_gate_check.sv",
      "build/fix/blend/src/tb/jericho_scl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vdown,blend_workload",
      "+test=up8,blend_modes",
      "+test=edges",
      "+test=stream,blend_clamp,blend_stream",
      "+test=core_reset,blend_core_reset,fix_core_reset",
      "+test=apb_reset,blend_apb_reset,fix_align",
      "+test=coef,blend_band",
      "+test=banks,blend_opaque",
      "+test=drain,fix_abandon",
      "+test=seam",
      "+test=sync,blend_commit,blend_sync,fix_sync,fix_line0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/blend/src/model/scl_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_lp.mk",
    "sdc": [
      "build/fix/blend/src/constraints/jericho_scl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scaler (forum thread), post 'VIP Polyphase Filter with 4 taps and 16 Phases?'"
    ]
  }
}
