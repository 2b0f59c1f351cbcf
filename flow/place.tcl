source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl

# Clock to DOUT leaves under a nanosecond of the period, so every register that a macro output drives is fixed in the
# first rows beyond the keep-out and the hold strip at the pin edge, at the pin's x where the row is free. The placer
# otherwise pulls these registers towards their loads, up to 1.4 mm away.
proc place_read_registers {} {
    set core [$::block getCoreArea]
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set keepout [dbu [expr {$::MACRO_KEEPOUT + $::HOLD_MARGIN}]]
    set placed 0
    set worst 0
    foreach macro [block_macros] {
        set box [$macro getBBox]
        set registers {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                    set pin [$iterm getBBox]
                    lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
                }
            }
        }
        if {[llength $registers] == 0} {
            continue
        }

        # rows beyond the keep-out, nearest first
        set below [expr {[lindex [lindex $registers 0] 1] < ([$box yMin] + [$box yMax]) / 2}]
        set rows {}
        for {set row 0} {$row < $::READ_REGISTER_ROWS} {incr row} {
            if {$below} {
                set y [expr {[$core yMin] + (([$box yMin] - $keepout - [$core yMin]) / $row_height - 1 - $row) * $row_height}]
            } else {
                set y [expr {[$core yMin] + (([$box yMax] + $keepout - [$core yMin] + $row_height - 1) / $row_height + $row) * $row_height}]
            }
            lappend rows [list $y [$box xMin]]
        }
        foreach entry [lsort -integer -index 0 $registers] {
            lassign $entry pin_x pin_y inst
            set width [[$inst getMaster] getWidth]
            set wanted [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
            set best -1
            for {set row 0} {$row < [llength $rows]} {incr row} {
                lassign [lindex $rows $row] y free
                set x [expr {max($wanted, $free)}]
                if {$best < 0 || abs($x - $wanted) + $row * $row_height < $best_cost} {
                    set best $row
                    set best_x $x
                    set best_cost [expr {abs($x - $wanted) + $row * $row_height}]
                }
            }
            lassign [lindex $rows $best] y free
            lset rows $best 1 [expr {$best_x + $width}]
            foreach row [$::block getRows] {
                set origin [$row getOrigin]
                if {[lindex $origin 1] == $y} {
                    $inst setOrient [$row getOrient]
                    break
                }
            }
            $inst setLocation $best_x $y
            $inst setPlacementStatus FIRM
            set worst [expr {max($worst, $best_cost)}]
            incr placed
        }
    }
    puts [format "place: %d read-data registers fixed at their macro pins, farthest %.1f um from its pin" $placed [microns $worst]]
}

switch $::env(PLACE_STEP) {
    seed {
        place_read_registers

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
        report_worst_slack -max
        report_tns
        flow_hook placed_paths
        repair_timing -setup
        detailed_placement
        optimize_mirroring
        check_placement -verbose

        estimate_parasitics -placement
        report_design_area
        report_checks -path_delay max -group_path_count 5 -format end
        report_worst_slack -max
        report_tns
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        flow_hook stage_paths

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
