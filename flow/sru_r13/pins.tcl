# Ports where release 1.1 placed them
# The cluster abuts release 1.1's pins, so each port takes the place, layer
# and edge that the pin placement of release 1.1's top gave it, and the pin
# placer has nothing left to place. Release 1.1's own script places the clock
# pin, which its pin placement leaves out.
source [file join [file dirname [info script]] .. sru pins.tcl]
source $::env(SRU_PIN_PLACEMENT)
set block [ord::get_db_block]
set open {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$port getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER} } {
    lappend open [$port getName]
  }
}
if { [llength $open] } {
  error "pins: [llength $open] ports have no place in $::env(SRU_PIN_PLACEMENT), such as [lindex $open 0]"
}
