set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set engine $::env(FLAT_ENGINE)
set out $::env(FLAT_OUT)
file mkdir $out

# views of the cells and macros, from the engine's settings
# The engine's own abstract and timing views are not read, so that its netlist is linked in every instance.
source $::env(FLAT_CONFIG)
read_lef $TECH_LEF
foreach lef $CELL_LEFS {
    read_lef $lef
}
foreach lib $LIBERTY($corner) {
    read_liberty $lib
}

# design
# With the hierarchy kept, read_spef -path finds no instance whose name holds brackets, so the engines'
# instances g_engine[N].u_engine are read as g_engine_N.u_engine, in copies of the top's netlist and parasitics.
set rename {s/g_engine\\?\[([0-9]+)\\?\](\\?)\.u_engine/g_engine_\1\2.u_engine/g}
exec sed -E $rename $::env(FLAT_TOP_DIR)/$top.v > $out/$top.v
read_verilog $::env(FLAT_ENGINE_DIR)/$engine.v
read_verilog $out/$top.v
# The hierarchy is kept, because the engine's parasitics are read below its instances.
link_design -hier $top

# parasitics
# Both levels' files hold the raw extraction (C_UNIT 1 PF). Each is read with the corner's capacitance scale, as
# sign-off reads it, and the engine's file once for every instance.
set scale "s/^\\*C_UNIT 1 PF\$/*C_UNIT $CAPACITANCE_SCALE($corner) PF/"
# A net that bears a port's name without reaching the port is written to the netlist as net_PORT_ (brackets to
# underscores), while the parasitics keep its first name, which beside the netlist would mean the port's net.
# The copy of the parasitics gives such nets their netlist names.
set edits [list -e $rename -e $scale]
foreach port [get_ports *] {
    set name [get_name $port]
    set written net_[string map {[ _ ] _} $name]
    if {[llength [get_nets -quiet $written]] > 0} {
        lappend edits -e "s/^(\\*\[0-9\]+ )[string map {[ \\[ ] \\]} $name]\$/\\1$written/"
    }
}
exec sed -E {*}$edits $::env(FLAT_TOP_DIR)/$top.spef > $out/$top.$corner.spef
exec sed -e $scale $::env(FLAT_ENGINE_DIR)/$engine.spef > $out/$engine.$corner.spef
read_spef $out/$top.$corner.spef
set instances {}
for {set index 0} {$index < $::env(FLAT_ENGINES)} {incr index} {
    lappend instances g_engine_$index.u_engine
    read_spef -path g_engine_$index.u_engine $out/$engine.$corner.spef
}
file delete $out/$top.v $out/$top.$corner.spef $out/$engine.$corner.spef
report_parasitic_annotation

# constraints
# Port delays count from the registers' mean arrival on the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's BIST constraints leave the engines' own BIST enable free, and the engines' views were timed with it off.
# Flat timing holds it on in the BIST mode and off in the functional one; shift leaves it free, as the engine's does.
if {$mode in {func bist}} {
    set enables {}
    foreach instance $instances {
        set pins [get_pins -quiet "$instance/u_engine_bist.bist_enable\$*/Q"]
        if {[llength $pins] == 0} {
            puts "flat timing $mode $corner FAIL: no BIST enable register in $instance"
            exit 1
        }
        lappend enables {*}$pins
    }
    set_case_analysis [expr {$mode eq "bist"}] $enables
}

# slack
set failed 0
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {$worst < 0} {
        set failed 1
    }
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set ends ""
    if {$path ne ""} {
        set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    puts [format "flat timing %-5s %-4s %-5s WNS %7.3f ns TNS %9.3f ns %s, %s" $mode $corner $check $worst $total \
        [expr {$worst < 0 ? "FAIL" : "pass"}] $ends]
}

# worst paths of each side, in full and as endpoints
set report $out/${mode}_$corner.paths.txt
report_checks -path_delay max -format full_clock -digits 3 > $report
report_checks -path_delay min -format full_clock -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $report

# mean clk arrival at the top's registers and at the engines' registers
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
set sums {top 0.0 engines 0.0}
set counts {top 0 engines 0}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set at [arrival $pin]
    if {$at eq ""} {
        continue
    }
    set part [expr {[string match g_engine* [get_full_name $pin]] ? "engines" : "top"}]
    dict set sums $part [expr {[dict get $sums $part] + $at}]
    dict incr counts $part
}
set means {}
foreach part {top engines} {
    set count [dict get $counts $part]
    if {$count == 0} {
        puts "flat timing $mode $corner FAIL: no clk register found in the $part"
        exit 1
    }
    dict set means $part [expr {[dict get $sums $part] / $count}]
}
puts [format "clock mean  %-5s %-4s clk at the top's %d registers %.3f ns, at the engines' %d registers %.3f ns (%+.3f ns)" \
    $mode $corner [dict get $counts top] [dict get $means top] [dict get $counts engines] [dict get $means engines] \
    [expr {[dict get $means engines] - [dict get $means top]}]]

if {$failed} {
    exit 1
}
