# Static drop of one supply net of the top with the engines taken apart: each engine becomes its Metal5 supply straps,
# kept as wires of the net, and a current sink at each crossing of a top strap of that net, where the engine's own
# analysis is fed. Nothing joins the sinks inside the engine, so the top's straps, collectors and the engines' Metal5
# straps must carry the current sideways by themselves; the engines' Metal4 straps and Metal1 rails, which would help,
# are left out. This is an estimate of the grid's physical drop beside the sign-off's, whose analysis joins every
# rectangle of a block's supply pin to one node.
#
# Environment: DROP_DEF (the top's final DEF), DROP_LEFS (technology, cells, macros, the engine's abstract), DROP_NET,
# DROP_INSTANCES (the sign-off power check's instances.tsv), DROP_ENGINE_W (one engine's power in W), DROP_VOLTS,
# DROP_OUT (voltage file to write).

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "drop_engine_sinks: $name is not set"
    }
    return $::env($name)
}

foreach lef [need DROP_LEFS] {
    read_lef $lef
}
read_def [need DROP_DEF]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name [need DROP_NET]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "drop_engine_sinks: no net $net_name"
}
set volts [need DROP_VOLTS]
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage $volts
    } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}

# the top's own cells at the power that the sign-off's power check gave them
set file [open [need DROP_INSTANCES]]
if {[gets $file header] < 0 || [lindex [split $header \t] end] ne "total_w"} {
    error "drop_engine_sinks: [need DROP_INSTANCES] does not start with a header ending in total_w"
}
set watts [dict create]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "drop_engine_sinks: unread line in [need DROP_INSTANCES]: $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file
set top_watts 0.0
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend engines $inst
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        set top_watts [expr {$top_watts + [dict get $watts $name]}]
    }
}
if {[llength $engines] != 4} {
    error "drop_engine_sinks: [llength $engines] engines in the DEF, not 4"
}

# Each sink is a one-site filler under a Metal1 pad, with a via stack up to the engine's Metal5 strap.
set sink [[ord::get_db] findMaster sg13g2_fill_1]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set stack {}
# The stack takes the DEF's via of most cuts on each level, so that it adds little drop of its own.
foreach {lower upper} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5} {
    set found ""
    set most 0
    foreach via [$block getVias] {
        if {[[$via getBottomLayer] getName] ne $lower || [[$via getTopLayer] getName] ne $upper} {
            continue
        }
        set cuts 1
        if {[$via hasParams]} {
            set params [$via getViaParams]
            set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        }
        if {$cuts > $most} {
            set most $cuts
            set found $via
        }
    }
    if {$found eq ""} {
        error "drop_engine_sinks: no $lower to $upper via in the DEF"
    }
    lappend stack $found
    puts "drop_engine_sinks: $lower to $upper through [$found getName], $most cuts"
}
# the middle of the filler's rail of the net: VSS along its foot, VDD along its head
set pin_y [expr {$net_name eq "VSS" ? 0 : [$sink getHeight]}]
set wire [odb::dbSWire_create $net ROUTED]
set engine_w [need DROP_ENGINE_W]
set count 0
foreach inst $engines {
    set origin [$inst getLocation]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $metal5} {
                    continue
                }
                set x1 [expr {[lindex $origin 0] + [$box xMin]}]
                set x2 [expr {[lindex $origin 0] + [$box xMax]}]
                if {$orient eq "R0"} {
                    set y1 [expr {[lindex $origin 1] + [$box yMin]}]
                    set y2 [expr {[lindex $origin 1] + [$box yMax]}]
                } elseif {$orient eq "MX"} {
                    set y1 [expr {[lindex $origin 1] + $height - [$box yMax]}]
                    set y2 [expr {[lindex $origin 1] + $height - [$box yMin]}]
                } else {
                    error "drop_engine_sinks: engine [$inst getName] stands $orient"
                }
                lappend boxes [list $x1 $y1 $x2 $y2]
            }
        }
    }
    if {[llength $boxes] == 0} {
        error "drop_engine_sinks: engine [$inst getName] has no Metal5 $net_name pin"
    }
    odb::dbInst_destroy $inst
    set each [expr {$engine_w / [llength $boxes]}]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbSBox_create $wire $metal5 $x1 $y1 $x2 $y2 STRIPE
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set cell [odb::dbInst_create $block $sink drop_sink_$count]
        $cell setLocation [expr {$x - [$sink getWidth] / 2}] [expr {$y - $pin_y}]
        $cell setPlacementStatus FIRM
        [$cell findITerm $net_name] connect $net
        set_pdnsim_inst_power -inst [$cell getName] -power $each
        odb::dbSBox_create $wire $metal1 [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}] STRIPE
        foreach via $stack {
            odb::dbSBox_create $wire $via $x $y STRIPE
        }
        incr count
    }
}
puts [format "drop_engine_sinks: %s, %d sinks of %.4g W (4 engines of %.4g W), top cells %.4g W" $net_name $count \
    $each $engine_w $top_watts]

analyze_power_grid -net $net_name -voltage_file [need DROP_OUT]

# worst drop from the voltage file
set file [open [need DROP_OUT]]
gets $file header
set worst 0.0
set place ""
set rows 0
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts_at [lindex $fields end]
    set drop [expr {$net_name eq "VSS" ? $volts_at : $volts - $volts_at}]
    if {$drop > $worst} {
        set worst $drop
        set place [format "%s at (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    incr rows
}
close $file
if {$rows == 0} {
    error "drop_engine_sinks: [need DROP_OUT] holds no voltages"
}
puts [format "drop_engine_sinks: %s worst drop %.2f mV, %.3f%% of %.2f V, %s" $net_name [expr {$worst * 1000}] \
    [expr {$worst / $volts * 100}] $volts $place]
