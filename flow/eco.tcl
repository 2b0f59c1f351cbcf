source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# The change itself is a script of database edits on the routed design, named by ECO_SCRIPT.
remove_fillers
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
global_route -end_incremental
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc $stage_dir/eco_drc.rpt

report_worst_slack -max
report_worst_slack -min
save_stage
