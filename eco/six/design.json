{
  "top": "weidenbach_cmp_six",
  "files": [
    "build/six/rtl/cmp_sync.sv",
    "build/six/rtl/cmp_reset_sync.sv",
    "build/six/rtl/cmp_clock_gate.sv",
    "build/six/rtl/cmp_plane_ram.sv",
    "build/six/rtl/cmp_table_ram.sv",
    "build/six/rtl/cmp_lane.sv",
    "build/six/rtl/cmp_decoder.sv",
    "build/six/rtl/cmp_tint.sv",
    "build/six/rtl/cmp_planes.sv",
    "build/six/rtl/cmp_flush.sv",
    "build/six/rtl/cmp_regs.sv",
    "build/six/rtl/cmp_core_cmd.sv",
    "build/six/rtl/weidenbach_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weidenbach_cmp_tb",
    "files": [
      "build/six/tb/cmp_macro_models.sv",
      "build/six/tb/weidenbach_cmp_tb.sv"
    ],
    "inc": [
      "build/six/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=blend +seed=3",
      "+test=convert +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=registers",
      "+test=revision_b +seed=9",
      "+test=paint_only +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/weidenbach_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/six/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_stall_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
