source [file join [file dirname [info script]] setup.tcl]

# Liberty's fanout limit of 8 binds the tree as well, so the leaves take at most 8 sinks. The skew bound keeps the
# tree builder from spending skew on timing.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -sink_clustering_enable \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -distance_between_buffers $CTS_BUFFER_DISTANCE -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Hold into the macro inputs needs a margin, which the hold buffers in the pin-side strips provide.
repair_timing -setup -hold -hold_margin $HOLD_MARGIN_NS
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage
