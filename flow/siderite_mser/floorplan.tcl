source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/pins.tcl

# outline
# Both channels are at least CHANNEL_MIN wide. The vertical one is widened until the two columns of engines stand a
# whole number of TopMetal1 pitches apart, so that the top's straps cross every copy at the same places. The
# horizontal one then takes what the 1.6:1 outline leaves.
set db [ord::get_db]
set master [$db findMaster $ENGINE_MASTER]
set engine_width [microns [$master getWidth]]
set engine_height [microns [$master getHeight]]
set grid [microns [[ord::get_db_tech] getManufacturingGrid]]
set columns [expr {ceil(($engine_width + $CHANNEL_MIN) / $PDN_TM1_PITCH)}]
set vertical [expr {$columns * $PDN_TM1_PITCH - $engine_width}]
set die_width [expr {2 * $engine_width + $vertical + 2 * $DIE_MARGIN}]
set die_height [expr {round($die_width / $CORE_ASPECT / $grid) * $grid}]
set horizontal [expr {$die_height - 2 * $engine_height - $DIE_MARGIN - $SUPPLY_BAND}]
if {$horizontal < $CHANNEL_MIN} {
    error "floorplan: the horizontal channel would be $horizontal um, under $CHANNEL_MIN"
}
foreach lib [$db getLibs] {
    if {[$lib findSite $SITE] ne "NULL"} {
        set site [$lib findSite $SITE]
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
# The rows reach into the margins round the engines, so that port buffers stand beside their pins.
set core_top [expr {$CORE_EDGE + floor(($die_height - $SUPPLY_BAND - $CORE_EDGE) / $row_height) * $row_height}]
set core_right [expr {$CORE_EDGE + floor(($die_width - 2 * $CORE_EDGE) / $site_width) * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $CORE_EDGE $CORE_EDGE $core_right $core_top] \
    -site $SITE
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), engines %.2f x %.2f um, channels %.2f um vertical and %.2f um horizontal" \
    $die_width $die_height [expr {$die_width / $die_height}] $engine_width $engine_height $vertical $horizontal]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# engines
set west_x $DIE_MARGIN
set east_x [expr {$west_x + $engine_width + $vertical}]
set south_y $DIE_MARGIN
set north_y [expr {$die_height - $SUPPLY_BAND - $engine_height}]
set places [dict create 0 [list $west_x $north_y] 1 [list $east_x $north_y] 2 [list $west_x $south_y] 3 [list $east_x $south_y]]
foreach inst [block_macros] {
    set index [engine_index $inst]
    lassign [dict get $places $index] x y
    $inst setOrient [dict get $ENGINE_ORIENT $index]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: engine %d %-24s %-3s (%.2f, %.2f) to (%.2f, %.2f)" $index [plain_name $inst] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# keep-outs
cut_rows -halo_width_x $ENGINE_KEEPOUT -halo_width_y $ENGINE_KEEPOUT

# pins
place_block_pins

report_design_area
save_stage
