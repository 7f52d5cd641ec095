# Wire RC of the kit, with M8 and M9 added
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Values are the extraction rules'.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# Settings of the tools, estimates from the extraction rules among them
source $::env(SRU_LAYOUT_SETTINGS)
