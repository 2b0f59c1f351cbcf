source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
set_propagated_clock [all_clocks]

# Fill goes in before detailed routing, so the router sees it. Decap cells break M1.b, so only plain fill is used.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer [lindex $SIGNAL_LAYERS 0] \
    -top_routing_layer [lindex $SIGNAL_LAYERS 1] -droute_end_iter $ROUTE_ITERATIONS
check_antennas

estimate_parasitics -global_routing
reread_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks
save_stage
