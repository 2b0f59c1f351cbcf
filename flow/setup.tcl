set flow_dir [file dirname [file normalize [info script]]]
set block_dir $flow_dir/$::env(FLOW_BLOCK)
foreach part {common floorplan scan pdn place cts route} {
    source $block_dir/config/$part.tcl
}
if {[info exists ::env(FLOW_CORNERS)]} {
    set CORNERS $::env(FLOW_CORNERS)
}
set_thread_count $THREADS

set stage $::env(FLOW_STAGE)
set stage_input $::env(FLOW_INPUT)
set stage_dir $::env(FLOW_OUTPUT)
file mkdir $stage_dir

# views
read_lef $TECH_LEF
foreach lef $CELL_LEFS {
    read_lef $lef
}
define_corners {*}$CORNERS
foreach corner $CORNERS {
    foreach lib $LIBERTY($corner) {
        read_liberty -corner $corner $lib
    }
}

# design
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $DESIGN
} else {
    read_db $stage_input
}
# Port delays count from the registers' mean clock arrival, once there is a tree to measure it on.
if {$stage in {groute route final eco views route_check}} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# wire values
# Sign-off extracts once and reads the slow corner with 1.12 times the capacitance and the fast corner with 0.88
# times (C_UNIT of its SPEF files). The platform's values are taken for every corner and scaled the same way, so that
# the estimates and repairs here see the corners that sign-off times.
set rc_calls {}
rename set_layer_rc flow_set_layer_rc
rename set_wire_rc flow_set_wire_rc
proc set_layer_rc {args} { lappend ::rc_calls [list flow_set_layer_rc $args] }
proc set_wire_rc {args} { lappend ::rc_calls [list flow_set_wire_rc $args] }
source $RC_SCRIPT
rename set_layer_rc {}
rename set_wire_rc {}
rename flow_set_layer_rc set_layer_rc
rename flow_set_wire_rc set_wire_rc
foreach corner $CORNERS {
    foreach call $rc_calls {
        lassign $call command arguments
        set at [lsearch -exact $arguments -capacitance]
        if {$at >= 0} {
            lset arguments [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $CAPACITANCE_SCALE($corner)}]
        }
        [string map {flow_ {}} $command] {*}$arguments -corner $corner
    }
    # A level whose signal wires lie mostly on one kind of layer estimates them with that layer's values.
    if {[info exists WIRE_RC_SIGNAL_LAYER]} {
        set_wire_rc -signal -layer $WIRE_RC_SIGNAL_LAYER -corner $corner
    }
}
set_dont_use $DONT_USE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# extracted parasitics for every corner, with sign-off's capacitance scale
proc read_corner_spefs {spef} {
    foreach corner $::CORNERS {
        set scaled [file rootname $spef].$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $::CAPACITANCE_SCALE($corner) PF/" $spef > $scaled
        read_spef -corner $corner $scaled
    }
}

# The constraints name the register nearest the mean clock arrival as the reference of every port budget, so they are
# read again once the wires have values, as sign-off reads them with its parasitics.
proc reread_constraints {} {
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Names come back from the database with escaped brackets; compare them without.
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc scan_excluded {inst} {
    foreach pattern $::SCAN_EXCLUDE {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# Steps that only the team's own layout program offers come from the tool settings (FLOW_HOOKS), so the scripts here
# keep to OpenROAD's commands. A point that has no hook does nothing.
proc flow_hook {point} {
    if {[info commands ::hook_$point] ne ""} {
        ::hook_$point
    }
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
flow_hook session

# clock arrivals against the registers' mean
# Sign-off holds macro clock pins and the registers on port paths to a window around the mean arrival of each clock.
proc clock_arrival {clock pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc port_registers {} {
    set registers {}
    foreach port [get_ports [ports_matching $::PORT_TIMED]] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            if {[get_full_name $cell] ne ""} {
                dict set registers [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $registers]
}

proc report_clock_arrivals {file} {
    set out [open $file w]
    set ports [port_registers]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        foreach corner $::CORNERS {
            if {[catch {mean_clock_arrival $clock $corner} mean] || ![string is double -strict $mean]} {
                puts $out "clock $clock $corner: no mean arrival ($mean)"
                continue
            }
            set macro_early 0.0
            set macro_late 0.0
            set port_worst 0.0
            set port_name ""
            foreach inst [block_macros] {
                foreach iterm [$inst getITerms] {
                    if {![string match *CLK [[$iterm getMTerm] getName]]} {
                        continue
                    }
                    set at [clock_arrival $clock [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"] $corner]
                    if {$at ne ""} {
                        set macro_early [expr {min($macro_early, $at - $mean)}]
                        set macro_late [expr {max($macro_late, $at - $mean)}]
                    }
                }
            }
            foreach name $ports {
                set pin [get_pins -quiet "$name/CLK"]
                if {$pin eq ""} {
                    continue
                }
                set at [clock_arrival $clock $pin $corner]
                if {$at ne "" && abs($at - $mean) > abs($port_worst)} {
                    set port_worst [expr {$at - $mean}]
                    set port_name $name
                }
            }
            set line [format "clock %-8s %-4s mean %.3f ns, macro pins %+.3f to %+.3f, port registers worst %+.3f %s" \
                $clock $corner $mean $macro_early $macro_late $port_worst $port_name]
            puts $line
            puts $out $line
        }
    }
    close $out
}

proc report_corner_slacks {} {
    foreach corner $::CORNERS {
        set scene [sta::find_scene $corner]
        puts [format "slack %-4s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

proc save_stage {} {
    write_db $::stage_dir/$::DESIGN.odb
    write_def $::stage_dir/$::DESIGN.def
    write_verilog $::stage_dir/$::DESIGN.v
}
