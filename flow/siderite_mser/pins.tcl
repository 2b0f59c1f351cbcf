proc engine_index {inst} {
    if {![regexp {g_engine\[(\d+)\]} [plain_name $inst] -> index]} {
        error "[plain_name $inst] is no engine"
    }
    return $index
}

proc engine_box {index} {
    foreach inst [block_macros] {
        if {[engine_index $inst] == $index} {
            return [$inst getBBox]
        }
    }
    error "no engine $index"
}

# engine of a port bit: buses carry the engines side by side, engine 0 in the low bits
proc port_engine {name engines} {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        return 0
    }
    set width [llength [ports_matching [list "$bus\\\[*\\\]"]]]
    return [expr {$bit / ($width / $engines)}]
}

proc engine_ports {patterns engine} {
    set names {}
    foreach name [ports_matching $patterns] {
        if {[port_engine $name 4] == $engine} {
            lappend names $name
        }
    }
    return $names
}

# Streams of the engines on the die's edge stand within those engines' spans next to the horizontal channel, and the
# streams of the far engines at the channel's mouth, where their routes along the channel begin. Clock and reset enter
# at the west mouth, ring and test ports at the south end of the vertical channel.
proc place_block_pins {} {
    set span [dbu $::PIN_STREAM_SPAN]
    set margin [dbu $::PIN_EDGE_MARGIN]
    set north [engine_box 0]
    set south [engine_box 2]
    set east_south [engine_box 3]
    set mouth [list [$south yMax] [$north yMin]]
    foreach {edge patterns near far} [list left $::PIN_WEST_PORTS {0 2} {1 3} right $::PIN_EAST_PORTS {1 3} {0 2}] {
        foreach engine $near {
            set box [engine_box $engine]
            if {$engine < 2} {
                set range [list [$box yMin] [expr {[$box yMin] + $span}]]
            } else {
                set range [list [expr {[$box yMax] - $span}] [$box yMax]]
            }
            set_io_pin_constraint -pin_names [engine_ports $patterns $engine] -region [region $edge $range]
        }
        set names {}
        foreach engine $far {
            lappend names {*}[engine_ports $patterns $engine]
        }
        if {$edge eq "left"} {
            lappend names {*}[ports_matching $::PIN_CENTRE_PORTS]
        }
        set_io_pin_constraint -pin_names $names -region [region $edge $mouth]
    }
    set channel [list [$south xMax] [$east_south xMin]]
    set_io_pin_constraint -pin_names [ports_matching $::PIN_SOUTH_PORTS] -region [region bottom $channel]
    place_pins -hor_layers $::PIN_HOR_LAYER -ver_layers $::PIN_VER_LAYER -corner_avoidance 20 -min_distance 2 \
        -min_distance_in_tracks -exclude top:*
}
