# Edge tile settings, area recovery

# Floorplan
# Outline fixed from the trial (R29): 3,069.1 um2 of cells and taps and 2,829.0 um2
# of SRAMs fill 56.06% of a core 146.50 um wide on 266 rows. The outline formula at
# exactly 56.0% gives 147.852 um, a die of 10,793 um2, over the ceiling of 10,790, so
# the tile keeps the widest whole-site outline within it, 147.69 um.
set outline_width 147.69
# The clock tree, the hold buffers and the repairs after placement add cells that
# the netlist does not hold: 3,069.1 um2 of cells and taps in the trial's final
# layout against 2,903.3 um2 placed.
set growth_allowance [expr {3069.1 / 2903.3 - 1.0}]
# The pins of the ECO revision's tile keep their face and order, moved in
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
