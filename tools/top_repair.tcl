# Repair settings of the top, kept in the database from the first placement

# No crosstalk cures
# Without set_signoff_aim, laypnr's repairs still buffer weak drivers, tile
# inputs and wires over the tiles against coupling noise, though no limit or
# sign-off check asks for it. At the top that was some 7,000 buffers in
# global placement alone, most of them behind FAx1, INVx1 and SDFHx1 outputs.
set_signoff_parts -noise_cures 0

# Setup repair past an end out of reach
# scan_en into the APB registers stays about 110 ps short in the flow's SDC
# after the tree. Going by that end, the repair after the tree was taken back
# whole (RSZ-9930), and the fraction lanes kept 6 ps against the 20 ps margin.
set_opt_config -close_reachable 1
