source [file join [file dirname [info script]] setup.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 carries the current from the north taps across the macro rows, so its straps run over the macros too.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH -offset [expr {$PDN_TM1_PITCH / 4}]
# Narrow stacks from the rails keep most of the Metal2 to Metal4 tracks under the wide straps free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Metal5 straps run parallel to the rails, which the grid builder takes for unconnected channels (PDN-0179) when
# both share a grid, so they stand in a grid of their own. They lie in the middle of a row, clear of the pads that the
# rail stacks leave on Metal5.
define_pdn_grid -name spread -voltage_domains CORE -starts_with POWER
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid spread -layer Metal5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH \
    -offset [expr {4.5 * $row_height}]
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# macros
# Their supply pins run upright on Metal4 and meet the Metal5 straps that cross them. A macro turned by 90 degrees has
# them across, parallel to Metal5, so it takes stacked vias from its pins up to the TopMetal1 straps above.
define_pdn_grid -macro -name macros -cells [join $MACROS |] -orient {R0 R180 MX MY} -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}
define_pdn_grid -macro -name turned_macros -cells [join $MACROS |] -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}

pdngen -dont_add_pins

# taps and collectors
# The block is fed at ten TopMetal1 taps on its north edge, one rail after the other at x = (2k+1)W/20. Under each tap a
# collector in the north margin joins the straps of its rail, and the other rail's straps end at the core edge below it.
set grid [[ord::get_db_tech] getManufacturingGrid]
proc on_grid {value} {
    return [expr {round($value / double($::grid)) * $::grid}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set reach [on_grid [expr {$PDN_COLLECTOR_SPAN * $width / 20.0}]]
set gap [dbu $PDN_COLLECTOR_GAP]
set strap [dbu $PDN_TM1_WIDTH]
set taps [open $stage_dir/supply_taps.csv w]
puts $taps "net,layer,x_um,y_um"
set sources {}
for {set tap 0} {$tap < 2 * $PDN_TAPS_PER_RAIL} {incr tap} {
    set net_name [expr {$tap % 2 ? "VSS" : "VDD"}]
    set net [$block findNet $net_name]
    set x [on_grid [expr {(2 * $tap + 1) * $width / 20.0}]]
    set wire [lindex [$net getSWires] 0]
    set bottom [expr {[$core yMax] + $gap}]
    odb::dbSBox_create $wire $layer [expr {$x - $reach}] $bottom [expr {$x + $reach}] [$die yMax] STRIPE

    # straps of this rail under the collector run on up to it
    foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer || [$box getDX] != $strap} {
            continue
        }
        if {[$box xMin] >= $x - $reach && [$box xMax] <= $x + $reach && [$box yMax] > [$core yMax] - [dbu $PDN_M5_PITCH]} {
            odb::dbSBox_create $wire $layer [$box xMin] [$box yMax] [$box xMax] $bottom STRIPE
        }
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    set pin [odb::dbBPin_create $bterm]
    set half [on_grid [expr {[dbu $PDN_TAP_WIDTH] / 2}]]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {[$die yMax] - 2 * $half}] [expr {$x + $half}] [$die yMax]
    $pin setPlacementStatus FIRM
    puts $taps [format "%s,TopMetal1,%.3f,%.3f" $net_name [microns $x] [microns [expr {[$die yMax] - $half}]]]
    dict lappend sources $net_name [format {["TopMetal1", %.3f, %.3f]} [microns $x] [microns [expr {[$die yMax] - $half}]]]
}
close $taps

# the same taps as feed points for the sign-off configuration
set toml [open $stage_dir/supply_taps.toml w]
dict for {net_name points} $sources {
    puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
save_stage
