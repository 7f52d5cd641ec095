# Wire RC of the kit, with clock wires taken as M5
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6, and M5 has 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Settings of the tools, estimates from the extraction rules among them
source $::env(SRU_LAYOUT_SETTINGS)
