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

# heights that an engine's stream pins span, widened by the edge margin on each side
proc engine_pin_span {index patterns} {
    foreach inst [block_macros] {
        if {[engine_index $inst] != $index} {
            continue
        }
        set low ""
        set high ""
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lassign [$iterm getAvgXY] found x y
                    set low [expr {$low eq "" ? $y : min($low, $y)}]
                    set high [expr {$high eq "" ? $y : max($high, $y)}]
                }
            }
        }
        set margin [dbu $::PIN_EDGE_MARGIN]
        return [list [expr {$low - 2 * $margin}] [expr {$high + 2 * $margin}]]
    }
    error "no engine $index"
}

# Streams of the engines on the die's edge stand opposite those engines' own stream pins, and the
# streams of the far engines at the channel's mouth, where their routes along the channel begin. Clock and reset enter
# at the west mouth, ring and test ports at the south end of the vertical channel.
proc place_block_pins {} {
    set margin [dbu $::PIN_EDGE_MARGIN]
    set north [engine_box 0]
    set south [engine_box 2]
    set east_south [engine_box 3]
    set mouth [list [$south yMax] [$north yMin]]
    foreach {edge patterns near far} [list left $::PIN_WEST_PORTS {0 2} {1 3} right $::PIN_EAST_PORTS {1 3} {0 2}] {
        foreach engine $near {
            set range [engine_pin_span $engine $patterns]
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

# The TAP and the reset synchronizers stand in a region at the channels' crossing, where the reset reaches the four
# engines' pin clusters alike.
proc place_groups {} {
    set west [engine_box 2]
    set east [engine_box 3]
    set north [engine_box 0]
    set margin [dbu $::ENGINE_KEEPOUT]
    set region [odb::dbRegion_create $::block crossing]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$west xMax] + $margin}] [expr {[$west yMax] + $margin}] \
        [expr {[$east xMin] - $margin}] [expr {[$north yMin] - $margin}]
    set group [odb::dbGroup_create $region crossing]
    set count 0
    foreach inst [$::block getInsts] {
        set name [plain_name $inst]
        foreach module $::CROSSING_MODULES {
            if {[string match "$module.*" $name] || [string match "$module/*" $name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "place: $count cells of [join $::CROSSING_MODULES {, }] in the crossing region"
}

# Routes that cross the die take repeaters at even steps along an L through the channels, turned at the corner that
# lies outside every engine, ahead of the timing-driven placement. Repair then sizes them.
proc inside_engine {x y} {
    foreach inst [block_macros] {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# a chain of repeaters from (x1, y1) to (x2, y2) on an L through the channels, the first one beside the driver;
# the driver keeps its net, and the last repeater drives the net end, or else a new net that is returned. Repair leaves the chain's own nets alone, since it
# reads their wires as slower than the routes on Metal3 and Metal5 are.
proc repeater_chain {name net x1 y1 x2 y2 {end ""}} {
    set step [dbu $::STREAM_REPEATER_STEP]
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set stops [list [expr {min([dbu $::STREAM_REPEATER_FIRST], $length / 2)}]]
    while {[lindex $stops end] + $step < $length - $step / 4} {
        lappend stops [expr {[lindex $stops end] + $step}]
    }
    # a short route has a single small buffer, beside the port
    set master [[ord::get_db] findMaster [expr {[llength $stops] > 1 ? $::STREAM_REPEATER : $::PORT_BUFFER}]]
    if {[inside_engine $x2 $y1]} {
        set corner [list $x1 $y2]
    } else {
        set corner [list $x2 $y1]
    }
    set first_leg [expr {abs([lindex $corner 0] - $x1) + abs([lindex $corner 1] - $y1)}]
    set index 0
    foreach at $stops {
        incr index
        if {$at <= $first_leg} {
            set share [expr {$first_leg > 0 ? double($at) / $first_leg : 0}]
            set x [expr {round($x1 + ([lindex $corner 0] - $x1) * $share)}]
            set y [expr {round($y1 + ([lindex $corner 1] - $y1) * $share)}]
        } else {
            set share [expr {double($at - $first_leg) / ($length - $first_leg)}]
            set x [expr {round([lindex $corner 0] + ($x2 - [lindex $corner 0]) * $share)}]
            set y [expr {round([lindex $corner 1] + ($y2 - [lindex $corner 1]) * $share)}]
        }
        set inst [odb::dbInst_create $::block $master ${name}_$index]
        if {$end ne "" && $index == [llength $stops]} {
            set output $end
        } else {
            set output [odb::dbNet_create $::block ${name}_${index}_net]
            lappend ::chain_nets $output
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $net
            } elseif {[$pin isOutputSignal]} {
                $pin connect $output
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::repeaters $inst
        set net $output
    }
    return $net
}

# Routes between a port and an engine pin, and from the reset and BIST synchronizers at the crossing to the four
# engines, take their own chains; the clock is left to the clock tree step. Every port that meets an engine pin gets
# at least the buffer beside it that sign-off asks of every port.
proc repeat_long_routes {} {
    set step [dbu $::STREAM_REPEATER_STEP]
    set ::repeaters {}
    set ::chain_nets {}
    set routes 0
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$bterm getBPins]] == 0} {
            continue
        }
        if {[llength [$net getITerms]] != 1 || ![[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {[$bterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect [repeater_chain stream_repeater$routes $net $port_x $port_y $pin_x $pin_y]
        } else {
            # the port keeps its net, so that the netlist names no wire after a port bit
            set source [odb::dbNet_create $::block stream_repeater${routes}_0_net]
            $iterm disconnect
            $iterm connect $source
            lappend ::chain_nets $source $net
            repeater_chain stream_repeater$routes $source $pin_x $pin_y $port_x $port_y $net
        }
        incr routes
    }
    foreach inst [block_macros] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] ni $::REPEATED_ENGINE_INPUTS} {
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                    set driver $other
                }
            }
            if {$driver eq ""} {
                continue
            }
            lassign [$driver getAvgXY] found x1 y1
            lassign [$iterm getAvgXY] found x2 y2
            if {abs($x2 - $x1) + abs($y2 - $y1) < $step} {
                continue
            }
            $iterm disconnect
            $iterm connect [repeater_chain stream_repeater$routes $net $x1 $y1 $x2 $y2]
            incr routes
        }
    }

    # Every other signal port but the clocks takes a buffer of its own beside it, as the engine's ports do.
    set master [[ord::get_db] findMaster $::PORT_BUFFER]
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$bterm getBPins]] == 0
            || [$bterm getName] in $::CLOCK_PORTS || [$net isDoNotTouch] || [llength [$net getITerms]] == 0} {
            continue
        }
        set ours 0
        foreach iterm [$net getITerms] {
            if {[string match port_buffer* [[$iterm getInst] getName]] || [string match stream_repeater* [[$iterm getInst] getName]]} {
                set ours 1
            }
        }
        if {$ours} {
            continue
        }
        set name port_buffer[llength $::repeaters]
        set inst [odb::dbInst_create $::block $master $name]
        set inner [odb::dbNet_create $::block ${name}_net]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            set from $net
            set to $inner
        } else {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            set from $inner
            set to $net
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $from
            } elseif {[$pin isOutputSignal]} {
                $pin connect $to
            }
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        lappend ::repeaters $inst
    }

    # Legal at once and then fixed, so that the timing-driven placement keeps them on their route.
    detailed_placement
    foreach inst $::repeaters {
        $inst setPlacementStatus FIRM
    }
    foreach net $::chain_nets {
        $net setDoNotTouch 1
    }
    puts "place: [llength $::repeaters] repeaters on $routes routes between ports, cells of the top and engine pins"
}
