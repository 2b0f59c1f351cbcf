source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
set db [ord::get_db]

proc connect_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    return $pins
}

proc swap_flops {} {
    set swapped 0
    set flops {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::SCAN_CELLS [[$inst getMaster] getName]] && ![scan_excluded $inst]} {
            lappend flops $inst
        }
    }

    # The database swaps masters only with equal pin lists, so each flop is rebuilt under its own name.
    foreach inst $flops {
        set name [$inst getName]
        set master [$::db findMaster [dict get $::SCAN_CELLS [[$inst getMaster] getName]]]
        set pins [connect_pins $inst]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $::block $master $name]
        dict for {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        incr swapped
    }
    set kept 0
    foreach inst [$::block getInsts] {
        incr kept [dict exists $::SCAN_CELLS [[$inst getMaster] getName]]
    }
    puts "scan: $swapped flops swapped for scan flops, $kept excluded flops kept"
}

# clock root of a net, through buffers, inverters and clock gates
set clock_roots {}
proc clock_root {net} {
    if {$net ne "NULL" && [dict exists $::clock_roots [$net getId]]} {
        return [dict get $::clock_roots [$net getId]]
    }
    set root [trace_clock $net]
    if {$net ne "NULL"} {
        dict set ::clock_roots [$net getId] $root
    }
    return $root
}

proc trace_clock {net} {
    set inverted 0
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "~" : ""}][plain_name $bterm]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[[$driver getMTerm] getName] eq "GCLK" && $clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            if {[string match *inv* [[$inst getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return "net:[plain_name $net]"
}

proc flop_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# whether a register of the domain feeds the net through logic alone, searched breadth first
proc fed_from {net domain} {
    set visited {}
    set pending [list $net]
    while {[llength $pending] > 0 && [dict size $visited] < 200} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[clock_root [[$inst findITerm CLK] getNet]] eq $domain} {
                    return 1
                }
            } elseif {![string match *tie* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return 0
}

# A first stage takes nothing from its own domain and drives only the D pin of one register of it.
proc next_stage {inst domains} {
    set loads [flop_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    set domain [dict get $domains $inst]
    if {![dict exists $domains $next] || [dict get $domains $next] ne $domain} {
        return ""
    }
    if {[fed_from [[$inst findITerm D] getNet] $domain]} {
        return ""
    }
    return $next
}

proc hilbert {x y order} {
    set d 0
    for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# removes what drove a net that lost its last load, such as the tie behind a scan output
proc prune {net} {
    if {[llength [flop_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune $input
        }
    }
}

proc stitch_chains {} {
    set scan_masters [dict values $::SCAN_CELLS]
    set flops {}
    set domains {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
            error "scan: [plain_name $inst] already uses its scan input; synthesis must not use scan flops"
        }
        lappend flops $inst
        dict set domains $inst [clock_root [[$inst findITerm CLK] getNet]]
    }

    # units: a synchronizer's first stage is followed by its second, so no chain ends on it
    set follows {}
    set led {}
    foreach inst $flops {
        set next [next_stage $inst $domains]
        if {$next ne ""} {
            dict set follows $inst $next
            dict set led $next 1
        }
    }
    set core [$::block getCoreArea]
    set scale [expr {1024.0 / max([$core dx], [$core dy])}]
    set units {}
    foreach inst $flops {
        if {[dict exists $led $inst]} {
            continue
        }
        set unit [list $inst]
        while {[dict exists $follows [lindex $unit end]]} {
            lappend unit [dict get $follows [lindex $unit end]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        set x [expr {min(1023, int(($x - [$core xMin]) * $scale))}]
        set y [expr {min(1023, int(($y - [$core yMin]) * $scale))}]
        dict lappend units [dict get $domains $inst] [list [hilbert $x $y 10] $unit]
    }
    puts "scan: [dict size $follows] synchronizer stages kept in front of their next stage"

    foreach domain [dict keys $units] {
        if {![dict exists $::SCAN_CHAIN_CLOCKS $domain]} {
            error "scan: registers on $domain, which has no chains"
        }
    }

    # chains of a clock by location
    # The units along the curve are dealt in turn to the shortest chain of their clock, so that every chain of a clock
    # spans the whole area at an even length, and each has a register near its own scan ports.
    set chains {}
    dict for {clock count} $::SCAN_CHAIN_CLOCKS {
        if {![dict exists $units $clock]} {
            error "scan: no registers on $clock"
        }
        array unset parts
        for {set part 0} {$part < $count} {incr part} {
            set parts($part) {}
        }
        foreach entry [lsort -integer -index 0 [dict get $units $clock]] {
            set shortest 0
            for {set part 1} {$part < $count} {incr part} {
                if {[llength $parts($part)] < [llength $parts($shortest)]} {
                    set shortest $part
                }
            }
            lappend parts($shortest) {*}[lindex $entry 1]
        }
        for {set part 0} {$part < $count} {incr part} {
            lappend chains [list $clock $parts($part)]
        }
    }

    # wiring
    set enable [[$::block findBTerm $::SCAN_ENABLE_PORT] getNet]
    set buffer [$::db findMaster $::SCAN_OUT_BUFFER]
    set index $::SCAN_FIRST_CHAIN
    set listing {}
    foreach entry $chains {
        lassign $entry clock chain
        set in_port [$::block findBTerm "$::SCAN_IN_PORT\[$index\]"]
        set out_port [$::block findBTerm "$::SCAN_OUT_PORT\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "scan: chain $index has no $::SCAN_IN_PORT or $::SCAN_OUT_PORT port"
        }

        # The chain is turned along its curve to end at the register nearest its scan output, which keeps the path
        # from the last register to the port short in every mode. The curve's own ends then meet in one longer wire,
        # which only shift uses.
        set pins [$out_port getBPins]
        if {[llength $pins] > 0} {
            set box [[lindex $pins 0] getBBox]
            set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set nearest 0
            set best ""
            for {set position 0} {$position < [llength $chain]} {incr position} {
                # a synchronizer's first stage keeps its second behind it
                if {[dict exists $follows [lindex $chain $position]]} {
                    continue
                }
                lassign [[lindex $chain $position] getLocation] x y
                set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $position
                }
            }
            set chain [concat [lrange $chain [expr {$nearest + 1}] end] [lrange $chain 0 $nearest]]
        }
        if {[$in_port getNet] eq "NULL"} {
            $in_port connect [odb::dbNet_create $::block [$in_port getName]]
        }
        set previous [$in_port getNet]
        set position 0
        foreach inst $chain {
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q] "scan_chain${index}_q[incr position]"]
        }

        # the chain replaces the tie on its scan output, through a buffer of its own
        set old [$out_port getNet]
        $out_port disconnect
        if {$old ne "NULL"} {
            prune $old
        }
        set out_name [$out_port getName]
        if {[$::block findNet $out_name] ne "NULL"} {
            set out_name "scan_out_chain$index"
        }
        set out_net [odb::dbNet_create $::block $out_name]
        $out_port connect $out_net
        set cell [odb::dbInst_create $::block $buffer "scan_out_buffer$index"]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $previous
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $out_net
            }
        }
        lassign [[lindex $chain end] getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED

        set names {}
        foreach inst $chain {
            lappend names "\"[string map {\" \\\"} [plain_name $inst]]\""
        }
        lappend listing [format "    {\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"%s\", \"scan_out\": \"%s\", \"length\": %d,\n     \"registers\": \[%s\]}" \
            $index $clock [plain_name $in_port] [plain_name $out_port] [llength $chain] [join $names ", "]]
        puts [format "scan: chain %2d on %-8s %5d registers" $index $clock [llength $chain]]
        incr index
    }
    if {$index != [llength [ports_matching [list "$::SCAN_IN_PORT*"]]]} {
        error "scan: $index chains for [llength [ports_matching [list "$::SCAN_IN_PORT*"]]] scan inputs"
    }

    set left_out {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::SCAN_CELLS [[$inst getMaster] getName]]} {
            lappend left_out "\"[plain_name $inst]\""
        }
    }
    set file [open $::stage_dir/scan_chains.json w]
    puts $file "{\"scan_enable\": \"$::SCAN_ENABLE_PORT\",\n \"excluded\": \[[join $left_out ", "]\],\n \"chains\": \[\n[join $listing ",\n"]\n \]}"
    close $file
}

# The enable reaches every scan flop through a tree of buffers, each driving up to SCAN_ENABLE_FANOUT neighbours in
# the order of the chains' curve. Left to repair, the net became a chain of 74 buffers, 8 ns long.
proc build_enable_tree {} {
    set net [[$::block findBTerm $::SCAN_ENABLE_PORT] getNet]
    set core [$::block getCoreArea]
    set scale [expr {1024.0 / max([$core dx], [$core dy])}]
    set buffer [$::db findMaster $::SCAN_ENABLE_BUFFER]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend items [list $x $y $iterm]
        }
    }
    set level 0
    set count 0
    while {[llength $items] > $::SCAN_ENABLE_FANOUT} {
        set ordered {}
        foreach item $items {
            lassign $item x y
            set hx [expr {min(1023, max(0, int(($x - [$core xMin]) * $scale)))}]
            set hy [expr {min(1023, max(0, int(($y - [$core yMin]) * $scale)))}]
            lappend ordered [list [hilbert $hx $hy 10] {*}$item]
        }
        set ordered [lsort -integer -index 0 $ordered]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $::SCAN_ENABLE_FANOUT} {
            set group [lrange $ordered $first [expr {$first + $::SCAN_ENABLE_FANOUT - 1}]]
            set name "scan_enable_tree${level}_[llength $next]"
            set branch [odb::dbNet_create $::block $name]
            set cell [odb::dbInst_create $::block $buffer "${name}_buffer"]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry key x y iterm
                $iterm disconnect
                $iterm connect $branch
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $branch
                } elseif {[$iterm isInputSignal]} {
                    lappend next [list $x $y $iterm]
                }
            }
            incr count
        }
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 2] connect $net
    }
    puts "scan: enable tree of $count buffers in $level levels"
}

switch $::env(SCAN_STEP) {
    swap {
        swap_flops
    }
    stitch {
        stitch_chains
        build_enable_tree
        global_connect
        place_block_pins
    }
}
save_stage
