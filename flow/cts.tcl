source flow/corners.tcl
read_checkpoint $build/spares.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc report_leads {stage} {
    foreach corner [dict keys $::corner_libraries] {
        set register [mean_clock_arrival core_clk $corner]
        set latencies [lmap name $::macro_pin_names {pin_latency [get_pins $name] $corner}]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        puts [format "CTS %s %s register mean %.3f macro %.3f to %.3f, lead %.3f to %.3f" $stage $corner \
            $register $low $high [expr {$register - $high}] [expr {$register - $low}]]
    }
}

# PORT BUFFERS
# Every port that switches meets a buffer, so its load and drive are those of
# one known cell. Clock and constant inputs are left out.
buffer_ports

# buffer_ports leaves fabric_rst_n out, so every data input that still meets
# logic directly gets its buffer here
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {core_clk fabric_clk tck}} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set master [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* $master]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins leave the core clock net while the register tree is
# built and are hung on early taps of it afterwards, so that they see the
# clock about 0.5 ns ahead of the registers. The macros' input hold at the
# slow corner is 0.85 to 1.05 ns, and the read path gains the same time.
set macro_pins {}
set macro_pin_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "core_clk"} {
            error "[$inst getName]/$pin_name is not on core_clk"
        }
        $iterm disconnect
        lappend macro_pins $iterm
        lappend macro_pin_names [$inst getName]/$pin_name
    }
}

# REGISTER TREES
# Liberty's fanout limit of 8 binds the tree, so clusters hold 8 sinks at
# most. Clock nets get no non-default rule, because timing repair behind the
# tree stops on such nets.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAPS OF THE REGISTER TREE
# The clock port and every buffer of the core clock tree above the clock
# gates, with its output net, the slow corner arrival there and its fanout.
# The macro branches themselves are left out. The port lets the longest
# branches, to the far pair tables, start ahead of the tree's root buffer.
proc collect_taps {{clock core_clk}} {
    set timed [expr {$clock eq "core_clk"}]
    set port [$::block findBTerm $clock]
    set port_loads 0
    foreach load [[$port getNet] getITerms] {
        incr port_loads [$load isInputSignal]
    }
    set arrival [expr {$timed ? [pin_latency [get_ports $clock] slow] : 0.0}]
    set taps [list [list [$port getNet] $arrival $port_loads {*}[centre [$port getBBox]]]]
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                continue
            }
            if {[regexp {_clock_(buffer|stage\d+)$} [$inst getName]]} {
                continue
            }
            set next [[$inst findITerm X] getNet]
            set loads 0
            foreach load [$next getITerms] {
                incr loads [$load isInputSignal]
            }
            set arrival [expr {$timed ? [pin_latency [get_pins [$inst getName]/X] slow] : 0.0}]
            lappend taps [list $next $arrival $loads {*}[centre [$inst getBBox]]]
            lappend queue $next
        }
    }
    return $taps
}

# ROUTING GRID OF THE MACRO BRANCHES
# Branches run through the rows, in 10 um squares that keep 12 um clear of
# every macro, so that a branch to a pin behind a macro goes round it or
# through a gap between macros instead of over it.
set grid_step 10.0
set core_box [$block getCoreArea]
set grid_x0 [expr {[$core_box xMin] / double($dbu)}]
set grid_y0 [expr {[$core_box yMin] / double($dbu)}]
set grid_columns [expr {int([$core_box dx] / double($dbu) / $grid_step)}]
set grid_rows [expr {int([$core_box dy] / double($dbu) / $grid_step)}]
array set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set column0 [expr {int(([$box xMin] / double($dbu) - 12.0 - $grid_x0) / $grid_step)}]
    set column1 [expr {int(([$box xMax] / double($dbu) + 12.0 - $grid_x0) / $grid_step)}]
    set row0 [expr {int(([$box yMin] / double($dbu) - 12.0 - $grid_y0) / $grid_step)}]
    set row1 [expr {int(([$box yMax] / double($dbu) + 12.0 - $grid_y0) / $grid_step)}]
    for {set column $column0} {$column <= $column1} {incr column} {
        for {set row $row0} {$row <= $row1} {incr row} {
            set blocked($column,$row) 1
        }
    }
}

proc grid_cell {x y} {
    set column [expr {int(($x / double($::dbu) - $::grid_x0) / $::grid_step)}]
    set row [expr {int(($y / double($::dbu) - $::grid_y0) / $::grid_step)}]
    list [expr {max(0, min($::grid_columns - 1, $column))}] [expr {max(0, min($::grid_rows - 1, $row))}]
}

# Steps from one free square to the next, counted outward from a macro's
# branch end, into the array named by field.
proc fill_distances {field start} {
    upvar #0 $field distance
    array unset distance
    lassign $start column row
    set distance($column,$row) 0
    set front [list $start]
    while {[llength $front]} {
        set next_front {}
        foreach cell $front {
            lassign $cell column row
            set steps [expr {$distance($column,$row) + 1}]
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set x [expr {$column + $dx}]
                set y [expr {$row + $dy}]
                if {$x < 0 || $y < 0 || $x >= $::grid_columns || $y >= $::grid_rows} {
                    continue
                }
                if {[info exists ::blocked($x,$y)] || [info exists distance($x,$y)]} {
                    continue
                }
                set distance($x,$y) $steps
                lappend next_front [list $x $y]
            }
        }
        set front $next_front
    }
}

# The squares from a tap back to the branch end, one per step. A tap that
# stands on a blocked square starts from the nearest free one.
proc branch_path {field start} {
    upvar #0 $field distance
    lassign $start column row
    if {![info exists distance($column,$row)]} {
        set nearest ""
        for {set radius 1} {$radius <= 3 && $nearest eq ""} {incr radius} {
            for {set x [expr {$column - $radius}]} {$x <= $column + $radius} {incr x} {
                for {set y [expr {$row - $radius}]} {$y <= $row + $radius} {incr y} {
                    if {[info exists distance($x,$y)] &&
                            ($nearest eq "" || $distance($x,$y) < $distance([lindex $nearest 0],[lindex $nearest 1]))} {
                        set nearest [list $x $y]
                    }
                }
            }
        }
        if {$nearest eq ""} {
            error "no free square near $column,$row on the way to the branch end"
        }
        lassign $nearest column row
    }
    set path [list [list $column $row]]
    while {$distance($column,$row) > 0} {
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set x [expr {$column + $dx}]
            set y [expr {$row + $dy}]
            if {[info exists distance($x,$y)] && $distance($x,$y) < $distance($column,$row)} {
                set column $x
                set row $y
                break
            }
        }
        lappend path [list $column $row]
    }
    return $path
}

# LONG TREE WIRES
# The tree builder can feed a register group in the south strip from a
# buffer in the band, and the wire then runs round a table macro. Placement
# estimates such a wire far shorter than it routes (0.1 against 0.4 pF on
# one), so the length alone decides: every tree wire of the three clocks
# whose path round the macros is over 400 um gets sg13g2_buf_16 repeaters,
# one every 400 um along that path.
estimate_parasitics -placement
set repeaters 0
foreach tap [concat [collect_taps core_clk] [collect_taps tck] [collect_taps fabric_clk]] {
    lassign $tap net arrival loads tap_x tap_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
            continue
        }
        fill_distances ::repeater_field [grid_cell {*}[centre [$load getBBox]]]
        set path [branch_path ::repeater_field [grid_cell $tap_x $tap_y]]
        set length [expr {[llength $path] * $grid_step}]
        set count [expr {int(ceil($length / 400.0)) - 1}]
        if {$count < 1} {
            continue
        }
        set driver_net $net
        for {set index 1} {$index <= $count} {incr index} {
            lassign [lindex $path [expr {int(round($index * ([llength $path] - 1) / double($count + 1)))}]] column row
            set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_repeater_$repeaters]
            set repeater_net [odb::dbNet_create $block clock_repeater_${repeaters}_out]
            $repeater_net setSigType CLOCK
            [$repeater findITerm A] connect $driver_net
            [$repeater findITerm X] connect $repeater_net
            $repeater setLocation [expr {round(($grid_x0 + ($column + 0.5) * $grid_step) * $dbu)}] \
                [expr {round(($grid_y0 + ($row + 0.5) * $grid_step) * $dbu)}]
            $repeater setPlacementStatus PLACED
            set driver_net $repeater_net
            incr repeaters
        }
        $iterm disconnect
        $iterm connect $driver_net
        puts [format "CTS %d repeaters for %s/%s on %s, %.0f um" $count [$load getName] [[$iterm getMTerm] getName] \
            [$net getName] $length]
    }
}

# WEAK TREE BUFFERS
# A tree buffer whose loads see over 0.12 ns of slew at placement takes the
# next larger buffer, so that the routed tree keeps 30 ps under the 0.2 ns
# limit.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set resized 0
    foreach tap [concat [collect_taps core_clk] [collect_taps tck] [collect_taps fabric_clk]] {
        set net [lindex $tap 0]
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
            }
        }
        if {$driver eq "" || $worst <= 0.12 || ![dict exists $larger [[$driver getMaster] getName]]} {
            continue
        }
        $driver swapMaster [$db findMaster [dict get $larger [[$driver getMaster] getName]]]
        incr resized
    }
    puts "CTS round $round: $resized tree buffers resized"
    if {$resized == 0} {
        break
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# MACRO BRANCHES
# Each macro's two clock pins are fed by a buffer 14 um in front of them, on
# the side that they face. Behind it a chain of sg13g2_buf_8 reaches back to
# a tap of the register tree, the first of them beside the tap, so that the
# tap net only gains one load next to its driver. The chain has enough
# buffers to bring the pins to the lead, and at least one every 400 um, so
# that no wire of a branch is longer than 400 um and the macro clock pins
# keep their slew at every corner. A buffer takes about 0.17 ns at the slow
# corner.
set stage_length 400.0
set stage_delay 0.17

proc fewest_buffers {length} {
    expr {int(ceil($length / $::stage_length)) + 1}
}

# Picks the tap and the chain length that bring a macro's pins nearest to
# the lead ahead of the register mean, for a given delay per buffer. Taps
# keep at most 8 loads, the branches that they already feed included.
proc pick_tap {macro taps delay added} {
    set target [expr {$::register_mean - [lead_target $macro]}]
    set best ""
    foreach tap $taps {
        lassign $tap net arrival loads tap_x tap_y
        set length [branch_length $macro $tap_x $tap_y]
        if {[dict exists $added [$net getName]]} {
            incr loads [dict get $added [$net getName]]
        }
        if {$length eq "" || $loads >= 8} {
            continue
        }
        set buffers [expr {max([fewest_buffers $length], int(round(($target - $arrival) / $delay)))}]
        set cost [expr {abs($target - $arrival - $buffers * $delay)}]
        if {$best eq "" || $cost < [lindex $best 0] - 0.005 || ($cost < [lindex $best 0] + 0.005 && $buffers < [lindex $best 6])} {
            set best [list $cost $net $arrival $length $tap_x $tap_y $buffers]
        }
    }
    if {$best eq ""} {
        error "no tap of the core clock tree reaches $macro"
    }
    return $best
}

proc branch_length {macro tap_x tap_y} {
    upvar #0 ::distance_of_$macro distance
    lassign [grid_cell $tap_x $tap_y] column row
    if {![info exists distance($column,$row)]} {
        return ""
    }
    expr {$distance($column,$row) * $::grid_step}
}

proc chain_of {macro} {
    set chain {}
    set stage 1
    while {[set inst [$::block findInst ${macro}_clock_stage$stage]] ne "NULL"} {
        lappend chain $inst
        incr stage
    }
    return $chain
}

# Builds the chain of the given number of buffers from a tap net to the
# macro's pins, spread evenly along the branch, and removes the chain that
# fed it before.
proc hang {macro net tap_x tap_y buffers} {
    foreach inst [chain_of $macro] {
        set old_net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
    }
    set path [branch_path ::distance_of_$macro [grid_cell $tap_x $tap_y]]
    set steps [expr {[llength $path] - 1}]
    set stages [expr {$buffers - 1}]
    set load [[$::block findInst ${macro}_clock_buffer] findITerm A]
    if {[$load getNet] ne "NULL"} {
        $load disconnect
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lassign [lindex $path end-[expr {int(round($stage * $steps / double($stages)))}]] column row
        set stage_inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_8] ${macro}_clock_stage$stage]
        set stage_net [odb::dbNet_create $::block ${macro}_clock_$stage]
        $stage_net setSigType CLOCK
        [$stage_inst findITerm X] connect $stage_net
        $load connect $stage_net
        set x [expr {round(($::grid_x0 + ($column + 0.5) * $::grid_step) * $::dbu)}]
        set y [expr {round(($::grid_y0 + ($row + 0.5) * $::grid_step) * $::dbu)}]
        $stage_inst setLocation $x $y
        $stage_inst setPlacementStatus PLACED
        set load [$stage_inst findITerm A]
    }
    $load connect $net
}

# The lead is 0.5 ns ahead of the register mean at the slow corner. The
# pair tables' reads into their capture registers need at least 0.45 ns of
# it at 135 MHz, and the lead moves by up to 0.07 ns between the tree and the
# routed layout, so their branches aim at 0.55 ns. Up to three rounds measure
# each macro and rebuild the branches outside their window, with the delay
# per buffer that their own branch showed.
proc is_table {macro} {
    string match RM_IHPSG13_1P_512x64* [[[[ord::get_db_block] findInst $macro] getMaster] getName]
}

proc lead_target {macro} {
    expr {[is_table $macro] ? 0.55 : 0.5}
}

proc lead_accepted {macro lead} {
    if {[is_table $macro]} {
        return [expr {$lead >= 0.50 && $lead <= 0.62}]
    }
    expr {$lead >= 0.42 && $lead <= 0.58}
}

set ::clock_tree_built 1
set register_mean [mean_clock_arrival core_clk slow]
set taps [collect_taps]
puts [format "CTS %d buffers in the core clock tree, register mean %.3f ns" [llength $taps] $register_mean]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getName]
    lappend macros $macro
    set pins [lmap name {A_CLK A_BIST_CLK} {$inst findITerm $name}]
    lassign [centre [[lindex $pins 0] getBBox]] x y
    set facing [expr {$y > ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 ? 1 : -1}]
    set y [expr {$y + $facing * round(14.0 * $dbu)}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${macro}_clock_buffer]
    set buffer_net [odb::dbNet_create $block ${macro}_clock]
    $buffer_net setSigType CLOCK
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $pins {
        $iterm connect $buffer_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    fill_distances ::distance_of_$macro [grid_cell $x $y]
}
set added {}
foreach macro $macros {
    lassign [pick_tap $macro $taps $stage_delay $added] error net arrival length tap_x tap_y buffers
    hang $macro $net $tap_x $tap_y $buffers
    dict incr added [$net getName]
    puts [format "CTS %s from %s at %.3f, %.0f um, %d buffers" $macro [$net getName] $arrival $length $buffers]
}
global_connect
detailed_placement

for {set round 1} {$round <= 3} {incr round} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival core_clk slow]
    set taps [collect_taps]
    set added {}
    set moved 0
    foreach macro $macros {
        set macro_arrival [pin_latency [get_pins $macro/A_CLK] slow]
        set own_lead [expr {$register_mean - $macro_arrival}]
        if {[lead_accepted $macro $own_lead]} {
            continue
        }
        set chain [chain_of $macro]
        set first [expr {[llength $chain] ? [lindex $chain end] : [$block findInst ${macro}_clock_buffer]}]
        set old_net [[$first findITerm A] getNet]
        set tap_arrival [pin_latency [get_pins [$first getName]/A] slow]
        set delay [expr {($macro_arrival - $tap_arrival) / ([llength $chain] + 1)}]
        dict incr added [$old_net getName] -1
        lassign [pick_tap $macro $taps $delay $added] error net arrival length tap_x tap_y buffers
        if {$error > abs($own_lead - [lead_target $macro]) - 0.03} {
            dict incr added [$old_net getName]
            continue
        }
        hang $macro $net $tap_x $tap_y $buffers
        dict incr added [$net getName]
        incr moved
        puts [format "CTS round %d %s lead %.3f, to %s at %.3f, %.0f um, %d buffers of %.3f ns" \
            $round $macro $own_lead [$net getName] $arrival $length $buffers $delay]
    }
    if {$moved == 0} {
        break
    }
    global_connect
    detailed_placement
}
set macro_buffers [lmap inst [$block getInsts] {
    if {![regexp {_clock_(buffer|stage\d+)$} [$inst getName]]} continue
    set inst
}]
set_dont_touch [get_cells [lmap buffer $macro_buffers {$buffer getName}]]
set_dont_touch [get_cells spare_*_flop]

# PORT BUDGETS BEHIND THE TREE
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_leads tree
report_corners tree

# TIMING REPAIR
# Hold is kept 0.1 ns clear into the SRAMs and 0.03 ns elsewhere. The extra
# hold uncertainty at the macro clock pins exists only in this session.
set_clock_uncertainty -hold 0.12 [macro_clock_pins]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# REPORTS
unset_clock_uncertainty -hold [macro_clock_pins]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_leads repaired
foreach name $macro_pin_names {
    if {[string match */A_CLK $name]} {
        puts [format "CTS lead %s slow %.3f fast %.3f" [file dirname $name] \
            [expr {[mean_clock_arrival core_clk slow] - [pin_latency [get_pins $name] slow]}] \
            [expr {[mean_clock_arrival core_clk fast] - [pin_latency [get_pins $name] fast]}]]
    }
}
report_corners repaired
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/cts_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $build/cts_limits.rpt
report_design_area
repair_shift_hold cts placement

save_stage cts
