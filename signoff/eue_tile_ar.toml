include = "signoff/eue_tile_ar.limits.toml"
design = "designs/eue_tile_ar.json"

[files]
synth = "build/ar/eue_tile/1_synth.v"
def = "build/ar/eue_tile/6_final.def"
gds = "build/ar/eue_tile/6_final.gds"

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

# The area recovery keeps the pin order of the ECO revision's tile, on a
# smaller outline
[frozen]
start = "build/eue_tile_eco/6_final.def"
keep = ["pin_order"]
reason = "the area recovery is laid out again from the ECO revision's RTL on a smaller outline, and keeps each pin on its face in the same order, so that the chip's floorplan keeps its connections"

# Goals of the area recovery: 6% less cell area than the ECO revision's, and
# its power at most, with the setup and hold margins of every level
[[goal]]
figure = "cell_area_um2"
max = 3002

[[goal]]
figure = "power_mw"
max = 28.917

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

# Outline fixed from the trial, as this implementation's freeze: 147.69 x 73 um
[[goal]]
figure = "die_area_um2"
min = 10780
max = 10782
