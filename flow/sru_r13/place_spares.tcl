# Spare cells, then the stage's layout checks
# The flow sources a hook inside a procedure, and the shared spare
# procedures read their settings as globals, so the spare script runs at
# global level.
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
source [file join [file dirname [info script]] .. check_layout.tcl]
