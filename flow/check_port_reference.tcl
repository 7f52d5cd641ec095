# Mean clock arrival of the signed-off top against the SDC's port figures,
# one reading (tiles as views, or flat) and one corner
foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REFERENCE_TOP_NETLIST)
if { $::env(REFERENCE_READING) eq "flat" } {
  read_verilog $::env(REFERENCE_TILE_NETLIST)
}
link_design sru
source $::env(SRU_LAYOUT_SETTINGS)

read_spef $::env(REFERENCE_TOP_SPEF)
if { $::env(REFERENCE_READING) eq "flat" } {
  foreach tile [get_cells -filter "ref_name == sru_tile" *] {
    read_spef -path [get_full_name $tile] $::env(REFERENCE_TILE_SPEF)
  }
}

set ::clock_tree_built 1
set corner $::env(REFERENCE_CORNER)
set ::port_corner $corner
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]

# The figures under test, which may differ from those beside the SDC
source $::env(REFERENCE_FIGURES)
source /opt/signoff/sdc.tcl
set failed 0
dict for { clock figures } $::port_reference {
  lassign [dict get $figures $corner] early late
  set mean [mean_clock_arrival $clock]
  set outside [expr { max($early - $mean, $mean - $late, 0.0) }]
  set verdict ok
  if { $outside > $::env(REFERENCE_TOLERANCE) } {
    set verdict FAIL
    set failed 1
  }
  puts [format "port reference %s %s %s: mean %.2f, figures %.1f to %.1f, outside by %.2f ps, %s" \
    $::env(REFERENCE_READING) $corner $clock $mean $early $late $outside $verdict]
}
exit $failed
