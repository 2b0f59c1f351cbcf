source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# layers
set_routing_layers -signal [join $SIGNAL_LAYERS -] -clock [join $CLOCK_LAYERS -]
dict for {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $HOLD_MARGIN_NS
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas $ANTENNA_DIODE -iterations 5 -ratio_margin 30
check_placement -verbose

# fill and detailed route
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] \
    -top_routing_layer [lindex $SIGNAL_LAYERS 1]

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage
