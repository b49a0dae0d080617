{
  "top": "ogm",
  "files": [
    "rtl/ogm_sram_256x32.sv",
    "rtl/ogm_sram_256x34.sv",
    "rtl/ogm_sram_256x64.sv",
    "rtl/ogm_sram_256x128.sv",
    "rtl/ogm_sram_64x256.sv",
    "rtl/ogm_clock_gate.sv",
    "rtl/ogm_sync.sv",
    "rtl/ogm_reset_sync.sv",
    "rtl/ogm_passthru.sv",
    "rtl/ogm_slice.sv",
    "rtl/ogm_field_in.sv",
    "rtl/ogm_lookup.sv",
    "rtl/ogm_stack.sv",
    "rtl/ogm_alloc.sv",
    "rtl/ogm_pending.sv",
    "rtl/ogm_combine.sv",
    "rtl/ogm_axi_wr.sv",
    "rtl/ogm_complete.sv",
    "rtl/ogm_ring.sv",
    "rtl/ogm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ogm_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "model/ogm_model_pkg.sv",
      "tb/ogm_tb_pkg.sv",
      "tb/ogm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=repeated",
      "+test=lookup",
      "+test=layout",
      "+test=alloc",
      "+test=slowpath",
      "+test=axi",
      "+test=core_reset",
      "+test=ring",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ogm_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/ogm.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
