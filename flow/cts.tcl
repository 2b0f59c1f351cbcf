source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl

# Liberty's fanout limit of 8 binds the tree as well, so the leaves take at most 8 sinks. The skew bound keeps the
# tree builder from spending skew on timing. The tree places its own repeaters: a 300 um bound between them gave 17
# levels and 2.5 ns of insertion delay at the slow corner, whose 5% derates then cost the register paths up to 0.25 ns.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -sink_clustering_enable \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Port delays count from the registers' mean clock arrival, which the constraints can only find on a built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock pins
# A macro whose clock pins come more than MACRO_EARLY_NS ahead of the registers' mean at the slow corner gets a
# buffer in front of them, so its read data leave no earlier than the budget allows. Hold repair follows.
set macro_buffers 0
foreach inst [block_macros] {
    set mean [mean_clock_arrival clk slow]
    set by_net [dict create]
    set earliest ""
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
        set at [clock_arrival clk $pin slow]
        if {$at eq ""} {
            continue
        }
        dict lappend by_net [[$iterm getNet] getName] [get_full_name $pin]
        set earliest [expr {$earliest eq "" ? $at : min($earliest, $at)}]
    }
    if {$earliest eq "" || $mean - $earliest <= $MACRO_EARLY_NS} {
        continue
    }
    dict for {net pins} $by_net {
        insert_buffer -buffer_cell $MACRO_CLOCK_BUFFER -load_pins $pins -buffer_name macro_clock -net_name macro_clock_net
        incr macro_buffers
    }
    puts "macro [plain_name $inst]: clock pins [format %.3f [expr {$earliest - $mean}]] ns from the mean, buffered"
}
if {$macro_buffers > 0} {
    detailed_placement
    estimate_parasitics -placement
}
report_clock_arrivals $stage_dir/clock_arrivals.txt

# repair
# Hold into the macro inputs needs a margin, which the hold buffers in the pin-side strips provide.
repair_design {*}$REPAIR_DESIGN_OPTIONS
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN_NS
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $stage_dir/clock_arrivals.txt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_hook stage_paths
save_stage
