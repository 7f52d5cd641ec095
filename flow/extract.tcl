# Extraction of a routed layout from its DEF

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach file [concat $::env(EXTRACT_LEFS) [list $::env(EXTRACT_DEF) $rules]] {
  if { ![file readable $file] } {
    error "extract: cannot read $file"
  }
}
if { [llength $::env(EXTRACT_LEFS)] == 0 } {
  error "extract: no LEF given"
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed == 0 } {
  error "extract: $::env(EXTRACT_DEF) holds no routed wires"
}

# Cut resistances
# The tech LEF gives the cuts none, so they are set in ohms from the
# platform's setRC.tcl. V9, which that file leaves out, takes V8's value.
set tech [ord::get_db_tech]
foreach { layer ohms } { V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 } {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# write_spef only warns where it cannot write, so the file is looked for
file delete -force $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if { ![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0 } {
  error "extract: $::env(EXTRACT_SPEF) was not written"
}
puts "extract: $routed routed nets written to $::env(EXTRACT_SPEF)"
