source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/pins.tcl

# areas
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $SCAN_CELLS [$master getName]] && ![scan_excluded $inst]} {
        set scan_master [$db findMaster [dict get $SCAN_CELLS [$master getName]]]
        set scan_area [expr {$scan_area + [microns [$scan_master getWidth]] * [microns [$scan_master getHeight]] - $area}]
    }
}
puts [format "floorplan: cells %.0f um2, scan flops add %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

# outline
# The core height is a whole number of rows, and the width a whole number of sites.
foreach lib [$db getLibs] {
    if {[$lib findSite $SITE] ne "NULL"} {
        set site [$lib findSite $SITE]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $scan_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set core_rows [expr {round(sqrt($core_area / $CORE_ASPECT) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
lassign $CORE_MARGIN margin_bottom margin_top margin_left margin_right
set core_box [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
set die_box [list 0 0 [expr {$core_width + $margin_left + $margin_right}] [expr {$core_height + $margin_bottom + $margin_top}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $SITE
puts [format "floorplan: core %.2f x %.2f um, %d rows, utilization %.1f%%" $core_width $core_height \
    $core_rows [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# macros
proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 0.5) * $step}]
}

proc put_macro {inst x y orient} {
    set x [snap $x [lindex $::core_box 0] $::site_width]
    set y [snap $y [lindex $::core_box 1] $::row_height]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

lassign $core_box core_left core_bottom core_right core_top

# line buffer on the west edge beside the pixel input, turned so that its pins face east into the logic
set line [engine_macro $MACRO_WEST]
$line setOrient $MACRO_WEST_ORIENT
set line_width [microns [[$line getBBox] dx]]
set line_height [microns [[$line getBBox] dy]]
put_macro $line $core_left [expr {$core_bottom + ($core_height - $line_height) / 2}] $MACRO_WEST_ORIENT

# north row east of the line buffer: node banks 0 and 1
set x [expr {$core_left + $line_width + $MACRO_CHANNEL}]
set north_x {}
foreach role $MACRO_NORTH_ROW {
    set inst [engine_macro $role]
    set height [microns [[$inst getMaster] getHeight]]
    put_macro $inst $x [expr {$core_top - $MACRO_BACK_GAP / 2 - $height}] $MACRO_NORTH_ORIENT
    dict set north_x $role [microns [[$inst getBBox] xMin]]
    set x [expr {[microns [[$inst getBBox] xMax]] + $MACRO_CHANNEL}]
}

# south row: node bank 2 under the channel between banks 0 and 1, run store at the east edge beside the output
set y [expr {$core_bottom + $MACRO_BACK_GAP / 2}]
set bank2 [engine_macro [lindex $MACRO_SOUTH_ROW 0]]
set width [microns [[$bank2 getMaster] getWidth]]
set middle [expr {[dict get $north_x [lindex $MACRO_NORTH_ROW 1]] - $MACRO_CHANNEL / 2}]
put_macro $bank2 [expr {$middle - $width / 2}] $y $MACRO_SOUTH_ORIENT
set store [engine_macro [lindex $MACRO_SOUTH_ROW 1]]
set width [microns [[$store getMaster] getWidth]]
put_macro $store [expr {floor(($core_right - $width - $core_left) / $site_width) * $site_width + $core_left}] $y $MACRO_SOUTH_ORIENT

set core [$block getCoreArea]
set placed {}
foreach inst [block_macros] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [plain_name $inst] has no place in the plan"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro [plain_name $inst] leaves the core"
    }
    foreach other $placed {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "floorplan: macros [plain_name $inst] and [plain_name $other] overlap"
        }
    }
    lappend placed $inst
    puts [format "floorplan: %-60s %-5s (%.2f, %.2f) to (%.2f, %.2f), pins %s" [plain_name $inst] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [pin_edge $inst]]
}

# keep-outs
cut_rows -halo_width_x $MACRO_KEEPOUT -halo_width_y $MACRO_KEEPOUT

# The strip beyond each pin edge keeps room for the hold buffers of the macro inputs.
foreach inst [block_macros] {
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
    switch [pin_edge $inst] {
        bottom { set strip [list $x1 [expr {$y1 - $MACRO_KEEPOUT - $HOLD_MARGIN}] $x2 [expr {$y1 - $MACRO_KEEPOUT}]] }
        top    { set strip [list $x1 [expr {$y2 + $MACRO_KEEPOUT}] $x2 [expr {$y2 + $MACRO_KEEPOUT + $HOLD_MARGIN}]] }
        left   { set strip [list [expr {$x1 - $MACRO_KEEPOUT - $HOLD_MARGIN}] $y1 [expr {$x1 - $MACRO_KEEPOUT}] $y2] }
        right  { set strip [list [expr {$x2 + $MACRO_KEEPOUT}] $y1 [expr {$x2 + $MACRO_KEEPOUT + $HOLD_MARGIN}] $y2] }
    }
    create_blockage -region $strip -max_density $HOLD_MARGIN_DENSITY
}

# Channels between macros of one row keep their tracks for the vertical routes, so the placer keeps logic thin there.
set macros [block_macros]
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$gap > 0 && $gap <= [dbu [expr {2 * $MACRO_CHANNEL}]] && $overlap > 0} {
            create_blockage -region [list [microns [$a xMax]] [microns [expr {max([$a yMin], [$b yMin])}]] \
                [microns [$b xMin]] [microns [expr {min([$a yMax], [$b yMax])}]]] -max_density $CHANNEL_DENSITY
        }
    }
}

# pins
place_block_pins

report_design_area
save_stage
