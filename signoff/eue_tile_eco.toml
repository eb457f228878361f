include = "signoff/eue_tile.limits.toml"
design = "designs/eue_tile_eco.json"

[files]
synth = "build/eue_tile_eco/1_synth.v"
def = "build/eue_tile_eco/6_final.def"
gds = "build/eue_tile_eco/6_final.gds"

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

# The ECO is made on the base revision's routed tile. The removed gates are
# those that flow/eco.tcl lists in reports/eco_cells.rpt, and change with the patch.
[frozen]
start = "build/eue_tile/6_final.def"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = [
  # threshold flops added to a leaf of the configuration clock gate
  "u_params.threshold*",
  # the old message push and read-back gates, removed once their loads moved
  "_18072_", "_18080_", "_18086_", "_18092_", "_18098_", "_18099_", "_18100_",
  "_18106_", "_18112_", "_18118_", "_18124_", "_18130_", "_26941_",
]
reason = "the eight threshold flops join a leaf of the configuration registers' clock gate, and the gates that drove only the patched message push and read-back bits are removed, since the new logic drives their loads"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
