source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
source $block_dir/config/eco.tcl
set_propagated_clock [all_clocks]

# timing on the extracted wires of the routed design
# New and changed nets take the global-route estimate, every other net keeps its extracted parasitics.
estimate_parasitics -global_routing
read_corner_spefs $::env(FLOW_SPEF)
reread_constraints
puts "eco before"
report_tns
report_corner_slacks

# cells and net connections as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
    dict set routed_nets [$net getName] [llength [$net getITerms]]
}

remove_fillers
set ::long_route_nets {}
foreach net [$block getNets] {
    if {$LONG_ROUTE_LAYERS ne "" && [$net isDoNotTouch]} {
        lappend ::long_route_nets [$net getName]
    }
}
flow_hook long_routes
global_route -start_incremental

# Registers on port paths stay on their tree, because sign-off holds them near the mean clock arrival.
set port_cells [dict create]
foreach name [port_registers] {
    dict set port_cells $name 1
}

# earlier launch
proc driver_input_net {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    if {[llength $input] != 1} {
        return ""
    }
    return [get_nets -of_objects $input]
}

set launch_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell eq "" || [get_lib_cells -quiet -of_objects $cell] eq ""
        || ![get_property [get_lib_cells -of_objects $cell] is_sequential]
        || [dict exists $port_cells [get_full_name $cell]]} {
        continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set late 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set slack [get_property $pin slack_max]
        if {![get_property $pin is_clock] && $slack ne "" && $slack < $late} {
            set late $slack
        }
    }
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} {
            set hold $slack
        }
    }
    if {min($late - $ECO_SKEW_SETUP_MARGIN, $hold - $ECO_SKEW_HOLD_MARGIN) >= $ECO_ADVANCE_NS} {
        dict set launch_nets [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
    }
}

set advance_cells 0
dict for {leaf pins} $launch_nets {
    set parent [driver_input_net [get_nets $leaf]]
    if {$parent eq ""} {
        continue
    }
    set source [driver_input_net $parent]
    if {$source eq "" || [llength [get_pins -of_objects $source -filter "direction==input"]] >= $ECO_CLOCK_FANOUT} {
        continue
    }
    incr advance_cells
    set name eco_advance_$advance_cells
    make_instance $name $ECO_ADVANCE_CELL
    make_net ${name}_net
    connect_pin [get_full_name $source] $name/A
    connect_pin ${name}_net $name/X
    set x 0
    set y 0
    foreach pin [dict keys $pins] {
        disconnect_pin $leaf $pin
        connect_pin ${name}_net $pin
        set box [[[$block findITerm $pin] getInst] getBBox]
        set x [expr {$x + [$box xMin]}]
        set y [expr {$y + [$box yMin]}]
    }
    set inst [$block findInst $name]
    $inst setLocation [expr {$x / [dict size $pins]}] [expr {$y / [dict size $pins]}]
    $inst setPlacementStatus PLACED
    [$block findNet ${name}_net] setSigType CLOCK
}
puts "earlier launch: $advance_cells buffers for [dict size $launch_nets] leaf nets"

# useful skew
# A failing register gets a delay cell on its leaf clock net when its outputs and its hold check can spare the time.
# Passes stack on the new nets, so a register can take more than one cell.
proc register_margins {cell} {
    set hold 1e9
    set late 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        if {![get_property $pin is_clock] && $slack ne "" && $slack < $hold} {
            set hold $slack
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $late} {
            set late $slack
        }
    }
    return [list $hold $late]
}

set skew_cells 0
set port_mean [mean_clock_arrival clk slow]
for {set pass 1} {$pass <= $ECO_SKEW_PASSES} {incr pass} {
    set leaf_nets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell eq "" || [get_lib_cells -quiet -of_objects $cell] eq ""
            || ![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
        if {[llength $clock_pin] != 1} {
            continue
        }
        lassign [register_margins $cell] hold late
        set budget [expr {min($late - $ECO_SKEW_SETUP_MARGIN, $hold - $ECO_SKEW_HOLD_MARGIN)}]
        # A port register may come no later than ECO_PORT_LATE_NS after the mean, inside sign-off's window. Its input
        # comes from a port whose hold budget starts at zero, so hold repair pads the short path that a later clock
        # leaves, and its own hold slack does not bound the delay.
        if {[dict exists $port_cells [get_full_name $cell]]} {
            set at [clock_arrival clk $clock_pin slow]
            if {$at eq ""} {
                continue
            }
            set budget [expr {min($late - $ECO_SKEW_SETUP_MARGIN, $port_mean + $ECO_PORT_LATE_NS - $at)}]
        }
        dict lappend leaf_nets [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $budget [expr {-[get_property $path slack]}]]
    }

    # The smallest cell that mends the register's miss serves it, or else the largest that its margins allow.
    set inserted 0
    dict for {net registers} $leaf_nets {
        set by_cell [dict create]
        foreach register $registers {
            lassign $register pin budget need
            set chosen ""
            foreach {delay_cell delay} $ECO_SKEW_CELLS {
                if {$delay <= $budget && ($chosen eq "" || $delay >= $need)} {
                    set chosen $delay_cell
                }
            }
            if {$chosen ne ""} {
                dict lappend by_cell $chosen $pin
            }
        }
        dict for {delay_cell pins} $by_cell {
            insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name eco_skew -net_name eco_skew_net
            incr inserted
        }
    }
    puts "useful skew pass $pass: $inserted delay cells on [dict size $leaf_nets] leaf nets"
    incr skew_cells $inserted
}

if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
    source $::env(ECO_SCRIPT)
}

# repair
repair_timing -setup
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN_NS

puts "eco before routing"
report_tns
report_corner_slacks

# placement of new and resized cells only
set added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
        incr added
    } elseif {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco cells: $added added, $resized resized, of them $skew_cells delay cells and $advance_cells buffers on the clock tree"

# The wires of every new net, of every net that gained or lost a pin and of every net on a new, resized or moved
# cell are removed, so that the router wires it again.
set rewired [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] != [llength [$net getITerms]]} {
        dict set rewired $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rewired [$net getName] $net
        }
    }
}
dict for {name net} $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco nets rewired: [dict size $rewired]"
global_route -end_incremental

# route
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] \
    -top_routing_layer [lindex $SIGNAL_LAYERS 1] -droute_end_iter $ROUTE_ITERATIONS
check_antennas
save_stage

# timing on extracted wires
extract_parasitics -ext_model_file $RCX_RULES
write_spef $stage_dir/$DESIGN.spef
read_corner_spefs $stage_dir/$DESIGN.spef
reread_constraints
puts "eco after"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks
flow_hook stage_paths
