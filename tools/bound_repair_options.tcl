# laypnr options of the top's repair against the crosstalk bound after routing
# Setup repair grows cells but never shrinks them, and hold repair pads
# only the ends that miss, so that few cells change after routing.
set ::sru_bound_setup_options {-skip_size_down}
set ::sru_bound_hold_options {-hold_missed_only}
