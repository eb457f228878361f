include = "signoff/eue_tile_mo.limits.toml"
design = "designs/eue_tile_mo.json"

# The equivalence of the changed tile's MAC lanes, mapped onto spare kinds,
# left 23 registers undecided at the default time-outs twice in R32, with four
# sign-off runs side by side; it passed at 770 s in R31 with three
patience = 2

[files]
synth = "build/mo/eue_tile/1_synth.v"
def = "build/mo/eue_tile/6_final.def"
gds = "build/mo/eue_tile/6_final.gds"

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

# The change is made in the metal and via layers of the spare-cell tile alone:
# the same cells in the same places, fill included, and M1 as it was
[frozen]
start = "build/sp/eue_tile/6_final.def"
keep = ["base_layers", "outline", "pins", "pin_order"]
layers = ["M1"]
reason = "the feature select is made from spare cells of the routed spare-cell tile by rewiring their pins and the revision tie cells, in the metal and via layers above M1 alone"

# No cell is added, removed, moved or resized by the change
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# Utilization within 56 +-2%, spare cells included
[[goal]]
figure = "utilisation_pct"
min = 54
max = 58
