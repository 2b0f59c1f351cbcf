source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
read_corner_spefs $::env(VIEW_SPEF)

# One corner a session, because with both loaded the fast view takes the slow clock to output.
set corner $::env(VIEW_CORNER)
# insertion delay from the clk port to the registers' mean, which the level above balances against
set out [open $stage_dir/${DESIGN}_$corner.insertion w]
puts $out [format %.4f [mean_clock_arrival clk $corner]]
close $out

write_timing_model -corner $corner -library_name ${DESIGN}_$corner $stage_dir/${DESIGN}_$corner.lib
if {$corner eq [lindex $CORNERS 0]} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$DESIGN.lef
}
