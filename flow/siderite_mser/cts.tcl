source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/pins.tcl

# trunks
# The clk port drives a repeated trunk to the channels' crossing. There one branch of repeaters runs to each engine's
# clock pin, as short as the route allows, and the top's own clk registers hang on a second root that starts with a
# delay line. The line is made as long as the engines' internal insertion delay, so that the top's registers and the
# engines' registers share one mean arrival.
set db [ord::get_db]
set trunk_nets {}
proc new_buffer {name master net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    $output connect [odb::dbNet_create $::block ${name}_net]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_nets ${name}_net
    return $inst
}

# a chain of repeaters from the net's driver at (x1, y1) towards (x2, y2), one every CTS_TRUNK_STEP; returns its last net
proc repeat_towards {name net x1 y1 x2 y2} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {int(ceil($length / $::CTS_TRUNK_STEP)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        set x [expr {$x1 + ($x2 - $x1) * $share}]
        set y [expr {$y1 + ($y2 - $y1) * $share}]
        set net [[[new_buffer ${name}_$index $::CTS_TRUNK_BUFFER $net $x $y] findITerm X] getNet]
    }
    return $net
}

set clock_net [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
foreach iterm $loads {
    $iterm disconnect
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set west [engine_box 2]
set east [engine_box 3]
set north [engine_box 0]
set centre_x [microns [expr {([$west xMax] + [$east xMin]) / 2}]]
set centre_y [microns [expr {([$west yMax] + [$north yMin]) / 2}]]
set trunk [repeat_towards clock_trunk $clock_net $port_x $port_y $centre_x $centre_y]
set register_root [new_buffer register_clock_root $CTS_ROOT_BUFFER $trunk $centre_x $centre_y]
set register_net [[$register_root findITerm X] getNet]
set engine_pins {}
foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $ENGINE_MASTER} {
        $iterm connect $register_net
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set index [engine_index $inst]
    set root [new_buffer engine_clock_root$index $CTS_ROOT_BUFFER $trunk $centre_x $centre_y]
    set branch [repeat_towards engine_clock$index [[$root findITerm X] getNet] $centre_x $centre_y [microns $x] [microns $y]]
    $iterm connect $branch
    lappend engine_pins $iterm
}
puts "cts: [llength $engine_pins] engine clock pins on branches of their own, top registers on [$register_net getName]"
detailed_placement
# Repair leaves the trunk and the branches as they are built, since it would take them for long signal nets.
lappend trunk_nets [$clock_net getName]
set_dont_touch [get_nets [lsearch -all -inline -not $trunk_nets [$register_net getName]]]

# trees
# Liberty's fanout limit of 8 binds the tree as well, so the leaves take at most 8 sinks.
set tree_nets [list [$register_net getName]]
foreach port {ring_clk tck} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -sink_clustering_enable \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# delay line
# The engines' registers see their clock pin's arrival plus the engine's own insertion delay, which its timing views
# state for each corner. Buffers go into the top's trunk one at a time until the slow corner's means meet.
foreach corner $CORNERS {
    set file $ENGINE_VIEWS/mser_engine_$corner.insertion
    if {![file exists $file]} {
        error "cts: $file is missing"
    }
    set insertion($corner) [string trim [read [open $file]]]
}
proc engine_mean {corner} {
    set sum 0.0
    foreach iterm $::engine_pins {
        set sum [expr {$sum + [clock_arrival clk [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"] $corner]}]
    }
    return [expr {$sum / [llength $::engine_pins] + $::insertion($corner)}]
}
proc mean_gaps {} {
    set gaps {}
    foreach corner $::CORNERS {
        lappend gaps $corner [expr {[engine_mean $corner] - [mean_clock_arrival clk $corner]}]
    }
    return $gaps
}
set line 0
while {[dict get [mean_gaps] slow] > $CTS_LINE_STEP_NS / 2} {
    incr line
    insert_buffer -buffer_cell $CTS_LINE_BUFFER -load_pins [get_pins -of_objects [get_nets [$register_net getName]] -filter "direction==input"] \
        -buffer_name register_clock_line -net_name register_clock_line_net
    estimate_parasitics -placement
    if {$line > 64} {
        error "cts: the delay line does not close the gap: [mean_gaps]"
    }
}
dict for {corner gap} [mean_gaps] {
    puts [format "cts: %s engines' mean minus the top's mean %+.3f ns after a line of %d buffers" $corner $gap $line]
}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $stage_dir/clock_arrivals.txt

# repair
repair_design {*}$REPAIR_DESIGN_OPTIONS
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN_NS
detailed_placement
check_placement -verbose

estimate_parasitics -placement
dict for {corner gap} [mean_gaps] {
    puts [format "cts: %s engines' mean minus the top's mean %+.3f ns after repair" $corner $gap]
}
report_clock_arrivals $stage_dir/clock_arrivals.txt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_hook stage_paths
save_stage
