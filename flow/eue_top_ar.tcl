# Top settings, area recovery

# Floorplan
# The top's outline follows its partitions' abstracts, two tile widths and a
# channel wide, at the same height.

# Cells
# Placement and repair may also choose the small xp and x1p gates.
set dont_use_cells {SDF* ICG* DFFHQx4*}

# Clock tree
# The tree's leaves drive from 6x buffers in place of 12x ones.
set clock_buffers {BUFx6f_ASAP7_75t_L}

# Hold
# The input pins are padded with the longest hold buffer that the miss still
# needs, by each one's delay at the fast corner in ps.
set hold_pad_buffers {HB4xp67_ASAP7_75t_R 38 HB3xp67_ASAP7_75t_R 29 HB2xp67_ASAP7_75t_R 22 HB1xp67_ASAP7_75t_R 15}
