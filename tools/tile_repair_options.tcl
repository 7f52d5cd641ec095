# laypnr options of the 1.1 GHz tile's repair after the tree
# -few_cells keeps setup repair to the cells of failing paths, and
# -hold_missed_only pads only the ends that miss hold.
set ::sru_tile_repair_options {-few_cells -hold_missed_only}
