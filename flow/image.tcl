foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 2 $::env(LAYOUT_IMAGE)
