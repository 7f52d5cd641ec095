# Wiring check after an ECO's routing: opens and unrouted nets, by the
# router's own command
proc eco_wiring_faults {} {
  check_wiring
}
