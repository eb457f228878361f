# Layout tool settings of the area recovery

# Timing-driven placement and setup repair give the slack beyond the setup
# margin back as smaller cells.
set_opt_config -spend_slack 1

# The repairs buffer no net against the coupling of its neighbours (the noise
# cures: nets over hardened partitions and into blocks). No limit of the
# specification asks for them, and the sign-off's electrical check reads the
# Liberty and SDC limits, which the repairs still meet. At the top they took
# about 2,000 buffers after global routing.
set_signoff_parts -noise_cures 0
