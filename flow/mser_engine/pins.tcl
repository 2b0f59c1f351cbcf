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

# The registers that the stream pins feed or drive stand beside those pins. Their port paths have under a
# nanosecond at the pin end, and the placer otherwise left them 300 to 480 um from the pins, and the output
# registers up to 1.9 mm.
proc place_groups {} {
    set core [$::block getCoreArea]
    set depth [dbu $::PORT_GROUP_DEPTH]
    set reach [dbu $::PORT_GROUP_REACH]
    foreach {group_name pin_patterns register_patterns} $::PORT_GROUPS {
        set y_min [$core yMax]
        set y_max [$core yMin]
        set x_pin 0
        foreach name [ports_matching $pin_patterns] {
            set box [[$::block findBTerm $name] getBBox]
            set y_min [expr {min($y_min, [$box yMin])}]
            set y_max [expr {max($y_max, [$box yMax])}]
            set x_pin [$box xMin]
        }
        if {$y_min > $y_max} {
            error "place: no pins for $group_name"
        }
        set y_low [expr {max([$core yMin], $y_min - $reach)}]
        set y_high [expr {min([$core yMax], $y_max + $reach)}]
        if {$x_pin < ([$core xMin] + [$core xMax]) / 2} {
            set x_low [$core xMin]
            set x_high [expr {[$core xMin] + $depth}]
        } else {
            set x_low [expr {[$core xMax] - $depth}]
            set x_high [$core xMax]
        }
        set region [odb::dbRegion_create $::block $group_name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x_low $y_low $x_high $y_high
        set group [odb::dbGroup_create $region $group_name]
        set count 0
        foreach inst [$::block getInsts] {
            set name [plain_name $inst]
            foreach pattern $register_patterns {
                if {[string match $pattern $name]} {
                    $group addInst $inst
                    incr count
                    break
                }
            }
        }
        if {$count == 0} {
            error "place: no registers for $group_name"
        }
        puts [format "place: %d registers of %s in %.1f x %.1f um beside its pins" $count $group_name \
            [microns [expr {$x_high - $x_low}]] [microns [expr {$y_high - $y_low}]]]
    }
}

# the engine's port routes are short
proc repeat_long_routes {} {
}
