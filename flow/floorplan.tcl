source [file join [file dirname [info script]] setup.tcl]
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
# The core height is a whole number of rows in every band, and the width a whole number of sites.
foreach lib [$db getLibs] {
    if {[$lib findSite $SITE] ne "NULL"} {
        set site [$lib findSite $SITE]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set engines [engine_count]
set core_area [expr {($cell_area + $scan_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set band_rows [expr {round(sqrt($core_area / $CORE_ASPECT) / $engines / $row_height)}]
set core_height [expr {$band_rows * $engines * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
lassign $CORE_MARGIN margin_bottom margin_top margin_left margin_right
set core_box [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
set die_box [list 0 0 [expr {$core_width + $margin_left + $margin_right}] [expr {$core_height + $margin_bottom + $margin_top}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $SITE
puts [format "floorplan: core %.2f x %.2f um, %d bands of %d rows, utilization %.1f%%" $core_width $core_height \
    $engines $band_rows [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# macros
proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 0.5) * $step}]
}

proc engine_macro {engine role} {
    foreach inst [block_macros] {
        set name [string map {/ .} [plain_name $inst]]
        if {[string match "*g_engine\\\[$engine\\\].*.$role.*" $name]} {
            return $inst
        }
    }
    error "floorplan: no macro for $role in engine $engine"
}

proc put_macro {inst x y orient} {
    set x [snap $x [lindex $::core_box 0] $::site_width]
    set y [snap $y [lindex $::core_box 1] $::row_height]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

lassign $core_box core_left core_bottom core_right core_top
set band_height [expr {$core_height / $engines}]
for {set engine 0} {$engine < $engines} {incr engine} {
    set band_top [expr {$core_top - $engine * $band_height}]
    set band_bottom [expr {$band_top - $band_height}]

    # north row from the west edge: line buffer beside the pixel input, then node banks 0 and 1
    set x $core_left
    set north_x {}
    foreach role $MACRO_NORTH_ROW {
        set inst [engine_macro $engine $role]
        set height [microns [[$inst getMaster] getHeight]]
        put_macro $inst $x [expr {$band_top - $MACRO_BACK_GAP / 2 - $height}] $MACRO_NORTH_ORIENT
        dict set north_x $role [microns [[$inst getBBox] xMin]]
        set x [expr {[microns [[$inst getBBox] xMax]] + $MACRO_CHANNEL}]
    }

    # south row: node bank 2 under the channel between banks 0 and 1, run store at the east edge beside the output
    set y [expr {$band_bottom + $MACRO_BACK_GAP / 2}]
    set bank2 [engine_macro $engine [lindex $MACRO_SOUTH_ROW 0]]
    set width [microns [[$bank2 getMaster] getWidth]]
    set middle [expr {[dict get $north_x [lindex $MACRO_NORTH_ROW 2]] - $MACRO_CHANNEL / 2}]
    put_macro $bank2 [expr {$middle - $width / 2}] $y $MACRO_SOUTH_ORIENT
    set store [engine_macro $engine [lindex $MACRO_SOUTH_ROW 1]]
    set width [microns [[$store getMaster] getWidth]]
    put_macro $store [expr {floor(($core_right - $width - $core_left) / $site_width) * $site_width + $core_left}] $y $MACRO_SOUTH_ORIENT
}

foreach inst [block_macros] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [plain_name $inst] has no place in the plan"
    }
}

# keep-outs
cut_rows -halo_width_x $MACRO_KEEPOUT -halo_width_y $MACRO_KEEPOUT

# The strip beyond each pin edge keeps room for the hold buffers of the macro inputs.
proc pin_edge {inst} {
    set master [$inst getMaster]
    set total 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    set lower [expr {$total / $count < [$master getHeight] / 2.0}]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    return [expr {$lower != $flipped ? "bottom" : "top"}]
}

foreach inst [block_macros] {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    if {[pin_edge $inst] eq "bottom"} {
        set y2 [expr {[microns [$box yMin]] - $MACRO_KEEPOUT}]
        set y1 [expr {$y2 - $HOLD_MARGIN}]
    } else {
        set y1 [expr {[microns [$box yMax]] + $MACRO_KEEPOUT}]
        set y2 [expr {$y1 + $HOLD_MARGIN}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $HOLD_MARGIN_DENSITY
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
