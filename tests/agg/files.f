tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
rtl/eue_clock_gate.sv
rtl/eue_fifo.sv
rtl/eue_link_out.sv
rtl/eue_sram_256x128.sv
rtl/eue_agg_arbiter.sv
rtl/eue_agg_bank.sv
rtl/eue_agg_control.sv
rtl/eue_agg_crossbar.sv
rtl/eue_agg_input.sv
rtl/eue_agg_readout.sv
rtl/eue_agg.sv
tests/agg/eue_agg_tb.sv
