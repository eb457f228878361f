kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for analysis, scaled from 800 to 900 MHz
[power.macro_mw]
fakeram_256x64 = 2.8125
fakeram7_256x32 = 1.6875
fakeram7_128x64 = 1.6875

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

# Outline of the 800 MHz grade: 151.794 x 73 um
[[goal]]
figure = "die_area_um2"
min = 11080
max = 11082
