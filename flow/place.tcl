source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pins.tcl

# Clock to DOUT leaves under a nanosecond of the period, so every register that a macro output drives is fixed in the
# first rows or sites beyond the keep-out and the hold strip at the pin edge, beside its pin. The placer otherwise pulls
# these registers towards their loads, up to 1.4 mm away.
proc place_read_registers {} {
    if {$::READ_REGISTER_ROWS == 0} {
        return
    }
    set core [$::block getCoreArea]
    set site [[lindex [$::block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set keepout [dbu [expr {$::MACRO_KEEPOUT + $::HOLD_MARGIN}]]
    set row_orient {}
    foreach row [$::block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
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

        # Each slot is a row with the next free x in it. Beside a south or north pin edge the slots are the nearest rows,
        # ranked by distance; beside an east or west edge they are the rows that the pins face, each with its first x.
        set edge [pin_edge $macro]
        set slots {}
        switch $edge {
            bottom - top {
                for {set row 0} {$row < $::READ_REGISTER_ROWS} {incr row} {
                    if {$edge eq "bottom"} {
                        set y [expr {[$core yMin] + (([$box yMin] - $keepout - [$core yMin]) / $row_height - 1 - $row) * $row_height}]
                    } else {
                        set y [expr {[$core yMin] + (([$box yMax] + $keepout - [$core yMin] + $row_height - 1) / $row_height + $row) * $row_height}]
                    }
                    lappend slots [list $y [$box xMin] $row]
                }
                set order 0
            }
            left - right {
                if {$edge eq "right"} {
                    set x [expr {[$core xMin] + (([$box xMax] + $keepout - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
                } else {
                    set x [expr {[$core xMin] + (([$box xMin] - $keepout - [$core xMin]) / $site_width) * $site_width}]
                }
                for {set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
                    lappend slots [list $y $x $x]
                }
                set order 1
            }
        }

        foreach entry [lsort -integer -index $order $registers] {
            lassign $entry pin_x pin_y inst
            set width [[$inst getMaster] getWidth]
            set best -1
            for {set slot 0} {$slot < [llength $slots]} {incr slot} {
                lassign [lindex $slots $slot] y free rank
                if {$order == 0} {
                    set wanted [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
                    set x [expr {max($wanted, $free)}]
                    set cost [expr {abs($x - $wanted) + $rank * $row_height}]
                } else {
                    set x [expr {$edge eq "right" ? $free : $free - $width}]
                    set cost [expr {abs($y + $row_height / 2 - $pin_y) + abs($free - $rank)}]
                }
                if {$best < 0 || $cost < $best_cost} {
                    set best $slot
                    set best_x $x
                    set best_cost $cost
                }
            }
            lassign [lindex $slots $best] y free rank
            lset slots $best 1 [expr {$edge eq "left" ? $best_x : $best_x + $width}]
            $inst setOrient [dict get $row_orient $y]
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
        place_groups

        # a first placement without timing, only to order the scan chains by location
        global_placement -skip_io -density $PLACE_DENSITY
    }
    global {
        repeat_long_routes
        global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
        estimate_parasitics -placement
        report_design_area
        report_worst_slack -max
        report_tns
    }
    detail {
        # Every port of the engine meets a buffer of its own, so that its timing views hold at any outside load.
        if {$BUFFER_PORTS} {
            buffer_ports
        }
        estimate_parasitics -placement
        repair_design {*}$REPAIR_DESIGN_OPTIONS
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
        report_corner_slacks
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
