source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# One corner a session, because with both loaded the fast view takes the slow clock to output.
set corner $::env(VIEW_CORNER)
write_timing_model -corner $corner -library_name ${DESIGN}_$corner $stage_dir/${DESIGN}_$corner.lib
if {$corner eq [lindex $CORNERS 0]} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$DESIGN.lef
}
