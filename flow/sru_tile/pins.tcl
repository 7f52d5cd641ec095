# Pin sides of the tile
# Inputs enter on the inner (north) edge and outputs leave on the outer
# (south) edge, each group within the west 40% of its edge, so that the top
# can keep the pins of mirrored neighbours clear of its keep-out.
set die [[ord::get_db_block] getDieArea]
set micron [ord::microns_to_dbu 1.0]
set west [expr { double([$die xMin]) / $micron }]
set west_end [expr { $west + 0.4 * ([$die xMax] - [$die xMin]) / $micron }]
set span [format "%.3f-%.3f" $west $west_end]

set inputs [lmap port [all_inputs] { get_full_name $port }]
set outputs [lmap port [all_outputs] { get_full_name $port }]
set_io_pin_constraint -pin_names $inputs -region top:$span
set_io_pin_constraint -pin_names $outputs -region bottom:$span
