rtl/eue_clock_gate.sv
rtl/eue_fifo.sv
rtl/eue_link_out.sv
rtl/eue_sram_128x64.sv
rtl/eue_sram_256x32.sv
rtl/eue_sram_256x64.sv
rtl/eue_tile_array.sv
rtl/eue_tile_control.sv
rtl/eue_tile_fetch.sv
rtl/eue_tile_fill.sv
rtl/eue_tile_lane.sv
rtl/eue_tile_params.sv
rtl/eue_tile_requant.sv
rtl/eue_tile_writeback.sv
rtl/eue_tile.sv
