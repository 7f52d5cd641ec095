# laypnr options of the top's repair against the crosstalk bound after routing
# Setup repair grows cells but never shrinks them, and hold repair pads
# only the ends that miss, so that few cells change after routing. Release
# 1.4's top takes the hold options in its repairs after the tree and on the
# global routes too: without -hold_missed_only, laypnr also padded the ends
# that met the margin, over 1,200 cells where five ends missed.
set ::sru_bound_setup_options {-skip_size_down}
set ::sru_bound_hold_options {-hold_missed_only}
