tb/models/eue_macro_watch_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/eue_sync2.sv
rtl/eue_clock_gate.sv
rtl/eue_top_bridge.sv
tests/bridge/eue_top_bridge_tb.sv
