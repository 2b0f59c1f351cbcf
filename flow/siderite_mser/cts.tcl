source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/pins.tcl

# trunks
# The engines' clock pins hang on a branch of their own from the clk port, and the top's own clk registers on a
# second one that starts with a delay line. The line is later made as long as the engines' internal insertion delay,
# so that the top's registers and the engines' registers share one mean arrival.
set clock_net [[$block findBTerm clk] getNet]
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
    return $inst
}
set db [ord::get_db]
set engine_pins {}
set sum_x 0
set sum_y 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $ENGINE_MASTER} {
        lappend engine_pins $iterm
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
}
set centre_x [microns [expr {$sum_x / [llength $engine_pins]}]]
set centre_y [microns [expr {$sum_y / [llength $engine_pins]}]]
set engine_root [new_buffer engine_clock_root $CTS_ROOT_BUFFER $clock_net $centre_x $centre_y]
set engine_net [[$engine_root findITerm X] getNet]
set register_root [new_buffer register_clock_root $CTS_ROOT_BUFFER $clock_net $centre_x $centre_y]
set register_net [[$register_root findITerm X] getNet]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $engine_root || $inst eq $register_root || ![$iterm isInputSignal]} {
        continue
    }
    $iterm disconnect
    $iterm connect [expr {[[$inst getMaster] getName] eq $ENGINE_MASTER ? $engine_net : $register_net}]
}
puts "cts: [llength $engine_pins] engine clock pins on [$engine_net getName], top registers on [$register_net getName]"
detailed_placement

# trees
# Liberty's fanout limit of 8 binds the tree as well, so the leaves take at most 8 sinks.
set tree_nets [list [$engine_net getName] [$register_net getName]]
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
repair_design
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
