source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set failures {}

# placement and supply
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "supply $net_name: $message"
    }
}

# unrouted signal nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [plain_name $net]
    }
}
puts "route check: [llength $unrouted] unrouted nets"
if {[llength $unrouted] > 0} {
    lappend failures "unrouted nets: [llength $unrouted], such as [lrange $unrouted 0 4]"
}

# router violations
set drc_file [file join [file dirname $stage_input] route_drc.rpt]
if {![file exists $drc_file]} {
    lappend failures "router violations: $drc_file is missing"
} else {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_file]]]
    puts "route check: $violations router violations"
    if {$violations > 0} {
        lappend failures "router violations: $violations in $drc_file"
    }
}

# constraints
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -verbose}
if {[string trim $unconstrained] ne ""} {
    lappend failures "constraints: $unconstrained"
}

# slack on extracted wires
# A miss passes only while the sign-off's pending list names the slack check.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $stage_dir/$DESIGN.spef
read_corner_spefs $stage_dir/$DESIGN.spef
reread_constraints
report_corner_slacks
set pending 0
set pending_file [file join $flow_dir .. signoff pending]
if {[file exists $pending_file]} {
    set pending [regexp -line "^${DESIGN}:slack\\M" [read [open $pending_file]]]
}
foreach corner $CORNERS {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$slack < 0 && !$pending} {
            lappend failures [format "slack: %s %s %.3f ns, and the pending list has no %s:slack" $corner $side $slack $DESIGN]
        }
    }
}

foreach failure $failures {
    puts "route check FAIL $failure"
}
if {[llength $failures] > 0} {
    error "route check: [llength $failures] failed"
}
puts "route check: pass"
