# Aggregator settings, area recovery

# Floorplan
# Outline fixed from the trial (R29): 1,869.4 um2 of cells and taps and 5,617.9 um2
# of SRAMs at 56.0% need a core of 13,370 um2, 154.278 um wide on 321 rows, a die
# of 155.466 um. The width is given just under it, as the core is rounded up to
# whole sites.
set outline_width 155.46
# The clock tree, the hold buffers and the repairs after placement add cells that
# the netlist does not hold: 1,928.1 um2 of cells and taps in the first final
# layout on this outline against 1,694.4 um2 placed (R29).
set growth_allowance [expr {1928.1 / 1694.4 - 1.0}]
# The pins of the ECO revision's aggregator keep their face and order, moved in
# proportion to the narrower width.
set pin_copy_scaled 1

# Cells
# Placement and repair may also choose the small xp and x1p gates.
set dont_use_cells {SDF* ICG* DFFHQx4*}

# Clock tree
# The tree's leaves drive from 6x buffers in place of 12x ones.
set clock_buffers {BUFx6f_ASAP7_75t_L}

# Hold
# The input pins are padded with the longest hold buffer that the miss still
# needs, by each one's delay at the fast corner in ps: an HB4 gives about 1.5
# times the delay of an HB1 for each um2.
set hold_pad_buffers {HB4xp67_ASAP7_75t_R 38 HB3xp67_ASAP7_75t_R 29 HB2xp67_ASAP7_75t_R 22 HB1xp67_ASAP7_75t_R 15}

# Macros
# The die is 4.9 um narrower. Taken from the gap between the bank pairs alone, it
# left under 10 um there, and M2 and M4 overflowed at the head of the east channel
# beside bank 0 in the trial. The pairs stand nearer the ends instead, the west pair
# 1.728 um and the east pair 1.296 um left of the ECO revision's places, which
# leaves 12.76 um between them. Each shift is a whole multiple of 0.432 um, on both
# the site grid and the 48 nm tracks of M4 and M5, so every bank's pins meet the
# tracks as in the ECO revision. Shifted by other amounts, bank 1's pins stood
# 12 nm off, and the router left 33 M4 line ends 38 nm from their pins' vias,
# under the 40 nm of the kit's rule M4.S.2 (R29).
set macro_pairs {
  {fakeram_256x128 west 16.0 19.17 2}
  {fakeram_256x128 east 16.0 23.46 0}
}

# Routing
# M2 at the head of the east channel, where bank 0's read data pins meet the
# strip above the banks, overflows by a track with 30% of M2 held back, so the
# implementation holds back 25%, as the 900 MHz grade does. On the fixed outline
# the strip's horizontal tracks there still overflowed by one, so 15% of M4 is
# held back in place of 20%.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
