# Aggregator settings, 900 MHz grade

# Floorplan
# The grade keeps the 800 MHz outline of 160.326 um. The width is given just under it,
# as the core is rounded up to whole sites.
set outline_width 160.32

# Clock tree and repair
# Hold at the fast corner costs setup at the slow one, most on the input pins,
# which have 374 ps between the budget and the register at 900 MHz. An SLVT
# hold buffer costs 1.65 to 1.7 times its fast-corner delay at the slow corner,
# against 1.9 for RVT, so the grade repairs hold with SLVT buffers alone. The
# input pins are padded with HB2xp67, whose 16 ps at the fast corner keeps the
# chains as short as RVT HB1xp67 ones, to spare the rows at the pins.
set hold_cells {*/HB*xp67_ASAP7_75t_SL}
set hold_buffer HB2xp67_ASAP7_75t_SL


# Routing
# M2 at the head of the east channel, where bank 0's read data pins meet the
# strip above the banks, overflowed by a track with 30% of M2 held back, so the
# grade holds back 25%, as the top holds back 20%.
set route_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
