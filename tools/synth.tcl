# words: name=value settings, then the sources
set settings [dict create threads 1 hierarchical 0 parameters {} blackboxes {} resets {} macro_libs {} lefs {} sdc_dir {} stages {}]
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend sources $word
    }
}
foreach name {top out sdc stdcell_lib tech_lef} {
    if {![dict exists $settings $name]} { error "synth.tcl needs $name=..." }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# libraries, macros last so that the cells set the units
read_liberty [dict get $settings stdcell_lib]
foreach lib [dict get $settings macro_libs] { read_liberty $lib }
read_lef -tech [dict get $settings tech_lef]
foreach lef [dict get $settings lefs] { read_lef $lef }

# cells the flow must avoid
# scan flops are swapped in after the floorplan, so synthesis maps to plain flops only
set_dont_use {sg13g2_sdf*}
# delay cells belong to hold repair in layout
set_dont_use {sg13g2_dlygate*}
# the design has no latch and no three-state net, so these would only hide a coding error
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
# x16 drivers are left to repair in layout, which sees the real wire loads
set_dont_use {sg13g2_buf_16 sg13g2_inv_16}

# registers as written
# the sign-off RTL check pairs registers by name and cannot follow constant, equal or inverted ones
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {[dict get $settings resets] ne ""} {
    set_reset_inputs [dict get $settings resets]
}
if {[dict get $settings hierarchical]} {
    set_keep_hierarchy -all
}

set options [list -top $top -include rtl]
foreach {name value} [dict get $settings parameters] { lappend options -parameter $name=$value }
foreach module [dict get $settings blackboxes] { lappend options -blackbox $module }
read_rtl {*}$options $sources

# the constraints may source helpers from one folder outside the project
set sdc_dir [dict get $settings sdc_dir]
if {$sdc_dir ne ""} {
    read_sdc -read_dir $sdc_dir [dict get $settings sdc]
} else {
    read_sdc [dict get $settings sdc]
}

set stages [dict get $settings stages]
if {$stages ne ""} {
    synthesize -stages $stages
} else {
    synthesize
}

report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt
report_check_types > $out/$top.design_rules.txt
report_memories > $out/$top.memories.txt
report_self_check > $out/$top.self_check.txt
write_register_record -flat $out/$top.registers.tsv

if {[dict get $settings hierarchical]} {
    write_netlist $out/$top.v
} else {
    write_netlist -flat $out/$top.v
}
