{
  "top": "eue_top",
  "files": [
    "build/eco/src/rtl/eue_agg.sv",
    "build/eco/src/rtl/eue_agg_arbiter.sv",
    "build/eco/src/rtl/eue_agg_bank.sv",
    "build/eco/src/rtl/eue_agg_control.sv",
    "build/eco/src/rtl/eue_agg_crossbar.sv",
    "build/eco/src/rtl/eue_agg_input.sv",
    "build/eco/src/rtl/eue_agg_readout.sv",
    "build/eco/src/rtl/eue_clock_gate.sv",
    "build/eco/src/rtl/eue_fifo.sv",
    "build/eco/src/rtl/eue_link_out.sv",
    "build/eco/src/rtl/eue_sram_128x64.sv",
    "build/eco/src/rtl/eue_sram_256x128.sv",
    "build/eco/src/rtl/eue_sram_256x32.sv",
    "build/eco/src/rtl/eue_sram_256x64.sv",
    "build/eco/src/rtl/eue_sync2.sv",
    "build/eco/src/rtl/eue_tile.sv",
    "build/eco/src/rtl/eue_tile_array.sv",
    "build/eco/src/rtl/eue_tile_control.sv",
    "build/eco/src/rtl/eue_tile_fetch.sv",
    "build/eco/src/rtl/eue_tile_fill.sv",
    "build/eco/src/rtl/eue_tile_lane.sv",
    "build/eco/src/rtl/eue_tile_params.sv",
    "build/eco/src/rtl/eue_tile_requant.sv",
    "build/eco/src/rtl/eue_tile_writeback.sv",
    "build/eco/src/rtl/eue_top_apb.sv",
    "build/eco/src/rtl/eue_top_arbiter.sv",
    "build/eco/src/rtl/eue_top_bridge.sv",
    "build/eco/src/rtl/eue_top_control.sv",
    "build/eco/src/rtl/eue_top_drain.sv",
    "build/eco/src/rtl/eue_top_fill.sv",
    "build/eco/src/rtl/eue_top_gather.sv",
    "build/eco/src/rtl/eue_top_load.sv",
    "build/eco/src/rtl/eue_top_readout.sv",
    "build/eco/src/rtl/eue_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "eue_tb",
    "files": [
      "build/eco/src/tb/eue_tb_pkg.sv",
      "build/eco/src/tb/eue_tb_if.sv",
      "build/eco/src/tb/eue_tb_env_pkg.sv",
      "build/eco/src/tb/eue_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +eco=workload +cases=build/eco/src/tests/cases",
      "+test=backpressure",
      "+test=counts +eco=pruning +cases=build/eco/src/tests/cases",
      "+test=saturation",
      "+test=apb_errors +eco=window",
      "+test=reset_core +eco=reset_core",
      "+test=reset_apb +eco=reset_apb",
      "+test=reset_both",
      "+test=scan_start",
      "+test=ordering",
      "+test=iterations",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/eue_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128",
    "eue_tile",
    "eue_agg"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grade_800.sdc",
      "constraints/eue_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
