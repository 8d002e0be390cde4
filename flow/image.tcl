foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and pin marks, without the grid
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(IMAGE)
