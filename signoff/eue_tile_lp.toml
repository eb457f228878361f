include = "signoff/eue_tile_lp.limits.toml"
design = "designs/eue_tile_lp.json"

[files]
synth = "build/lp/eue_tile/1_synth.v"
def = "build/lp/eue_tile/6_final.def"
gds = "build/lp/eue_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_800.sdc", "constraints/eue_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_800.sdc", "constraints/eue_tile_shift.sdc"]

# Port budgets: the outside takes 60% of the period, and inputs may change
# 55 ps ahead of the mean clock to cover the spread between partitions
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.055, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.055, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# SRAMs elsewhere in the block, for the testbench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after floorplan and placement"

# The low-power implementation keeps the outline and pins of the ECO revision
[frozen]
start = "build/eue_tile_eco/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the low-power implementation is laid out again on the ECO revision's outline, pins and macro places, so that the chip's floorplan keeps the footprint"

# Power recovery against the ECO revision at 800 MHz (run R21, 28.917 mW in all,
# 4.176 mW in the level's own cells): 15% less power, 10% less in the own cells
[[goal]]
figure = "power_mw"
max = 24.579

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.758

# The project's own margins
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Utilization within 56 +-2%, so the fixed outline keeps its cost and its room
[[goal]]
figure = "utilisation_pct"
min = 54
max = 58

# Each SRAM clock gate holds its enable in a latch that is open while the clock
# is high, so that the SRAM clock rests high and falls only before an access
[[allow]]
what = "latch"
names = ["*.u_clock_gate.u_idle_latch"]
reason = "the latch of an SRAM clock gate is transparent in the high phase and holds the gate's state through the low phase, as the gate's clock-gating check requires"

# The gate watches of lp/tb judge every clock gate and SRAM clock gate with the
# kit's cell, which the bench's own gate model cannot, on runs with rest, resets and scan
[[extra_bench]]
top = "eue_tb"
files = ["build/lp/src/rtl/eue_agg.sv", "build/lp/src/rtl/eue_agg_arbiter.sv", "build/lp/src/rtl/eue_agg_bank.sv", "build/lp/src/rtl/eue_agg_control.sv", "build/lp/src/rtl/eue_agg_crossbar.sv", "build/lp/src/rtl/eue_agg_input.sv", "build/lp/src/rtl/eue_agg_readout.sv", "build/lp/src/rtl/eue_sram_256x128.sv", "build/lp/src/rtl/eue_sync2.sv", "build/lp/src/rtl/eue_top_apb.sv", "build/lp/src/rtl/eue_top_arbiter.sv", "build/lp/src/rtl/eue_top_bridge.sv", "build/lp/src/rtl/eue_top_control.sv", "build/lp/src/rtl/eue_top_drain.sv", "build/lp/src/rtl/eue_top_fill.sv", "build/lp/src/rtl/eue_top_gather.sv", "build/lp/src/rtl/eue_top_load.sv", "build/lp/src/rtl/eue_top_readout.sv", "build/lp/src/rtl/eue_top.sv", "build/lp/src/tb/eue_tb_pkg.sv", "build/lp/src/tb/eue_tb_if.sv", "build/lp/src/tb/eue_tb_env_pkg.sv", "build/lp/src/tb/eue_tb.sv", "lp/tb/eue_gate_watch.sv", "lp/tb/eue_sram_gate_watch.sv", "lp/tb/eue_gate_watch_bind.sv"]
inc = ["build/lp/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +eco=workload +cases=build/lp/src/tests/cases", "+test=reset_core +eco=reset_core", "+test=reset_both", "+test=scan_start"]
