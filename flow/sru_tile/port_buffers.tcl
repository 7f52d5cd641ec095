# Port buffers into the bands of their registers
# The placer added the port buffers only now, and with the input band full
# of registers it left most of them below it, so that each input net ran
# down out of the band and back up again. That crowded M3 along the band's
# lower edge. Each buffer on a port net joins the band of its port, and the
# legalizer then places it there.
set block [ord::get_db_block]
foreach { name direction } { inputs INPUT outputs OUTPUT } {
  set region [$block findRegion $name]
  if { $region eq "NULL" } {
    error "port buffers: no region $name"
  }
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] ne $direction || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
         [regexp {^(clk|scan_)} [$port getName]] } {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL" } {
        $region addInst $inst
        incr count
      }
    }
  }
  puts "port buffers: $count $name buffers held in the band of their pins"
}
