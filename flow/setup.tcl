set flow_dir [file dirname [file normalize [info script]]]
foreach part {common floorplan scan pdn place cts route} {
    source $flow_dir/config/$part.tcl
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
read_sdc $::env(FLOW_SDC)
source $RC_SCRIPT
set_dont_use $DONT_USE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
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

proc save_stage {} {
    write_db $::stage_dir/$::DESIGN.odb
    write_def $::stage_dir/$::DESIGN.def
    write_verilog $::stage_dir/$::DESIGN.v
}
