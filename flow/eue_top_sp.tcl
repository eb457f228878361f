# Top settings, spare-cell revision

# Spare cells
# The top takes the usual clusters alone, in its own rows.

# Routing
# Global routing overflowed by one M2 track in the channel between the aggregator and
# the south-east tile, beside the spare cluster that serves the channel's pipeline
# registers there, with 20% of M2 held back. The top holds back 15%, as the 900 MHz
# grade's top does.
set route_adjustments {M2 0.15 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}

# Partition clock trim
# The flat timing of the routed design at the slow corner (the register table
# of the spare-cell build's own checks, run R32) read two partitions' port
# registers away from where the trim's estimate put them against the registers
# across their boundaries: the aggregator's 18.2 ps later (-22.4 against
# -4.2 ps after one buffer), as in the area recovery, whose short top-level
# branch to the aggregator gains less once routed than the tiles' long ones;
# and u_tile2's 3.9 ps earlier (12.9 against 9.0 ps early, with no buffer), which
# left it at the edge of taking a buffer. Together they made the spread
# between u_tile2's message link and the aggregator's input registers 50.5 ps.
# The other tiles lay within 3.7 ps of the estimate, inside one buffer's delay.
set balance_offsets {u_agg 18.2 u_tile2 -3.9}
