foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.1 $::env(IMAGE)
