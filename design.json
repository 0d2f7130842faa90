{
  "top": "jericho_scl",
  "files": [
    "rtl/scl_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/line_bank_ram.sv",
    "rtl/coef_ram.sv",
    "rtl/coef_store.sv",
    "rtl/bank_port.sv",
    "rtl/bank_row.sv",
    "rtl/tap_return.sv",
    "rtl/layer_input.sv",
    "rtl/hscale.sv",
    "rtl/vscale.sv",
    "rtl/layer_pipe.sv",
    "rtl/scaler_array.sv",
    "rtl/bank_alloc.sv",
    "rtl/frame_ctrl.sv",
    "rtl/blender.sv",
    "rtl/out_stream.sv",
    "rtl/shadow_regs.sv",
    "rtl/apb_regs.sv",
    "rtl/jericho_scl.sv"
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
      "tb/jericho_scl_tb_pkg.sv",
      "tb/fetch_unit_model.sv",
      "tb/apb_master.sv",
      "tb/output_checker.sv",
      "tb/jericho_scl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vdown",
      "+test=up8",
      "+test=edges",
      "+test=stream",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=coef",
      "+test=banks",
      "+test=drain",
      "+test=seam",
      "+test=sync"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scl_model.py",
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
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jericho_scl.sdc"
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
