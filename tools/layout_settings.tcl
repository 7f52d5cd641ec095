# laypnr settings of both levels
# Sourced by each level's layer RC file, so by every stage of the flow, and
# by the project's own timing sessions. The repair settings are also kept in
# the database from the first placement on.

# Gates whose inputs carry one signal are timed one input at a time, as
# OpenSTA does in the sign-off. laypnr's default takes such inputs as
# switching together, which read setup up to 13 ps and hold up to 26 ps
# worse than the sign-off on the routed layouts of release 1.0.
set_joint_inputs 0

# Estimates on placements and global routes foretell extraction from the
# platform's rules, also where platform scripts set layer RC later. From the
# layer RC alone they read the wire capacitance of release 1.0's global
# routes 11% (top) and 18% (tile) over the sign-off's extraction, and that
# of the clock nets about 30% over.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# No crosstalk cures
# Without set_signoff_aim, laypnr's repairs still buffer weak drivers, tile
# inputs and wires over the tiles against coupling noise, though no limit or
# sign-off check asks for it. At the top that was some 7,000 buffers in
# global placement alone, most of them behind FAx1, INVx1 and SDFHx1 outputs.
set_signoff_parts -noise_cures 0

# Setup repair past an end out of reach
# scan_en into the APB registers stays about 110 ps short in the top's flow
# SDC after the tree. Going by that end, the repair after the tree was taken
# back whole (RSZ-9930), and the fraction lanes kept 6 ps against the 20 ps
# margin.
set_opt_config -close_reachable 1
