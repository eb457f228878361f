include = "signoff/eue_top_ar.limits.toml"
design = "designs/eue_top_ar.json"

# Mutant proofs of the top ran out of time on a loaded machine and counted as
# survivors, so every tool's time-out is doubled
patience = 2

[files]
synth = "build/ar/eue_top/1_synth.v"
def = "build/ar/eue_top/6_final.def"
gds = "build/ar/eue_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_800.sdc", "constraints/eue_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_800.sdc", "constraints/eue_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram_256x64.sv"]

# The partitions' SRAMs, for their RTL
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/eue_macro_watch_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "eue_tile"
lef = "build/ar/eue_tile/views/eue_tile.lef"
gds = "build/ar/eue_tile/6_final.gds"
lib = { slow = "build/ar/eue_tile/views/eue_tile_slow.lib", typical = "build/ar/eue_tile/views/eue_tile_typical.lib", fast = "build/ar/eue_tile/views/eue_tile_fast.lib" }
report = "build/signoff/eue_tile_ar/report.json"

[[macro]]
name = "eue_agg"
lef = "build/ar/eue_agg/views/eue_agg.lef"
gds = "build/ar/eue_agg/6_final.gds"
lib = { slow = "build/ar/eue_agg/views/eue_agg_slow.lib", typical = "build/ar/eue_agg/views/eue_agg_typical.lib", fast = "build/ar/eue_agg/views/eue_agg_fast.lib" }
report = "build/signoff/eue_agg_ar/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after floorplan and placement"

# Functional mode drops setup on the scan ports, which makes them read as
# asynchronous inputs there
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_agg.scan_in", "u_tile*.scan_in"]
reason = "scan data moves only while scan_en is high; functional mode holds scan_en low, so no scan flop takes scan_in and nothing crosses"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
reason = "each reset pin is asynchronous and passes a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_bridge.acknowledge", "u_bridge.core_alive"]
reason = "the request, acknowledge and core-alive flags of the register crossing each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata", "u_bridge.response_rdata", "u_bridge.response_error"]
reason = "held while the request or the acknowledge is high, and loaded on the other side only under its synchronized flag"

# The register map is word-aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte-address bits 1 and 0 are ignored"

# The area recovery keeps the pin order of the ECO revision's top, on a
# smaller outline
[frozen]
start = "build/eue_top_eco/6_final.def"
keep = ["pin_order"]
reason = "the area recovery is laid out again from the ECO revision's RTL on a smaller outline, and keeps each pin on its face in the same order, so that the chip's floorplan keeps its connections"

# Goals of the area recovery: 6% less cell area than the ECO revision's, and
# its power at most, with the setup and hold margins of every level
[[goal]]
figure = "cell_area_um2"
max = 2430

[[goal]]
figure = "power_mw"
max = 162.943

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.003

# Outline fixed from the trial, as this implementation's freeze: 305.370 x 254.07 um
[[goal]]
figure = "die_area_um2"
min = 77584
max = 77586

# The clock-gate watch of lp/tb judges every clock gate with the kit's cell,
# which the bench's own gate model cannot, on runs with rest, resets and scan
[[extra_bench]]
top = "eue_tb"
files = ["build/eco/src/tb/eue_tb_pkg.sv", "build/eco/src/tb/eue_tb_if.sv", "build/eco/src/tb/eue_tb_env_pkg.sv", "build/eco/src/tb/eue_tb.sv", "lp/tb/eue_gate_watch.sv", "tests/watch/eue_gate_watch_bind.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +eco=workload +cases=build/eco/src/tests/cases", "+test=reset_core +eco=reset_core", "+test=reset_both", "+test=scan_start"]
