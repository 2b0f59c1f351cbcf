source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl
set_propagated_clock [all_clocks]

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage

# timing on extracted wires
extract_parasitics -ext_model_file $RCX_RULES
write_spef $stage_dir/$DESIGN.spef
read_corner_spefs $stage_dir/$DESIGN.spef
reread_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals $stage_dir/clock_arrivals.txt
flow_hook stage_paths
