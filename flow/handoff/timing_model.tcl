# Timing view of the routed top at one corner
# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow clock-to-output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
source $::env(SRU_LAYOUT_SETTINGS)
read_spef $::env(HANDOFF_SPEF)

# The SDC has no set_driving_cell, since the model would count the driver
# into every arc of the clock port.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_LIB)
write_timing_model -library_name sru_$corner -cell_name sru $view

# The SRAMs have a typical view only and the tiles are timed by their own
# views, so every figure of this model is an estimate, and its header says so.
set note "Estimate: the SRAMs are timed by their typical-only views (derated 10% each way)\
  and the eight tiles by their sru_tile_$corner views."
set channel [open $view]
set text [read $channel]
close $channel
if { ![regsub {comment : "";} $text "comment : \"$note\";" text] } {
  error "timing model: no comment attribute in $view"
}
set channel [open $view w]
puts -nonewline $channel "/* $note */\n$text"
close $channel
puts "timing model: $view"
