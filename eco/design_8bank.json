{
  "top": "jericho_scl",
  "files": [
    "build/8bank/blend/src/rtl/scl_pkg.sv",
    "build/8bank/blend/src/rtl/clock_gate.sv",
    "build/8bank/blend/src/rtl/sync_cell.sv",
    "build/8bank/blend/src/rtl/reset_sync.sv",
    "build/8bank/blend/src/rtl/line_bank_ram.sv",
    "build/8bank/blend/src/rtl/coef_ram.sv",
    "build/8bank/blend/src/rtl/coef_store.sv",
    "build/8bank/blend/src/rtl/macro_clock_gate.sv",
    "build/8bank/blend/src/rtl/bank_port.sv",
    "build/8bank/blend/src/rtl/bank_row.sv",
    "build/8bank/blend/src/rtl/tap_return.sv",
    "build/8bank/blend/src/rtl/layer_input.sv",
    "build/8bank/blend/src/rtl/hscale.sv",
    "build/8bank/blend/src/rtl/vscale.sv",
    "build/8bank/blend/src/rtl/layer_pipe.sv",
    "build/8bank/blend/src/rtl/scaler_array.sv",
    "build/8bank/blend/src/rtl/bank_alloc.sv",
    "build/8bank/blend/src/rtl/frame_ctrl.sv",
    "build/8bank/blend/src/rtl/blender.sv",
    "build/8bank/blend/src/rtl/out_stream.sv",
    "build/8bank/blend/src/rtl/shadow_regs.sv",
    "build/8bank/blend/src/rtl/apb_regs.sv",
    "build/8bank/blend/src/rtl/jericho_scl.sv"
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
      "build/8bank/blend/src/tb/jericho_scl_tb_pkg.sv",
      "build/8bank/blend/src/tb/fetch_unit_model.sv",
      "build/8bank/blend/src/tb/apb_master.sv",
      "build/8bank/blend/src/tb/output_checker.sv",
      "build/8bank/blend/src/tb/clock_gate_check.sv",
      "build/8bank/blend/src/tb/jericho_scl_tb.sv"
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
      "+test=edges,b8_revision",
      "+test=stream,blend_clamp,blend_stream",
      "+test=core_reset,blend_core_reset,fix_core_reset",
      "+test=apb_reset,blend_apb_reset,fix_align",
      "+test=coef,blend_band",
      "+test=banks,blend_opaque,b8_drop",
      "+test=drain,b8_reuse,fix_abandon",
      "+test=seam,b8_sustain",
      "+test=sync,blend_commit,blend_sync,fix_sync,fix_line0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/8bank/blend/src/model/scl_model.py",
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
    "config": "flow/config_8bank.mk",
    "sdc": [
      "build/8bank/blend/src/constraints/jericho_scl.sdc"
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
