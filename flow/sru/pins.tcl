# Port placement
source $::env(SRU_OUTLINE_TCL)

lassign $sru_keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $sru_tile_size tile_width
lassign $sru_tile_slot(0) slot slot0_x
lassign $sru_tile_slot(3) slot slot3_x

# Clock on the south edge, below the keep-out's centre
place_pin -pin_name clk -layer M5 -location [list [expr { ($keepout_x0 + $keepout_x1) / 2 }] 0] \
  -force_to_die_boundary

# Input stream on the west edge, in the gap between the input banks
lassign $sru_in_gap gap_y0 gap_y1
set_io_pin_constraint -pin_names [get_ports in_*] -region left:$gap_y0-$gap_y1

# Output stream on the east edge, between the output SRAMs
lassign $sru_out_gap gap_y0 gap_y1
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$gap_y0-$gap_y1

# APB, resets and scan on the south edge, where the clock trunk runs from
# the T0S-T1S channel to the T2S-T3S channel
set south_x0 [expr { $slot0_x + $tile_width }]
set_io_pin_constraint -pin_names [get_ports {apb_* rst_n scan_*}] -region bottom:$south_x0-$slot3_x
