# Area recovery of the ECO revision, at the 800 MHz limits with an outline ceiling
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline ceiling: 6% less cell area at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 13890
