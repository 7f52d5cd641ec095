# Supply pins on M6 alone
# The core fills the die, so pdngen also makes pins of the M1 and M2 rails
# where they meet the die edge. They are removed, and the top meets the
# tile's supplies only on the M6 stripes, from M7.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M6" } {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

source [file dirname [info script]]/../check_layout.tcl
