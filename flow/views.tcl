source [file join [file dirname [info script]] setup.tcl]

# A drop analysis of the level above draws a block's current at the middle of each rectangle of its supply pins. A
# strap given as one rectangle would take the whole strap's current at its middle, and the strap would carry it
# lengthwise, which it does not do: the block's Metal4 straps tap it all along. So each Metal5 supply strap is written
# as one rectangle for each crossing of the level above's straps of its net, centred on that crossing and reaching
# halfway to the next one. The same crossings feed the level's own drop analysis (flow/mser_engine/pdn.tcl), and the
# rectangles together cover the strap exactly. The database itself is not saved by this step.
proc split_supply_pins {} {
    global TOP_STRAP_PITCH TOP_STRAP_OFFSET
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    foreach net_name {VDD VSS} {
        set offset [expr {$TOP_STRAP_OFFSET + ($net_name eq "VSS" ? $TOP_STRAP_PITCH / 2 : 0)}]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            error "views: no $net_name supply pin to split"
        }
        set pieces 0
        foreach pin [$bterm getBPins] {
            set boxes {}
            foreach box [$pin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set status [$pin getPlacementStatus]
            odb::dbBPin_destroy $pin
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                set new [odb::dbBPin_create $bterm]
                $new setPlacementStatus $status
                set cuts [list $x1]
                if {[$layer getName] eq "Metal5" && $x2 - $x1 > $y2 - $y1} {
                    set crossings {}
                    for {set x $offset} {[dbu $x] < $x2} {set x [expr {$x + $TOP_STRAP_PITCH}]} {
                        if {[dbu $x] > $x1} {
                            lappend crossings [dbu $x]
                        }
                    }
                    foreach left [lrange $crossings 0 end-1] right [lrange $crossings 1 end] {
                        lappend cuts [expr {round(($left + $right) / 2.0 / $grid) * $grid}]
                    }
                }
                lappend cuts $x2
                foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
                    odb::dbBox_create $new $layer $from $y1 $to $y2
                    incr pieces
                }
            }
        }
        puts "views: $net_name supply pins written as $pieces rectangles"
    }
}

set_propagated_clock [all_clocks]
read_corner_spefs $::env(VIEW_SPEF)

# One corner a session, because with both loaded the fast view takes the slow clock to output.
set corner $::env(VIEW_CORNER)
# insertion delay from the clk port to the registers' mean, which the level above balances against
set out [open $stage_dir/${DESIGN}_$corner.insertion w]
puts $out [format %.4f [mean_clock_arrival clk $corner]]
close $out

write_timing_model -corner $corner -library_name ${DESIGN}_$corner $stage_dir/${DESIGN}_$corner.lib
if {$corner eq [lindex $CORNERS 0]} {
    if {[info exists TOP_STRAP_PITCH]} {
        split_supply_pins
    }
    write_abstract_lef -bloat_occupied_layers $stage_dir/$DESIGN.lef
}
