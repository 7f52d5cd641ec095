# Picture of a stage's DEF
foreach lef $::env(SRU_LEFS) {
  read_lef $lef
}
read_def $::env(SRU_DEF)

# Cells and macros, with the supply nets hidden
save_image -resolution $::env(SRU_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names true} \
  $::env(SRU_IMAGE)
