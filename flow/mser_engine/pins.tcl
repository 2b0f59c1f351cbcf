proc engine_macro {role} {
    foreach inst [block_macros] {
        set name [string map {/ .} [plain_name $inst]]
        if {[string match "*$role.*" $name]} {
            return $inst
        }
    }
    error "no macro for $role"
}

# Pixel pins stand at the south end of the west edge, below the line buffer, and output pins at the south end of the
# east edge, above the run store. The rest form one cluster on the south edge between node bank 2 and the run store,
# which is the same distance from the top's centre in every copy of the engine.
proc place_block_pins {} {
    set line [engine_macro $::MACRO_WEST]
    set bank2 [engine_macro [lindex $::MACRO_SOUTH_ROW 0]]
    set store [engine_macro [lindex $::MACRO_SOUTH_ROW 1]]
    set core [$::block getCoreArea]
    set reach [dbu [expr {$::MACRO_KEEPOUT + $::PIN_EDGE_MARGIN}]]
    set span [dbu $::PIN_STREAM_SPAN]
    set line_box [$line getBBox]
    set west [list [$core yMin] [expr {min([$core yMin] + $span, [$line_box yMin] - $reach)}]]
    set_io_pin_constraint -pin_names [ports_matching $::PIN_WEST_PORTS] -region [region left $west]
    set store_box [$store getBBox]
    set east [list [expr {[$store_box yMax] + $reach}] [expr {[$store_box yMax] + $reach + $span}]]
    set_io_pin_constraint -pin_names [ports_matching $::PIN_EAST_PORTS] -region [region right $east]
    set bank2_box [$bank2 getBBox]
    set south [list [expr {[$bank2_box xMax] + $reach}] [expr {[$store_box xMin] - $reach}]]
    set_io_pin_constraint -pin_names [ports_matching $::PIN_SOUTH_PORTS] -region [region bottom $south]
    place_pins -hor_layers $::PIN_HOR_LAYER -ver_layers $::PIN_VER_LAYER -corner_avoidance 20 \
        -min_distance $::PIN_MIN_DISTANCE -exclude top:*
}

# the engine keeps no cells in groups
proc place_groups {} {
}

# the engine's port routes are short
proc repeat_long_routes {} {
}
