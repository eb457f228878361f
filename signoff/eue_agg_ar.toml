include = "signoff/eue_agg_ar.limits.toml"
design = "designs/eue_agg_ar.json"

[files]
synth = "build/ar/eue_agg/1_synth.v"
def = "build/ar/eue_agg/6_final.def"
gds = "build/ar/eue_agg/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_800.sdc", "constraints/eue_agg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_800.sdc", "constraints/eue_agg_shift.sdc"]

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
name = "fakeram_256x128"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram_256x128.sv"]

# SRAMs elsewhere in the block, for the testbench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# The unit testbench sees the aggregator's own ports, which the top-level
# testbench cannot, and checks their rules in every cycle
[[extra_bench]]
top = "eue_agg_tb"
files = ["tests/agg/eue_agg_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after floorplan and placement"

# Every message feature is 0 to 127, so bit 7 of each of the 32 features on
# the four links carries nothing and the aggregator does not read it
[[allow]]
what = "unread_input"
names = ["msg_data[7]", "msg_data[15]", "msg_data[23]", "msg_data[31]", "msg_data[39]", "msg_data[47]", "msg_data[55]", "msg_data[63]", "msg_data[71]", "msg_data[79]", "msg_data[87]", "msg_data[95]", "msg_data[103]", "msg_data[111]", "msg_data[119]", "msg_data[127]", "msg_data[135]", "msg_data[143]", "msg_data[151]", "msg_data[159]", "msg_data[167]", "msg_data[175]", "msg_data[183]", "msg_data[191]", "msg_data[199]", "msg_data[207]", "msg_data[215]", "msg_data[223]", "msg_data[231]", "msg_data[239]", "msg_data[247]", "msg_data[255]"]
reason = "a new edge state feature is clamped to 0..127, so bit 7 of every message feature is always 0 and is not read"

# The area recovery keeps the pin order of the ECO revision's aggregator, on a
# smaller outline
[frozen]
start = "build/eue_agg/6_final.def"
keep = ["pin_order"]
reason = "the area recovery is laid out again from the ECO revision's RTL on a smaller outline, and keeps each pin on its face in the same order, so that the chip's floorplan keeps its connections"

# Goals of the area recovery: 6% less cell area than the ECO revision's, and
# its power at most, with the setup and hold margins of every level
[[goal]]
figure = "cell_area_um2"
max = 1900

[[goal]]
figure = "power_mw"
max = 26.078

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.003

# Utilization at 56%, within half a point, so the smaller outline keeps the
# cost that the specification sets
[[goal]]
figure = "utilisation_pct"
min = 55.5
max = 56.5

# Outline fixed from the trial, as this implementation's freeze: 155.466 x 88 um
[[goal]]
figure = "die_area_um2"
min = 13680
max = 13682
