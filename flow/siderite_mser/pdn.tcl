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
# Both rails' straps are vertical on one layer, so a tap cannot reach the other straps of its rail on TopMetal1. Two
# collectors span the die in the band: the outer one (VDD) near the edge, the inner one (VSS) below it. VDD straps end
# below the inner collector and climb to the outer one on Metal5 bridges; VSS straps run into the inner one. A VSS tap
# reaches its collector on TopMetal1 through a break in the outer collector, and a Metal5 bar under the outer
# collector carries VDD across. Between two VDD taps, where the VDD current along the outer collector divides and is
# nearly nil, the break spans a wide pad that feeds the inner collector through teeth. Beyond the last VDD tap the
# outer collector must go on to the die's edge: there the VSS tap comes down as a narrow neck.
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
# a band {from to} in um below the edge, as {bottom top} in database units
proc band {depths} {
    return [list [below_top [lindex $depths 1]] [below_top [lindex $depths 0]]]
}
set outer [band $PDN_OUTER_COLLECTOR]
set inner [band $PDN_INNER_COLLECTOR]
set bridge [band $PDN_BRIDGE]
set strap_end(VDD) [below_top $PDN_VDD_STRAP_END]
set strap_end(VSS) [lindex $inner 1]

# The densest TopVia1 array that pdngen made on the engines, tiled over each overlap of a bridge or bar with
# TopMetal1. The tiles abut: each keeps its enclosure round its cuts, so the cuts of neighbouring tiles stand further
# apart than the cut spacing.
set via_cell ""
set best 0.0
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1" || ![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    set box [$via getBBox]
    set density [expr {double([$params getNumCutRows] * [$params getNumCutCols]) / ([$box dx] * [$box dy])}]
    if {$density > $best} {
        set best $density
        set via_cell $via
        set via_cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    }
}
if {$via_cell eq ""} {
    error "pdn: no TopVia1 array to copy"
}
set via_box [$via_cell getBBox]
set via_dx [$via_box dx]
set via_dy [$via_box dy]
puts [format "pdn: TopVia1 arrays of %d cuts in %.2f x %.2f um" $via_cuts [microns [$via_box dx]] [microns [$via_box dy]]]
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
    return [expr {$count * $::via_cuts}]
}

set wire(VDD) [lindex [[$block findNet VDD] getSWires] 0]
set wire(VSS) [lindex [[$block findNet VSS] getSWires] 0]

# taps: ten on the north edge, one rail after the other at x = (2k+1)W/20
set width [$die dx]
set pad_half [on_grid [expr {[dbu $PDN_TAP_PAD_WIDTH] / 2}]]
set pin_half [on_grid [expr {[dbu $PDN_TAP_WIDTH] / 2}]]
set neck_half [on_grid [expr {[dbu $PDN_VSS_NECK_WIDTH] / 2}]]
set taps {}
set breaks {}
for {set tap 0} {$tap < 2 * $PDN_TAPS_PER_RAIL} {incr tap} {
    set net_name [expr {$tap % 2 ? "VSS" : "VDD"}]
    set x [on_grid [expr {(2 * $tap + 1) * $width / 20.0}]]
    set kind pad
    if {$net_name eq "VSS"} {
        set half $pad_half
        if {$tap == 0 || $tap == 2 * $PDN_TAPS_PER_RAIL - 1} {
            set kind neck
            set half $neck_half
        }
        set gap [dbu $PDN_TAP_GAP]
        set span [list [expr {$x - $half - $gap}] [expr {$x + $half + $gap}]]
        lappend breaks $span
    }
    lappend taps [list $net_name $x $kind]
}

# collectors: the outer one in pieces between the breaks over a Metal5 bar of the same height along the whole die,
# which carries it across each break and beside it everywhere, and the inner one whole
odb::dbSBox_create $wire(VDD) $m5 [$die xMin] [lindex $outer 0] [$die xMax] [lindex $outer 1] STRIPE
# The bar's vias keep above the bridges' upper vias.
set bar_bottom [below_top [expr {[lindex $PDN_BRIDGE 0] - 1.0}]]
set from [$die xMin]
set cuts 0
foreach span [concat $breaks [list [list [$die xMax] [$die xMax]]]] {
    lassign $span left right
    if {$left > $from} {
        odb::dbSBox_create $wire(VDD) $tm1 $from [lindex $outer 0] $left [lindex $outer 1] STRIPE
        incr cuts [tile_vias $wire(VDD) $from $bar_bottom $left [lindex $outer 1]]
    }
    set from $right
}
puts "pdn: the outer collector breaks [llength $breaks] times and meets its Metal5 bar in $cuts TopVia1 cuts"
odb::dbSBox_create $wire(VSS) $tm1 [$die xMin] [lindex $inner 0] [$die xMax] [lindex $inner 1] STRIPE

# straps on to their collector
set strap [dbu $PDN_TM1_WIDTH]
set bridge_half [on_grid [expr {[dbu $PDN_BRIDGE_WIDTH] / 2}]]
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach box [$wire($net_name) getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getDX] != $strap || [$box yMax] < [$core yMax] - [dbu 20]} {
            continue
        }
        lappend straps($net_name) [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set bridged 0
    set cuts 0
    foreach span $straps($net_name) {
        lassign $span x1 x2 y1
        odb::dbSBox_create $wire($net_name) $tm1 $x1 $y1 $x2 $strap_end($net_name) STRIPE
        if {$net_name ne "VDD"} {
            continue
        }
        # A strap at a break has no outer collector above it; its neighbours and the engine's straps feed it.
        set middle [expr {($x1 + $x2) / 2}]
        # a bridge at the die's edge stops there
        set left [expr {max($middle - $bridge_half, [$die xMin])}]
        set right [expr {min($middle + $bridge_half, [$die xMax])}]
        set open 1
        foreach span $breaks {
            if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
                set open 0
            }
        }
        if {!$open} {
            continue
        }
        odb::dbSBox_create $wire(VDD) $m5 $left [lindex $bridge 0] $right [lindex $bridge 1] STRIPE
        incr cuts [tile_vias $wire(VDD) $x1 [lindex $bridge 0] $x2 $strap_end(VDD)]
        incr cuts [tile_vias $wire(VDD) $left [lindex $outer 0] $right [lindex $bridge 1]]
        incr bridged
    }
    puts "pdn: [llength $straps($net_name)] $net_name straps run on to their collector"
    if {$net_name eq "VDD"} {
        puts "pdn: $bridged VDD straps climb to the outer collector on Metal5 bridges with $cuts TopVia1 cuts"
    }
}

# Tap pads. A VDD pad joins the outer collector. A VSS pad fills its break down to the outer collector's lower edge
# and joins the inner collector through teeth, so that no TopMetal1 shape is 30 um wide both ways; each tooth is drawn
# upright over the whole height of pad and collector, the way its current runs. A VSS neck runs from the edge into the
# inner collector.
set tap_bottom [below_top 8]
set taps_csv [open $stage_dir/supply_taps.csv w]
puts $taps_csv "net,layer,x_um,y_um"
set sources {}
set tooth [dbu $PDN_TOOTH_WIDTH]
set tooth_pitch [expr {$tooth + [dbu $PDN_TOOTH_GAP]}]
foreach tap $taps {
    lassign $tap net_name x kind
    if {$net_name eq "VDD"} {
        odb::dbSBox_create $wire(VDD) $tm1 [expr {$x - $pad_half}] [lindex $outer 1] [expr {$x + $pad_half}] $top STRIPE
    } elseif {$kind eq "neck"} {
        odb::dbSBox_create $wire(VSS) $tm1 [expr {$x - $neck_half}] [lindex $inner 0] [expr {$x + $neck_half}] $top STRIPE
        puts [format "pdn: VSS tap at %.1f um comes down as a neck" [microns $x]]
    } else {
        set pad_left [expr {$x - $pad_half}]
        set pad_right [expr {$x + $pad_half}]
        odb::dbSBox_create $wire(VSS) $tm1 $pad_left [lindex $outer 0] $pad_right $top STRIPE
        set teeth 0
        for {set left $pad_left} {$left < $pad_right} {incr left $tooth_pitch} {
            odb::dbSBox_create $wire(VSS) $tm1 $left [lindex $inner 0] [expr {min($left + $tooth, $pad_right)}] $top STRIPE
            incr teeth
        }
        puts [format "pdn: VSS tap at %.1f um joins the inner collector through %d teeth" [microns $x] $teeth]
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
    puts $taps_csv [format "%s,TopMetal1,%.3f,%.3f" $net_name [microns $x] [microns $y]]
    dict lappend sources $net_name [format {["TopMetal1", %.3f, %.3f]} [microns $x] [microns $y]]
}
close $taps_csv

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
