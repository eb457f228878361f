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

# Partition clock trim
# The trim at the tree reads the aggregator's port registers 25.6 ps earlier,
# against the registers across its boundary, than the flat timing of the routed
# design at the slow corner did in run R29 (2.7 ps early after one buffer by the
# estimate, 22.9 ps late by the flat timing): the top's short branch to the
# aggregator gains less than the tiles' long ones once routed, and the
# aggregator's registers come later against its view than the tiles' do. The
# tiles' errors lie within a buffer's delay either way.
set balance_offsets {u_agg 25.6}
