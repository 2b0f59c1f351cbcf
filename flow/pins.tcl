proc block_macros {} {
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# edge of a placed macro that holds its signal pins, from the pins' mean position
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [list \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
    set best bottom
    dict for {edge distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $edge
        }
    }
    return $best
}

proc engine_count {} {
    set engines {}
    foreach inst [block_macros] {
        if {[regexp {g_engine\[(\d+)\]} [plain_name $inst] -> engine]} {
            dict set engines $engine 1
        }
    }
    return [dict size $engines]
}

# band n of the core, engine 0 at the north
proc band_span {engine} {
    set core [$::block getCoreArea]
    set height [expr {([$core yMax] - [$core yMin]) / double([engine_count])}]
    set top [expr {[$core yMax] - $engine * $height}]
    return [list [expr {round($top - $height)}] [expr {round($top)}]]
}

# free stretches of an edge between lo and hi, where no macro comes within the keep-out of it
proc free_edge_spans {edge lo hi} {
    set core [$::block getCoreArea]
    set reach [dbu [expr {$::MACRO_KEEPOUT + $::PIN_EDGE_MARGIN}]]
    set blocked {}
    foreach inst [block_macros] {
        set box [$inst getBBox]
        switch $edge {
            left   { set near [expr {[$box xMin] - [$core xMin] < $reach}]; set span [list [$box yMin] [$box yMax]] }
            right  { set near [expr {[$core xMax] - [$box xMax] < $reach}]; set span [list [$box yMin] [$box yMax]] }
            bottom { set near [expr {[$box yMin] - [$core yMin] < $reach}]; set span [list [$box xMin] [$box xMax]] }
        }
        if {$near} {
            lappend blocked [list [expr {[lindex $span 0] - $reach}] [expr {[lindex $span 1] + $reach}]]
        }
    }
    set free {}
    set start $lo
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span from to
        if {$from > $start && $start < $hi} {
            lappend free [list $start [expr {min($from, $hi)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $hi} {
        lappend free [list $start $hi]
    }
    return $free
}

proc widest_span {spans} {
    set best {}
    foreach span $spans {
        if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $span
        }
    }
    return $best
}

proc region {edge span} {
    set margin [dbu $::PIN_EDGE_MARGIN]
    return [format "%s:%.2f-%.2f" $edge [microns [expr {[lindex $span 0] + $margin}]] [microns [expr {[lindex $span 1] - $margin}]]]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [plain_name $bterm]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# engine of a port bit: buses carry the engines side by side, engine 0 in the low bits
proc port_engine {name engines} {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        return 0
    }
    set width [llength [ports_matching [list "$bus\\\[*\\\]"]]]
    return [expr {$bit / ($width / $engines)}]
}

proc place_block_pins {} {
    set engines [engine_count]
    set core [$::block getCoreArea]

    # pixel inputs west and output streams east, each inside its engine's band
    foreach {edge patterns} [list left $::PIN_WEST_PORTS right $::PIN_EAST_PORTS] {
        set ports [ports_matching $patterns]
        for {set engine 0} {$engine < $engines} {incr engine} {
            set names {}
            foreach name $ports {
                if {[port_engine $name $engines] == $engine} {
                    lappend names $name
                }
            }
            set span [widest_span [free_edge_spans $edge {*}[band_span $engine]]]
            set_io_pin_constraint -pin_names $names -region [region $edge $span]
        }
    }

    # Clock and reset enter at the west centre. The line buffer stands there, and their wires cross it above Metal4.
    set centre [expr {([$core yMin] + [$core yMax]) / 2}]
    set window [dbu 60]
    set_io_pin_constraint -pin_names [ports_matching $::PIN_CENTRE_PORTS] \
        -region [region left [list [expr {$centre - $window}] [expr {$centre + $window}]]]

    # ring and test on the south edge, clear of the macros standing on it
    set south [ports_matching $::PIN_SOUTH_PORTS]
    set_io_pin_constraint -pin_names $south -region bottom:*
    set excluded {}
    set start [$core xMin]
    foreach span [free_edge_spans bottom [$core xMin] [$core xMax]] {
        if {[lindex $span 0] > $start} {
            lappend excluded -exclude [format "bottom:%.2f-%.2f" [microns $start] [microns [lindex $span 0]]]
        }
        set start [lindex $span 1]
    }
    if {$start < [$core xMax]} {
        lappend excluded -exclude [format "bottom:%.2f-%.2f" [microns $start] [microns [$core xMax]]]
    }

    place_pins -hor_layers $::PIN_HOR_LAYER -ver_layers $::PIN_VER_LAYER -corner_avoidance 20 -min_distance 2 \
        -min_distance_in_tracks {*}$excluded -exclude top:*
}
