# Synthesis of the 1.1 GHz grade: the team's script, with each build made
# from SYNTH_TRIES seeds and the best by gatesyn's estimate kept. One build
# at 909 ps came out between 1,309 and 1,336 um2 as the SDC's text changed.
rename synthesize synthesize_once
proc synthesize { args } {
  synthesize_once {*}$args -tries $::env(SYNTH_TRIES)
}
source [file join [file dirname [info script]] synth.tcl]
