# Top settings, spare-cell revision

# Spare cells
# The top takes the usual clusters alone, in its own rows.

# Routing
# Global routing overflowed by one M2 track in the channel between the aggregator and
# the south-east tile, beside the spare cluster that serves the channel's pipeline
# registers there, with 20% of M2 held back. The top holds back 15%, as the 900 MHz
# grade's top does.
set route_adjustments {M2 0.15 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
