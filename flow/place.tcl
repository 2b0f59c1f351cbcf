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

        # supply drop and wire currents at the default activity, as a guide to the grid before the workload's power
        global_connect
        set_pdnsim_net_voltage -net VDD -voltage $SUPPLY_VOLTAGE
        set_pdnsim_net_voltage -net VSS -voltage 0
        foreach net {VDD VSS} {
            analyze_power_grid -net $net -corner [lindex $CORNERS 0] -enable_em -em_outfile $stage_dir/$net.current.csv \
                -voltage_file $stage_dir/$net.voltage.csv
        }
    }
}
save_stage
