# One mode's constraints, resolved on the final database for hand-off
# Every corner is loaded, so that each port delay refers to the register
# nearest the mean clock arrival at all of them. Constraints whose port
# delays are a figure for each corner are resolved one corner at a time.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

set output $::env(HANDOFF_OUTPUT)
write_sdc $output.written
set channel [open $output.written]
set written [split [read $channel] \n]
close $channel
file delete $output.written

# The driving cell is named without its library, which differs by corner,
# and a derate on the SRAMs' cells comes once, not once for each corner's
# copy of their library.
set lines {}
set seen {}
foreach line $written {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if { [string match set_timing_derate* $line] } {
    if { [dict exists $seen $line] } {
      continue
    }
    dict set seen $line 1
  }
  lappend lines $line
}

set mode [file rootname [file tail $::env(HANDOFF_MODE_SDC)]]
set database [string map [list [pwd]/ {}] $::env(HANDOFF_DB)]
set header [list \
  "# [[ord::get_db_block] getName], $mode mode, resolved for hand-off (ps, fF)" \
  "# Written by write_sdc after read_sdc of $::env(HANDOFF_MODE_SDC) on $database" \
  "# ($::env(HANDOFF_TARGET)), with the [join $corners {, }] libraries, the sign-off's parasitics and propagated clocks." \
  [expr { [regexp -- {-reference_pin} $written] ?
    "# Port delays count from the -reference_pin register, the one nearest the mean clock arrival." :
    "# Port delays count from the clock's edge and hold the block's mean clock arrival at this corner." }]]
set text [join [concat $header $lines] \n]

# A standalone SDC names no file of this machine
if { [regexp -line {(^|[\s\{\["'])(/[\w.-]+)+} $text path] } {
  error "sdc: $output would name the path $path"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "sdc: $output, [llength $lines] lines"
