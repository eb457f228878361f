rtl/eue_agg.sv
rtl/eue_agg_arbiter.sv
rtl/eue_agg_bank.sv
rtl/eue_agg_control.sv
rtl/eue_agg_crossbar.sv
rtl/eue_agg_input.sv
rtl/eue_agg_readout.sv
rtl/eue_clock_gate.sv
rtl/eue_fifo.sv
rtl/eue_link_out.sv
rtl/eue_sram_128x64.sv
rtl/eue_sram_256x128.sv
rtl/eue_sram_256x32.sv
rtl/eue_sram_256x64.sv
rtl/eue_sync2.sv
rtl/eue_tile.sv
rtl/eue_tile_array.sv
rtl/eue_tile_control.sv
rtl/eue_tile_fetch.sv
rtl/eue_tile_fill.sv
rtl/eue_tile_lane.sv
rtl/eue_tile_params.sv
rtl/eue_tile_requant.sv
rtl/eue_tile_writeback.sv
rtl/eue_top_apb.sv
rtl/eue_top_arbiter.sv
rtl/eue_top_bridge.sv
rtl/eue_top_control.sv
rtl/eue_top_drain.sv
rtl/eue_top_fill.sv
rtl/eue_top_gather.sv
rtl/eue_top_load.sv
rtl/eue_top_readout.sv
rtl/eue_top.sv
tb/models/eue_macro_watch_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/eue_tb_pkg.sv
tb/eue_tb_if.sv
tb/eue_tb_env_pkg.sv
tb/eue_tb.sv
