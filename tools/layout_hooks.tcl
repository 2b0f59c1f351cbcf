# placement paths by cause, before setup repair
proc hook_placed_paths {} {
    report_failing_paths -format tsv -bits -file $::stage_dir/placed_paths.tsv
}

# paths by cause after each repair
proc hook_stage_paths {} {
    report_failing_paths -format tsv -bits -file $::stage_dir/failing_paths.tsv
}

# every stage's placement and repairs at high effort; the layout repeats exactly at the pinned thread count
proc hook_session {} {
    set_effort high
}

# long routes on the layers that the level's settings name
proc hook_long_routes {} {
    if {[llength $::long_route_nets] > 0} {
        set_net_routing -layers $::LONG_ROUTE_LAYERS [get_nets $::long_route_nets]
    }
}
