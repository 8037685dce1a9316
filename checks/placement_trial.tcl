set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage $::env(TRIAL_STAGE)
set out $::env(TRIAL_DIR)
set orient $::env(TRIAL_ORIENT)
set block_lef $::env(TRIAL_LEF)

proc fail {text} {
    puts "TRIAL FAIL: $text"
    exit 1
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc note {key value} {
    set handle [open $::out/$::stage.summary a]
    puts $handle [list $key $value]
    close $handle
}

if {$orient ni {R0 MY}} {
    fail "orientation $orient, the integration notes allow R0 and MY"
}
# A stage run by hand leaves no pass behind it
file delete $out/$stage.summary $out/trial.pass

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $block_lef

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# A placed box of the block's master, for R0 and MY only. The location is
# the lower left corner of the placed outline, as in DEF.
proc placed_box {inst box} {
    set x [lindex [$inst getLocation] 0]
    set y [lindex [$inst getLocation] 1]
    if {[$inst getOrient] eq "MY"} {
        set width [[$inst getMaster] getWidth]
        return [list [expr {$x + $width - [$box xMax]}] [expr {$y + [$box yMin]}] \
            [expr {$x + $width - [$box xMin]}] [expr {$y + [$box yMax]}]]
    }
    return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

proc pin_shapes {iterm} {
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [$box getTechLayer] {*}[placed_box [$iterm getInst] $box]]
        }
    }
    return $shapes
}

proc read_trial {name} {
    read_db $::out/$name.odb
    set ::block [ord::get_db_block]
    set ::block_inst [$::block findInst u_block]
    if {$::block_inst eq "NULL"} {
        fail "$name.odb holds no u_block"
    }
}

proc save_trial {name} {
    write_db $::out/$name.odb
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# The global router writes its congestion report only where it finds
# congestion, so no report counts as none. The droute stage checks that its
# report exists.
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

set start [clock seconds]

if {$stage eq "floorplan"} {
    # NETLIST
    read_verilog $out/porrima_trial.v
    link_design porrima_trial
    set block [ord::get_db_block]
    set block_inst [$block findInst u_block]
    set master [$block_inst getMaster]
    set block_width [$master getWidth]
    set block_height [$master getHeight]

    # DIE
    # The margin holds the top's pin stubs, the strap ends with their
    # supply pins and a band of the top's own fill. 40.32 um is 12 times the
    # 3.36 um common multiple of the 0.48 um vertical and 0.42 um horizontal
    # track pitches, so the block's pins stay on the top's tracks in R0 and
    # MY alike.
    set margin [expr {round(40.32 * $dbu)}]
    set die_width [expr {$block_width + 2 * $margin}]
    set die_height [expr {$block_height + 2 * $margin}]
    $block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
    }
    make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64
    make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

    # BLOCK
    $block_inst setOrient $orient
    $block_inst setLocation $margin $margin
    # FIRM is written to DEF as FIXED
    $block_inst setPlacementStatus FIRM
    set outline [$block_inst getBBox]
    puts [format "TRIAL block %s at (%.2f, %.2f) %s, die %.2f x %.2f um" [$master getName] \
        [microns [$outline xMin]] [microns [$outline yMin]] $orient [microns $die_width] [microns $die_height]]

    # SIGNAL PINS
    # Every top pin faces its block pin across the margin, on the same layer
    # and track, and takes the block pin's width and depth. The edge comes
    # from the data flow and is checked against the abstract.
    set west_side [expr {$orient eq "MY" ? "east" : "west"}]
    set edge_counts [dict create north 0 south 0 east 0 west 0]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            fail "top pin $name does not meet exactly one block pin"
        }
        set shapes [pin_shapes [lindex $iterms 0]]
        if {[llength $shapes] != 1} {
            fail "block pin $name has [llength $shapes] shapes"
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {[regexp {^(s_axis_|core_clk$|core_rst_n$)} $name]} {
            set wanted north
        } elseif {[string match m_axis_* $name]} {
            set wanted south
        } else {
            set wanted $west_side
        }
        if {$y1 == [$outline yMax]} {
            set edge north
            set box [list $x0 [expr {$die_height - ($y1 - $y0)}] $x1 $die_height]
        } elseif {$y0 == [$outline yMin]} {
            set edge south
            set box [list $x0 0 $x1 [expr {$y1 - $y0}]]
        } elseif {$x0 == [$outline xMin]} {
            set edge west
            set box [list 0 $y0 [expr {$x1 - $x0}] $y1]
        } elseif {$x1 == [$outline xMax]} {
            set edge east
            set box [list [expr {$die_width - ($x1 - $x0)}] $y0 $die_width $y1]
        } else {
            fail "block pin $name is on no edge of the outline"
        }
        if {$edge ne $wanted} {
            fail "block pin $name is on the $edge edge, the data flow wants $wanted"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
        dict incr edge_counts $edge
    }
    dict for {edge count} $edge_counts {
        note pins_$edge $count
    }

    # STRAP BANDS
    # The bands are the gaps of the abstract's TopMetal2 obstruction less
    # the 5 um that the block's fill keeps clear on each side.
    set tm1 [$tech findLayer TopMetal1]
    set tm2 [$tech findLayer TopMetal2]
    set covered {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne $tm2} {
            continue
        }
        if {[$obstruction xMin] > 0 || [$obstruction xMax] < $block_width} {
            fail "a TopMetal2 obstruction of the abstract spans part of the width only"
        }
        lappend covered [list [$obstruction yMin] [$obstruction yMax]]
    }
    set gaps {}
    set reached 0
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low > $reached} {
            lappend gaps [list $reached $low]
        }
        set reached [expr {max($reached, $high)}]
    }
    if {$reached < $block_height} {
        lappend gaps [list $reached $block_height]
    }
    set clearance [expr {round(5.0 * $dbu)}]
    set bands {}
    foreach gap $gaps {
        lassign $gap low high
        set low [expr {$low + $clearance + [$outline yMin]}]
        set high [expr {$high - $clearance + [$outline yMin]}]
        if {$high - $low != round(30.0 * $dbu)} {
            fail [format "TopMetal2 gap of the abstract gives a band of %.2f um, not 30 um" [microns [expr {$high - $low}]]]
        }
        lappend bands [list $low $high]
        puts [format "TRIAL band y = %.2f to %.2f um in block coordinates" \
            [microns [expr {$low - [$outline yMin]}]] [microns [expr {$high - [$outline yMin]}]]]
    }
    if {[llength $bands] != 2} {
        fail "the abstract leaves [llength $bands] TopMetal2 strap bands, not two"
    }

    # SUPPLY NETS
    # The notes leave the choice of band to the top. Every tap of either
    # rail crosses both bands, so the block sees the same supply either way.
    # VDD takes the lower band and VSS the upper.
    foreach rail {VDD VSS} type {POWER GROUND} {
        set net [odb::dbNet_create $block $rail]
        $net setSpecial
        $net setSigType $type
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    foreach rail {VDD VSS} {
        if {[$block_inst findITerm $rail] eq "NULL" || [[$block_inst findITerm $rail] getNet] ne [$block findNet $rail]} {
            fail "block pin $rail is not on the top's net $rail"
        }
    }

    # TOPVIA2 ARRAY
    # The largest array that keeps the kit's 0.5 um enclosure on a 4 um tap
    # and a 30 um strap: columns and rows of 0.9 um cuts at 1.06 um.
    set cut_layer [$tech findLayer TopVia2]
    set cut [$cut_layer getWidth]
    set space [$cut_layer getSpacing]
    set enclosure [expr {round(0.5 * $dbu)}]
    set strap_width [expr {round(30.0 * $dbu)}]
    proc cut_count {span} {
        expr {($span - 2 * $::enclosure + $::space) / ($::cut + $::space)}
    }
    proc cut_offsets {count} {
        set extent [expr {$count * $::cut + ($count - 1) * $::space}]
        set offsets {}
        for {set index 0} {$index < $count} {incr index} {
            lappend offsets [expr {-$extent / 2 + $index * ($::cut + $::space)}]
        }
        return $offsets
    }

    # STRAPS AND VIAS
    set vias_per_tap {}
    foreach rail {VDD VSS} band $bands {
        lassign $band low high
        set net [$block findNet $rail]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $tm2 0 $low $die_width $high STRIPE

        # Supply pins on both strap ends
        set bterm [odb::dbBTerm_create $net $rail]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        set pin_depth [expr {round(2.0 * $dbu)}]
        foreach end [list [list 0 $pin_depth] [list [expr {$die_width - $pin_depth}] $die_width]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $tm2 [lindex $end 0] $low [lindex $end 1] $high
            $bpin setPlacementStatus FIRM
        }

        set taps 0
        foreach shape [pin_shapes [$block_inst findITerm $rail]] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne $tm1} {
                continue
            }
            incr taps
            set centre_x [expr {($x0 + $x1) / 2}]
            if {$y0 > $low || $y1 < $high} {
                fail [format "%s tap at x %.2f does not cross its strap" $rail [microns $centre_x]]
            }
            set columns [cut_count [expr {$x1 - $x0}]]
            set rows [cut_count $strap_width]
            set via_name [format "TopVia2_%dx%d_%s_%d" $columns $rows $rail $taps]
            set via [odb::dbVia_create $block $via_name]
            set x_offsets [cut_offsets $columns]
            set y_offsets [cut_offsets $rows]
            set half_x [expr {-[lindex $x_offsets 0] + $enclosure}]
            set half_y [expr {-[lindex $y_offsets 0] + $enclosure}]
            foreach layer_of_via [list $tm1 $tm2] {
                odb::dbBox_create $via $layer_of_via [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
            }
            foreach x $x_offsets {
                foreach y $y_offsets {
                    odb::dbBox_create $via $cut_layer $x $y [expr {$x + $cut}] [expr {$y + $cut}]
                }
            }
            odb::dbSBox_create $swire $via $centre_x [expr {($low + $high) / 2}] STRIPE
            lappend vias_per_tap [format "%s@%.2f:%d" $rail [microns $centre_x] [expr {$columns * $rows}]]
        }
        if {$taps != 5} {
            fail "the abstract gives $taps TopMetal1 taps for $rail, not five"
        }
        puts [format "TRIAL %s strap y = %.2f to %.2f um (die), %d taps" $rail [microns $low] [microns $high] $taps]
    }
    note vias_per_tap $vias_per_tap
    note die [format "%.2f x %.2f" [microns $die_width] [microns $die_height]]
    note block [format "(%.2f, %.2f) %s" [microns [$outline xMin]] [microns [$outline yMin]] $orient]
    note nets [llength [signal_nets]]

    save_trial floorplan
    write_def $out/floorplan.def
}

if {$stage eq "groute"} {
    read_trial floorplan

    # GLOBAL ROUTE
    # The router is let finish with congestion, so that the congested gcells
    # are counted here and the report names them.
    set_routing_layers -signal Metal2-Metal5
    if {[catch {global_route -congestion_report_file $out/groute_congestion.rpt -allow_congestion -verbose} message]} {
        fail "global routing stopped: $message"
    }
    set overflow [count_markers $out/groute_congestion.rpt]
    note overflow $overflow
    if {$overflow > 0} {
        fail "global routing left $overflow gcells with overflow ($out/groute_congestion.rpt)"
    }

    save_trial groute
}

if {$stage eq "droute"} {
    read_trial groute

    # DETAILED ROUTE
    set_routing_layers -signal Metal2-Metal5
    if {[catch {detailed_route -output_drc $out/droute_violations.rpt -verbose 1} message]} {
        fail "detailed routing stopped: $message"
    }
    if {![file exists $out/droute_violations.rpt]} {
        fail "the router wrote no violation report"
    }
    set markers [count_markers $out/droute_violations.rpt]
    note drc $markers

    # ANTENNAS
    check_antennas -report_file $out/droute_antennas.rpt
    note antennas [ant::antenna_violation_count]

    save_trial droute
}

# Every shape of a net's wire, each a list of {layer x0 y0 x1 y1} boxes
# that belong together (a via gives one box a layer).
proc wire_nodes {net} {
    set nodes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $nodes
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                set boxes {}
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
                lappend nodes $boxes
            } else {
                lappend nodes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $nodes
}

proc touches {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

# A net is open unless its wire joins its top pin and its block pin in one
# piece.
proc net_is_open {net} {
    set wires [wire_nodes $net]
    if {![llength $wires]} {
        return 1
    }
    set terminals {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend terminals [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        lappend terminals [lmap shape [pin_shapes $iterm] {
            lreplace $shape 0 0 [[lindex $shape 0] getName]
        }]
    }
    set nodes [concat $terminals $wires]
    set reached [list 0]
    set frontier [list 0]
    while {[llength $frontier]} {
        set next {}
        foreach index $frontier {
            for {set other 0} {$other < [llength $nodes]} {incr other} {
                if {$other ni $reached && [touches [lindex $nodes $index] [lindex $nodes $other]]} {
                    lappend reached $other
                    lappend next $other
                }
            }
        }
        set frontier $next
    }
    for {set index 0} {$index < [llength $terminals]} {incr index} {
        if {$index ni $reached} {
            return 1
        }
    }
    return 0
}

proc read_notes {} {
    set notes [dict create]
    foreach name {floorplan groute droute fill} {
        if {![file exists $::out/$name.summary]} {
            fail "no summary of stage $name"
        }
        set handle [open $::out/$name.summary]
        foreach line [split [read $handle] "\n"] {
            if {$line ne ""} {
                dict set notes [lindex $line 0] [lindex $line 1]
            }
        }
        close $handle
    }
    return $notes
}

if {$stage eq "fill"} {
    read_trial droute
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # METAL FILL
    # The block's rules, fill in the margin only. Fill is cut back 5 um from
    # the outline on every layer, because the block's own fill may reach its
    # outline and 5 um is the widest spacing that the kit asks of fill
    # (TM2.bR). TopMetal2 fill also keeps 5 um from the straps along their
    # whole length.
    set keep [expr {round(5.0 * $dbu)}]
    set outline [$block_inst getBBox]

    # density_fill takes no account of the block's obstructions, so it is
    # given the four margin strips round the keep-out one at a time.
    set inner_x0 [expr {[$outline xMin] - $keep}]
    set inner_y0 [expr {[$outline yMin] - $keep}]
    set inner_x1 [expr {[$outline xMax] + $keep}]
    set inner_y1 [expr {[$outline yMax] + $keep}]
    set strips [list \
        [list [$die xMin] [$die yMin] [$die xMax] $inner_y0] \
        [list [$die xMin] $inner_y1 [$die xMax] [$die yMax]] \
        [list [$die xMin] $inner_y0 $inner_x0 $inner_y1] \
        [list $inner_x1 $inner_y0 [$die xMax] $inner_y1]]
    foreach strip $strips {
        density_fill -rules $out/fill_rules.json -area [lmap value $strip {expr {$value / double($dbu)}}]
    }
    set keep_outs [list [list [expr {[$outline xMin] - $keep}] [expr {[$outline yMin] - $keep}] \
        [expr {[$outline xMax] + $keep}] [expr {[$outline yMax] + $keep}]]]
    set strap_keep_outs {}
    foreach rail {VDD VSS} {
        foreach swire [[$block findNet $rail] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend strap_keep_outs [list [$die xMin] [expr {[$box yMin] - $keep}] [$die xMax] [expr {[$box yMax] + $keep}]]
                }
            }
        }
    }
    if {[llength $strap_keep_outs] != 2} {
        fail "found [llength $strap_keep_outs] TopMetal2 straps, not two"
    }
    set kept 0
    set cleared 0
    foreach fill [$block getFills] {
        set box [$fill getRect]
        set areas $keep_outs
        if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
            set areas [concat $keep_outs $strap_keep_outs]
        }
        set inside 0
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set inside 1
                break
            }
        }
        if {$inside} {
            odb::dbFill_destroy $fill
            incr cleared
        } else {
            incr kept
        }
    }
    puts "TRIAL fill: $kept shapes kept in the margin, $cleared cleared from the block and the straps"
    if {$kept == 0} {
        fail "no metal fill in the margin"
    }
    note fill $kept

    # OPEN NETS
    set routed 0
    set open {}
    foreach net [signal_nets] {
        if {[net_is_open $net]} {
            lappend open [$net getName]
        } else {
            incr routed
        }
    }
    note routed $routed
    note open [llength $open]

    save_trial fill
    write_def $out/trial.def
    write_db $out/trial.odb

    # SUMMARY
    set notes [read_notes]
    set pins [lmap edge {north south west east} {format "%s %d" $edge [dict get $notes pins_$edge]}]
    puts "TRIAL SUMMARY"
    puts "  die            [dict get $notes die] um"
    puts "  block origin   [dict get $notes block]"
    puts "  pins per edge  [join $pins {, }]"
    puts "  nets routed    [dict get $notes routed] of [dict get $notes nets]"
    puts "  overflow       [dict get $notes overflow] gcells"
    puts "  drc markers    [dict get $notes drc]"
    puts "  antennas       [dict get $notes antennas]"
    puts "  open nets      [dict get $notes open]"
    puts "  fill shapes    [dict get $notes fill]"
    puts "  vias per tap   [dict get $notes vias_per_tap]"
    foreach name [lrange $open 0 19] {
        puts "  open: $name"
    }
    set failures {}
    foreach key {overflow drc antennas open} {
        if {[dict get $notes $key] != 0} {
            lappend failures "$key [dict get $notes $key]"
        }
    }
    if {[dict get $notes routed] != [dict get $notes nets]} {
        lappend failures "[dict get $notes routed] of [dict get $notes nets] nets routed"
    }
    if {[llength $failures]} {
        fail [join $failures ", "]
    }
    puts "TRIAL PASS"
}

puts [format "TRIAL stage %s took %d s" $stage [expr {[clock seconds] - $start}]]
