foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply grid, and on a routed design the signal wires, hide the cells unless they are turned off.
set options {}
if {$::env(LAYOUT_SUPPLY) eq "off"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES) eq "off"} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
    lappend options -display_option {Nets/Reset false}
}
save_image -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_IMAGE)
