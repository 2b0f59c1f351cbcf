source [file join [file dirname [info script]] .. setup.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The engine ends its grid on Metal5, whose horizontal straps are its supply pins. They run parallel to the Metal1
# rails, so vertical Metal4 straps join the two.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer Metal4 -width $PDN_M4_WIDTH -pitch $PDN_M4_PITCH -offset [expr {$PDN_M4_PITCH / 4}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
add_pdn_stripe -grid core -layer Metal5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset [expr {4.5 * $row_height}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# macros
# Their supply pins run on Metal4, upright in banks 0 to 2 and the run store, across in the turned line buffer, and
# meet the Metal5 straps above them.
define_pdn_grid -macro -name macros -cells [join $MACROS |] -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen

# feed points
# The top's TopMetal1 straps cross every Metal5 strap at the same places in each copy of the engine. Those crossings
# feed the engine's own drop analysis, and the sign-off configuration takes them from the file written here.
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer Metal5]
set toml [open $stage_dir/supply_taps.toml w]
puts $toml "# feed points of the engine's supply pins, written by the supply grid step (flow/mser_engine/pdn.tcl)"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
    set offset [expr {$TOP_STRAP_OFFSET + ($net_name eq "VSS" ? $TOP_STRAP_PITCH / 2 : 0)}]
    set points {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] < [$box getDY]} {
                continue
            }
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            for {set x $offset} {$x < [microns [$die xMax]]} {set x [expr {$x + $TOP_STRAP_PITCH}]} {
                if {$x > [microns [$box xMin]] && $x < [microns [$box xMax]]} {
                    lappend points [format {["Metal5", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts "pdn: $net_name fed at [llength $points] crossings"
    puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
save_stage
