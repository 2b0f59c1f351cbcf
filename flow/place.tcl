source [file join [file dirname [info script]] setup.tcl]

switch $::env(PLACE_STEP) {
    seed {
        # a first placement without timing, only to order the scan chains by location
        global_placement -skip_io -density $PLACE_DENSITY
    }
    global {
        global_placement -timing_driven -density $PLACE_DENSITY
        estimate_parasitics -placement
        report_design_area
        report_worst_slack -max
        report_tns
    }
    detail {
        estimate_parasitics -placement
        repair_design
        detailed_placement
        optimize_mirroring
        check_placement -verbose

        estimate_parasitics -placement
        report_design_area
        report_checks -path_delay max -group_path_count 5 -format end
        report_worst_slack -max
        report_tns
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
}
save_stage
