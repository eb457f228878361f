kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for analysis, scaled from 800 to 900 MHz
[power.macro_mw]
fakeram_256x128 = 4.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline of the 800 MHz grade: 160.326 x 88 um
[[goal]]
figure = "die_area_um2"
min = 14107
max = 14110
