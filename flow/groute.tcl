source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
set_propagated_clock [all_clocks]

# layers
set_routing_layers -signal [join $SIGNAL_LAYERS -] -clock [join $CLOCK_LAYERS -]
dict for {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route and repair on its wires
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN_NS
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $ANTENNA_DIODE -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $stage_dir/clock_arrivals.txt
flow_hook stage_paths
save_stage
