# Picture of the routed tile, with the supply grid and fill hidden
foreach lef $::env(TILE_LEFS) {
  read_lef $lef
}
read_def $::env(TILE_DEF)

save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(TILE_IMAGE)
