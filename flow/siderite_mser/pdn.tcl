source [file join [file dirname [info script]] .. setup.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps
# TopMetal1 straps of both rails run over the whole core, engines included, and take stacked vias down to the rails
# of the channel rows. Narrow stacks keep most of the Metal2 to Metal5 tracks in the channels free.
# The straps keep their place on every engine: the offset counts from the core's corner to the west engines' origin.
set engine_x ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ENGINE_MASTER} {
        set x [microns [lindex [$inst getLocation] 0]]
        set engine_x [expr {$engine_x eq "" ? $x : min($engine_x, $x)}]
    }
}
set core_x [microns [[$block getCoreArea] xMin]]
set offset [expr {fmod($engine_x - $core_x + $PDN_TM1_OFFSET - $PDN_TM1_WIDTH / 2, $PDN_TM1_PITCH)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Every strap meets every Metal5 supply pin of an engine that it crosses in a TopVia1 array.
define_pdn_grid -macro -name engines -cells $ENGINE_MASTER -grid_over_boundary
add_pdn_connect -grid engines -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply band
# Both rails' straps are vertical on one layer, so a tap cannot reach the other straps of its rail on TopMetal1.
# Two collectors span the die in the band: the outer one (VDD) at the edge under the taps, the inner one (VSS) below
# it. VDD straps cross the inner collector on Metal5 bridges up to the outer one, and each VSS tap reaches the inner
# collector on Metal5 fingers under the outer one, between the VDD bridges.
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set m5 [$tech findLayer Metal5]
set grid [$tech getManufacturingGrid]
proc on_grid {value} {
    return [expr {round($value / double($::grid)) * $::grid}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set top [$die yMax]
proc below_top {um} {
    return [on_grid [expr {$::top - [dbu $um]}]]
}
set tap_bottom [below_top 8]
set outer [list [below_top 26] [below_top 10]]
set inner [list [below_top 46] [below_top 30]]
set bridge [list [below_top 52] [below_top 24]]
set strap_end(VDD) [below_top 48]
set strap_end(VSS) [below_top 32]
set gap [dbu 2]

# the TopVia1 array that pdngen used on the engines, tiled over each overlap of a bridge with TopMetal1
set via_cell ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
        set via_cell $via
        break
    }
}
if {$via_cell eq ""} {
    error "pdn: no TopVia1 array to copy"
}
set via_box [$via_cell getBBox]
set via_dx [expr {[$via_box dx] + [dbu 0.84]}]
set via_dy [expr {[$via_box dy] + [dbu 0.84]}]
proc tile_vias {wire x1 y1 x2 y2} {
    set count 0
    for {set y [expr {$y1 + [$::via_box dy] / 2}]} {$y + [$::via_box dy] / 2 <= $y2} {incr y $::via_dy} {
        for {set x [expr {$x1 + [$::via_box dx] / 2}]} {$x + [$::via_box dx] / 2 <= $x2} {incr x $::via_dx} {
            odb::dbSBox_create $wire $::via_cell [on_grid $x] [on_grid $y] STRIPE
            incr count
        }
    }
    if {$count == 0} {
        error "pdn: no TopVia1 fits in ($x1 $y1) ($x2 $y2)"
    }
    return $count
}

set wire(VDD) [lindex [[$block findNet VDD] getSWires] 0]
set wire(VSS) [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $wire(VDD) $tm1 [$die xMin] [lindex $outer 0] [$die xMax] [lindex $outer 1] STRIPE
odb::dbSBox_create $wire(VSS) $tm1 [$die xMin] [lindex $inner 0] [$die xMax] [lindex $inner 1] STRIPE

# straps on to their collector
set strap [dbu $PDN_TM1_WIDTH]
set bridges {}
foreach net_name {VDD VSS} {
    foreach box [$wire($net_name) getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getDX] != $strap || [$box yMax] < [$core yMax] - [dbu 20]} {
            continue
        }
        lappend straps($net_name) [list [$box xMin] [$box xMax] [$box yMax]]
    }
    foreach span $straps($net_name) {
        lassign $span x1 x2 y1
        odb::dbSBox_create $wire($net_name) $tm1 $x1 $y1 $x2 $strap_end($net_name) STRIPE
        if {$net_name eq "VDD"} {
            odb::dbSBox_create $wire(VDD) $m5 $x1 [lindex $bridge 0] $x2 [lindex $bridge 1] STRIPE
            tile_vias $wire(VDD) $x1 [lindex $bridge 0] $x2 $strap_end(VDD)
            tile_vias $wire(VDD) $x1 [lindex $outer 0] $x2 [lindex $bridge 1]
            lappend bridges [list [expr {$x1 - $gap}] [expr {$x2 + $gap}]]
        }
    }
    puts "pdn: [llength $straps($net_name)] $net_name straps run on to their collector"
}

# taps
# Ten taps on the north edge, one rail after the other at x = (2k+1)W/20. A VDD tap's pad joins the outer collector,
# and a VSS tap's pad stands above it, joined to the inner collector by Metal5 fingers between the VDD bridges.
set width [$die dx]
set pad_half [on_grid [expr {[dbu $PDN_TAP_BRIDGE_WIDTH] / 2}]]
set pin_half [on_grid [expr {[dbu $PDN_TAP_WIDTH] / 2}]]
set taps [open $stage_dir/supply_taps.csv w]
puts $taps "net,layer,x_um,y_um"
set sources {}
for {set tap 0} {$tap < 2 * $PDN_TAPS_PER_RAIL} {incr tap} {
    set net_name [expr {$tap % 2 ? "VSS" : "VDD"}]
    set x [on_grid [expr {(2 * $tap + 1) * $width / 20.0}]]
    if {$net_name eq "VDD"} {
        odb::dbSBox_create $wire(VDD) $tm1 [expr {$x - $pad_half}] [lindex $outer 1] [expr {$x + $pad_half}] $top STRIPE
    } else {
        odb::dbSBox_create $wire(VSS) $tm1 [expr {$x - $pad_half}] $tap_bottom [expr {$x + $pad_half}] $top STRIPE
        set from [expr {$x - $pad_half}]
        set fingers 0
        foreach span [lsort -integer -index 0 [concat $bridges [list [list [expr {$x + $pad_half}] [expr {$x + $pad_half}]]]]] {
            lassign $span left right
            if {$right <= $from} {
                continue
            }
            set to [expr {min($left, $x + $pad_half)}]
            if {$to - $from >= [$via_box dx]} {
                odb::dbSBox_create $wire(VSS) $m5 $from [lindex $inner 0] $to [expr {$top - $gap}] STRIPE
                tile_vias $wire(VSS) $from $tap_bottom $to [expr {$top - $gap}]
                tile_vias $wire(VSS) $from [lindex $inner 0] $to [lindex $inner 1]
                incr fingers [expr {$to - $from}]
            }
            set from [expr {max($from, $right)}]
            if {$from >= $x + $pad_half} {
                break
            }
        }
        puts [format "pdn: VSS tap at %.1f um joins the inner collector on %.1f um of Metal5" [microns $x] [microns $fingers]]
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [[$block findNet $net_name] getSigType]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tm1 [expr {$x - $pin_half}] $tap_bottom [expr {$x + $pin_half}] $top
    $pin setPlacementStatus FIRM
    set y [expr {($tap_bottom + $top) / 2}]
    puts $taps [format "%s,TopMetal1,%.3f,%.3f" $net_name [microns $x] [microns $y]]
    dict lappend sources $net_name [format {["TopMetal1", %.3f, %.3f]} [microns $x] [microns $y]]
}
close $taps

# the same taps as feed points for the sign-off configuration
set toml [open $stage_dir/supply_taps.toml w]
puts $toml "# the ten taps of the block, written by the supply grid step (flow/siderite_mser/pdn.tcl)"
puts $toml "\[power\]"
dict for {net_name points} $sources {
    puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
save_stage
