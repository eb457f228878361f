{
  "top": "eue_tile",
  "files": [
    "rtl/eue_clock_gate.sv",
    "rtl/eue_fifo.sv",
    "rtl/eue_link_out.sv",
    "rtl/eue_sram_128x64.sv",
    "rtl/eue_sram_256x32.sv",
    "rtl/eue_sram_256x64.sv",
    "rtl/eue_tile_array.sv",
    "rtl/eue_tile_control.sv",
    "rtl/eue_tile_fetch.sv",
    "rtl/eue_tile_fill.sv",
    "rtl/eue_tile_lane.sv",
    "rtl/eue_tile_params.sv",
    "rtl/eue_tile_requant.sv",
    "rtl/eue_tile_writeback.sv",
    "rtl/eue_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eue_tb",
    "files": [
      "rtl/eue_agg.sv",
      "rtl/eue_agg_arbiter.sv",
      "rtl/eue_agg_bank.sv",
      "rtl/eue_agg_control.sv",
      "rtl/eue_agg_crossbar.sv",
      "rtl/eue_agg_input.sv",
      "rtl/eue_agg_readout.sv",
      "rtl/eue_sram_256x128.sv",
      "rtl/eue_sync2.sv",
      "rtl/eue_top_apb.sv",
      "rtl/eue_top_arbiter.sv",
      "rtl/eue_top_bridge.sv",
      "rtl/eue_top_control.sv",
      "rtl/eue_top_drain.sv",
      "rtl/eue_top_fill.sv",
      "rtl/eue_top_gather.sv",
      "rtl/eue_top_load.sv",
      "rtl/eue_top_readout.sv",
      "rtl/eue_top.sv",
      "tb/eue_tb_pkg.sv",
      "tb/eue_tb_if.sv",
      "tb/eue_tb_env_pkg.sv",
      "tb/eue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=counts",
      "+test=saturation",
      "+test=apb_errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=scan_start",
      "+test=ordering",
      "+test=iterations",
      "+test=random"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/eue_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grade_800.sdc",
      "constraints/eue_tile_func.sdc"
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
