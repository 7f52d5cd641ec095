# Scan flops in place of plain ones
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# SI stays open until the chains are stitched after a first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "scan swap: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavor] } {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$flavor]
  if { $twin eq "NULL" } {
    error "scan swap: no scan twin for $master"
  }
  set name [$inst getName]
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$term getSigType] ni {POWER GROUND} } {
      lappend pins [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach { pin net } $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Flops that no scan twin stands for
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master] } {
    lappend left "[$inst getName] ($master)"
  }
}
if { [llength $left] } {
  error "scan swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "scan swap: $swapped flops now scan flops"
