source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
set_propagated_clock [all_clocks]

# layers
set_routing_layers -signal [join $SIGNAL_LAYERS -] -clock [join $CLOCK_LAYERS -]
dict for {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# diodes at the partition's edge
# An abstract carries no antenna figures, so neither level sees the gates or wires of the other. A diode goes beside
# the gate that each engine input drives (in the engine) and beside each gate of the top that an engine output drives.
proc boundary_loads {} {
    set loads {}
    if {$::ANTENNA_BOUNDARY eq "inputs"} {
        foreach bterm [$::block getBTerms] {
            if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        }
    } elseif {$::ANTENNA_BOUNDARY eq "macro_outputs"} {
        foreach inst [block_macros] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend loads $load
                    }
                }
            }
        }
    }
    return $loads
}
set diode_master [[ord::get_db] findMaster $ANTENNA_DIODE]
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
    }
}
set diodes 0
foreach load [boundary_loads] {
    set inst [odb::dbInst_create $block $diode_master "boundary_diode$diodes"]
    [$inst findITerm $diode_pin] connect [$load getNet]
    $inst setLocation {*}[[$load getInst] getLocation]
    $inst setPlacementStatus PLACED
    incr diodes
}
if {$diodes > 0} {
    global_connect
    detailed_placement
    puts "groute: $diodes diodes at the partition's edge"
}

# long routes
# The repeater chains across the die, whose nets are the only ones held from repair, take the upper layers, whose
# resistance is a third of Metal3's.
set ::long_route_nets {}
foreach net [$block getNets] {
    if {$LONG_ROUTE_LAYERS ne "" && [$net isDoNotTouch]} {
        lappend ::long_route_nets [$net getName]
    }
}
flow_hook long_routes

# global route and repair on its wires
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
reread_constraints
report_corner_slacks
global_route -start_incremental
repair_design {*}$REPAIR_DESIGN_OPTIONS
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN_NS
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $ANTENNA_DIODE -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
reread_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $stage_dir/clock_arrivals.txt
flow_hook stage_paths
save_stage
