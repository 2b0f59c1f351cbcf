foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set options {}
if {$::env(LAYOUT_SUPPLY) eq "off"} {
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
save_image -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_IMAGE)
