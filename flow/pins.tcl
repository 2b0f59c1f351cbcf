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

# the level's own pin placement, place_block_pins
source $::block_dir/pins.tcl
