source flow/common.tcl
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db $build/dplace.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc box_of {object} {
    set box [$object getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] core_left core_bottom core_right core_top
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# OUTLINE AND UTILIZATION
# The die and core are those of the outline's settings row in sites and
# rows, with the released margins, to the database unit, and cells and
# macros fill the core within the row's utilization range.
set topology [outline topology]
set margin_x [expr {21 * 0.48}]
set margin_y [expr {3 * 3.78}]
set core_width [expr {[outline sites] * 0.48}]
set core_height [expr {[outline rows] * 3.78}]
set outline [list $die_width $die_height $core_left $core_bottom $core_right $core_top]
set wanted_outline [list [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}] \
    $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
foreach value $outline wanted $wanted_outline name {"die width" "die height" "core left" "core bottom" "core right" "core top"} {
    if {abs($value - $wanted) > 0.0005} {
        fail [format "%s is %.3f um, not the outline's %.2f um" $name $value $wanted]
    }
}
set aspect [expr {$die_width / $die_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
lassign [outline utilization] low high
if {$utilization < $low / 100.0 || $utilization > $high / 100.0} {
    fail [format "placed utilization %.1f%% is outside %g%% to %g%%" [expr {100 * $utilization}] $low $high]
}
puts [format "CHECK outline %s (%s), die %.2f x %.2f, aspect %.3f, placed utilization %.1f%%" [outline_name] $topology \
    $die_width $die_height $aspect [expr {100 * $utilization}]]

# MACRO ROWS AND ORIENTATION
# Table rows over the outline's south strip, facing each other across a
# slit. The kit's 512x64 layout draws NWell and wide Metal4 up to its north
# edge and Metal2 0.025 um from it, and the deck takes the two macros' edge
# wells for different nets, so the slit is at least NW.b1 (1.8 um), the
# largest of the rules across it, and a multiple of the Metal3 and Metal5
# track pitch (0.42 um). Back to back, the kit's deck found M2.b, and at
# 0.84 um NW.b1.
set slit_min 1.8
set slit_pitch 0.42

# Window macros in a north row are R0 flush with the north core edge. In end bays each
# bank's three are stacked flush with its short core edge, bank 0 west of
# the table rows, up to their top, the top one facing north and the two
# below facing each other.
set window_macros {}
set table_rows {0 {} 1 {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set orient [$inst getOrient]
    if {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
        lappend window_macros $inst
    } elseif {[regexp {_b([01])_m[0-2]} [$inst getName] -> bank]} {
        dict lappend table_rows $bank $inst
        set wanted [expr {$bank == 0 ? "MX" : "R0"}]
        if {$orient ne $wanted} {
            fail "table macro [$inst getName] is $orient, not $wanted"
        }
    } else {
        fail "macro [$inst getName] belongs to no row"
    }
}
if {[llength $window_macros] != 6 || [llength [dict get $table_rows 0]] != 3 || [llength [dict get $table_rows 1]] != 3} {
    fail "the rows hold [llength $window_macros] window and [llength [dict get $table_rows 0]] + [llength [dict get $table_rows 1]] table macros"
}
set table_west $core_right
set table_east $core_left
set table_top $core_bottom
foreach inst [concat [dict get $table_rows 0] [dict get $table_rows 1]] {
    lassign [box_of $inst] x0 y0 x1 y1
    set table_west [expr {min($table_west, $x0)}]
    set table_east [expr {max($table_east, $x1)}]
    set table_top [expr {max($table_top, $y1)}]
}
foreach lower [dict get $table_rows 1] {
    lassign [box_of $lower] x0 y0 x1 y1
    set strip [expr {$y0 - $core_bottom}]
    set wanted_strip [expr {[outline strip_rows] * 3.78}]
    if {abs($strip - $wanted_strip) > 5.0} {
        fail [format "south strip under %s is %.2f um, not about %.2f" [$lower getName] $strip $wanted_strip]
    }
    set facing 0
    foreach upper [dict get $table_rows 0] {
        lassign [box_of $upper] ux0 uy0 ux1 uy1
        if {abs($ux0 - $x0) >= 0.01} {
            continue
        }
        incr facing
        set slit [expr {$uy0 - $y1}]
        set steps [expr {$slit / $slit_pitch}]
        if {$slit < $slit_min - 1e-6 || abs($steps - round($steps)) > 1e-6} {
            fail [format "the slit between %s and %s is %.3f um, not a multiple of %.2f um of at least %.2f um" \
                [$lower getName] [$upper getName] $slit $slit_pitch $slit_min]
        } else {
            puts [format "CHECK slit between %s and %s: %.2f um" [$lower getName] [$upper getName] $slit]
        }
    }
    if {$facing != 1} {
        fail "[$lower getName] faces $facing bank 0 macros across the slit, not one"
    }
}
foreach inst $window_macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    if {$topology eq "north_row"} {
        if {$orient ne "R0" || abs($y1 - $core_top) > 0.01} {
            fail "window macro [$inst getName] is not R0 flush with the north core edge"
        }
        continue
    }
    if {![regexp {_b([01])_m([0-2])} [$inst getName] -> bank index]} {
        fail "window macro [$inst getName] names no bank and index"
        continue
    }
    set edge [expr {$bank == 0 ? abs($x0 - $core_left) : abs($x1 - $core_right)}]
    set beside [expr {$bank == 0 ? $x1 <= $table_west - 40.0 : $x0 >= $table_east + 40.0}]
    set wanted_orient [lindex {MX R0 MX} $index]
    set wanted_top [expr {$table_top - $index * ($y1 - $y0)}]
    if {$index == 2} {
        set wanted_top [expr {$core_bottom + $y1 - $y0}]
    }
    if {$edge > 0.01 || !$beside} {
        fail "window macro [$inst getName] of bank $bank is not flush with its short core edge beside the table rows"
    }
    if {$orient ne $wanted_orient || abs($y1 - $wanted_top) > 0.01} {
        fail [format "window macro %s is %s with its top at %.2f, not %s at %.2f" [$inst getName] $orient $y1 $wanted_orient $wanted_top]
    }
}

# KEEP-OUTS
# No cell within 10 um of a macro edge that faces logic, and every channel
# under 40 um is blocked for placement.
set halo 9.99
set channel_limit 40.0
set macro_boxes [lmap inst [concat $window_macros [dict get $table_rows 0] [dict get $table_rows 1]] {box_of $inst}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies within the halo of a macro"
            }
        }
    }
}
set blockages [lmap blockage [$block getBlockages] {box_of $blockage}]
proc covered {box} {
    lassign $box x0 y0 x1 y1
    foreach blockage $::blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} {
            return 1
        }
    }
    return 0
}
set channels 0
foreach first $macro_boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $macro_boxes {
        lassign $second bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        if {$gap > 0 && $gap < $channel_limit && min($ay1, $by1) > max($ay0, $by0)} {
            incr channels
            if {![covered [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]]} {
                fail [format "channel of %.2f um at x %.2f is not blocked" $gap $ax1]
            }
        }
    }
    foreach {gap channel} [list [expr {$ax0 - $core_left}] [list $core_left $ay0 $ax0 $ay1] \
                                [expr {$core_right - $ax1}] [list $ax1 $ay0 $core_right $ay1]] {
        if {$gap > 0 && $gap < $channel_limit} {
            incr channels
            if {![covered $channel]} {
                fail [format "channel of %.2f um at the core edge is not blocked" $gap]
            }
        }
    }
}
puts "CHECK $channels narrow channels, $intruders cells in halos"

# PINS
proc edge_of {bterm} {
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
            if {$y1 >= $::die_height - 0.01} {
                lappend sides north
            } elseif {$y0 <= 0.01} {
                lappend sides south
            } elseif {$x0 <= 0.01} {
                lappend sides west
            } elseif {$x1 >= $::die_width - 0.01} {
                lappend sides east
            } else {
                lappend sides inside
            }
        }
    }
    lsort -unique $sides
}
set centre [expr {$die_width / 2.0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    if {[string match s_axis_* $name] || $name in {core_clk core_rst_n}} {
        set wanted north
    } elseif {[string match m_axis_* $name]} {
        set wanted south
    } else {
        set wanted west
    }
    set sides [edge_of $bterm]
    if {$sides ne $wanted} {
        fail "port $name is on $sides, not $wanted"
        continue
    }
    lassign [box_of [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
    if {$name in {core_clk core_rst_n} && abs(($x0 + $x1) / 2.0 - $centre) > 10.0} {
        fail "port $name is not at the centre of the north edge"
    }
    if {$wanted eq "north"} {
        foreach macro [lmap inst $window_macros {box_of $inst}] {
            lassign $macro mx0 my0 mx1 my1
            if {$x1 > $mx0 && $x0 < $mx1} {
                fail "port $name lies over a window macro"
            }
        }
    }
    if {$wanted eq "south"} {
        if {$x0 < $table_east} {
            fail "port $name lies west of the table rows' east end"
        }
        foreach macro [lmap inst $window_macros {box_of $inst}] {
            lassign $macro mx0 my0 mx1 my1
            if {$x1 > $mx0 && $x0 < $mx1 && $my0 < $table_top} {
                fail "port $name lies under a window macro"
            }
        }
    }
    if {$wanted eq "west"} {
        foreach macro [lmap inst $window_macros {box_of $inst}] {
            lassign $macro mx0 my0 mx1 my1
            if {$y1 > $my0 && $y0 < $my1 && $mx0 - $core_left < 40.0} {
                fail "port $name lies beside a window macro at the west edge"
            }
        }
    }
}

# SUPPLY PINS
# Five taps per rail on TopMetal1 near the outline's tap shares of the core
# width.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        fail "no supply pin $net_name"
        continue
    }
    set taps {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "$net_name pin on [[$box getTechLayer] getName]"
            }
            lappend taps [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
        }
    }
    set taps [lsort -real $taps]
    if {[llength $taps] != 5} {
        fail "$net_name has [llength $taps] taps, not five"
        continue
    }
    foreach tap $taps share [outline tap_shares] {
        set target [expr {$core_left + $share * ($core_right - $core_left)}]
        if {abs($tap - $target) > 75.6} {
            fail [format "%s tap at %.2f is far from %.2f" $net_name $tap $target]
        }
    }
}

# ROUTING LAYERS
# Signals on Metal2 to Metal5, the grid on Metal1, Metal5 and TopMetal1, and
# nothing on TopMetal2.
set tech [ord::get_db_tech]
if {[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "Metal5"} {
    fail "the highest signal layer is not Metal5"
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal1 Metal5 TopMetal1}} {
                fail "$net_name grid shape on $layer"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 5} {
                fail "port [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# SCAN CHAINS
# Six chains from scan_in to scan_out through every scan flop, balanced to
# one flop, none ending on a synchronizer's first stage, no TAP flop scanned.
# Timing repair may put buffers and inverters between two flops of a chain.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $master] && ![string match u_tap.* [$inst getName]]} {
        fail "flop [$inst getName] outside the TAP is not scanned"
    }
}
set lengths {}
for {set chain 0} {$chain < 6} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        if {[$block findBTerm "scan_in\[$chain\]"] in [$net getBTerms]} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            fail "chain $chain is broken"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            if {$last eq ""} {
                set last [$inst getName]
            }
            if {[dict get $scan_flops [$inst getName]]} {
                fail "flop [$inst getName] is in two chains"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $chain passes through $master"
            break
        }
    }
    if {[string match *first_stage* $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
    fail "$missing scan flops are in no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains of $lengths flops are not balanced"
}
puts "CHECK chains of $lengths flops"

# CLOCK GATES
# Each clock gate sits with the registers that it clocks, within their
# bounding box grown by 100 um (a quarter of the tree's repeater spacing),
# clocks at least eight of them, and takes its test enable from scan_en
# through buffers and inverter pairs alone, so that scan shift clocks every
# flop behind it.
proc source_port {net} {
    set inverted 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    incr gates
    set name [$inst getName]
    set test_net [[$inst findITerm SCE] getNet]
    if {$test_net eq "NULL" || [source_port $test_net] ne "scan_en"} {
        fail "clock gate $name takes its test enable from elsewhere than scan_en"
    }
    set clocked {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_*df* $master]} {
                lappend clocked $load
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend queue [[$load findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    if {[llength $clocked] < 8} {
        fail "clock gate $name clocks [llength $clocked] registers, under eight"
        continue
    }
    set boxes [lmap load $clocked {box_of $load}]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lassign [box_of $inst] gate_left gate_bottom gate_right gate_top
    if {$gate_left < $left - 100 || $gate_right > $right + 100 || $gate_bottom < $bottom - 100 || $gate_top > $top + 100} {
        fail [format "clock gate %s at (%.1f, %.1f) lies outside its %d registers' box (%.1f %.1f %.1f %.1f) grown by 100 um" \
            $name $gate_left $gate_bottom [llength $clocked] $left $bottom $right $top]
    }
}
puts "CHECK $gates clock gates"

# GATED GROUPS ACROSS THE TABLE ROWS
# A gate whose registers lie both over and under the table rows drives a
# wire round them.
set spanning [spanning_groups]
foreach group $spanning {
    lassign $group gate north south
    fail [format "clock gate %s clocks %d registers north and %d south of the table rows" \
        [$gate getName] [llength $north] [llength $south]]
}
puts "CHECK [llength $spanning] gated groups across the table rows"

if {$failures} {
    puts "CHECK FLOORPLAN FAIL: $failures faults"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
