# Synthesis of the 1.1 GHz grade on gatesyn, best of several seeds
SYNTH_GRADE = gatesyn tools/synth_tries.tcl
export SYNTH_TRIES = 4
