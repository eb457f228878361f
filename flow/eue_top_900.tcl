# Top settings, 900 MHz grade

# Clock tree and repair
# Hold at the fast corner costs setup at the slow one, most on the input pins,
# which have 374 ps between the budget and the register at 900 MHz. An SLVT
# hold buffer costs 1.65 to 1.7 times its fast-corner delay at the slow corner,
# against 1.9 for RVT, so the grade repairs hold with SLVT buffers alone. The
# input pins are padded with HB2xp67, whose 16 ps at the fast corner keeps the
# chains as short as RVT HB1xp67 ones, to spare the rows at the pins.
set hold_cells {*/HB*xp67_ASAP7_75t_SL}
set hold_buffer HB2xp67_ASAP7_75t_SL
set input_hold_buffer HB2xp67_ASAP7_75t_SL

# Routing
# M2 overflowed by a track on one edge at the aggregator's north-west corner,
# where the north-west tile's message links meet the aggregator's pins and the
# grade's repair buffers them more, so the grade holds back 15% of M2.
set route_adjustments {M2 0.15 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
