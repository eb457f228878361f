include = "signoff/eue_tile_sp.limits.toml"
design = "designs/eue_tile_sp.json"

[files]
synth = "build/sp/eue_tile/1_synth.v"
def = "build/sp/eue_tile/6_final.def"
gds = "build/sp/eue_tile/6_final.gds"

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

# The spare-cell revision keeps the outline and pins of the ECO revision
[frozen]
start = "build/eue_tile_eco/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the spare-cell revision is laid out again on the ECO revision's outline, pins and macro places, so that the chip's floorplan keeps the footprint"

# Utilization within 56 +-2%, spare cells included, so the fixed outline keeps
# its cost and its room
[[goal]]
figure = "utilisation_pct"
min = 54
max = 58
