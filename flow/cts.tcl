source flow/corners.tcl
source flow/sides.tcl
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

# CLOCK NETWORK
# The late arrival at the slow corner, derates included, which is what the
# skew check reads
proc arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The output of a cell that passes the clock on, or "" at a leaf
proc clock_output {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
        return X
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return Y
    }
    if {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
        return GCLK
    }
    if {[regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}} {
        return X
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# Every net of the clock trees below the given ports
proc tree_nets {ports} {
    set nets {}
    set queue [lmap port $ports {[$::block findBTerm $port] getNet}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [input_loads $net] {
            set output [clock_output $iterm]
            if {$output ne "" && [[[$iterm getInst] findITerm $output] getNet] ne "NULL"} {
                lappend queue [[[$iterm getInst] findITerm $output] getNet]
            }
        }
    }
    dict values $nets
}

# Register clock pins of the core clock. The fabric registers behind the
# clock multiplexer and the macros are left out.
proc register_clock_pins {} {
    set pins {}
    set queue [list [[$::block findBTerm core_clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set master [[$iterm getInst] getMaster]
            set output [clock_output $iterm]
            if {$output ne "" && ![regexp {^sg13g2_mux2_} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm $output] getNet]
            } elseif {$output eq "" && [$master isSequential] && ![$master isBlock]} {
                lappend pins [pin_name $iterm]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / double([llength $pins])}
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [input_loads $net] {
        set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
    return $worst
}

proc report_spread {stage} {
    set latencies [lmap pin [register_clock_pins] {arrival $pin}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set buffers 0
    set worst 0.0
    foreach net [tree_nets {core_clk fabric_clk tck}] {
        set worst [expr {max($worst, [worst_load_slew $net])}]
        set driver [net_driver $net]
        incr buffers [expr {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]}]
    }
    puts [format "CTS %s registers %d latency %.3f to %.3f, skew %.3f; %d tree buffers, worst clock slew %.3f" \
        $stage [llength $latencies] $low $high [expr {$high - $low}] $buffers $worst]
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
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "core_clk"} {
            error "[$inst getName]/$pin is not on core_clk"
        }
        $iterm disconnect
        lappend macro_pins $iterm
        lappend macro_pin_names [$inst getName]/$pin
    }
}

# ROUTING GRID
# Branches and moved buffers follow the rows, in 10 um squares that keep
# 12 um clear of every macro, so that a way to a pin behind a macro goes
# round it or through a gap between macros.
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

proc grid_point {cell} {
    lassign $cell column row
    list [expr {round(($::grid_x0 + ($column + 0.5) * $::grid_step) * $::dbu)}] \
        [expr {round(($::grid_y0 + ($row + 0.5) * $::grid_step) * $::dbu)}]
}

# The square nearest to a given one that passes a test
proc nearest_cell {cell test} {
    lassign $cell column row
    for {set radius 0} {$radius <= 100} {incr radius} {
        for {set x [expr {$column - $radius}]} {$x <= $column + $radius} {incr x} {
            foreach y [lsort -unique [list [expr {$row - $radius}] [expr {$row + $radius}]]] {
                if {[{*}$test $x $y]} {
                    return [list $x $y]
                }
            }
        }
        for {set y [expr {$row - $radius + 1}]} {$y < $row + $radius} {incr y} {
            foreach x [list [expr {$column - $radius}] [expr {$column + $radius}]] {
                if {[{*}$test $x $y]} {
                    return [list $x $y]
                }
            }
        }
    }
    error "no free square near $column,$row"
}

proc free {x y} {
    expr {$x >= 0 && $y >= 0 && $x < $::grid_columns && $y < $::grid_rows && ![info exists ::blocked($x,$y)]}
}

# Steps from one free square to the next, counted outward from the free
# square nearest to a start, into the array named by field
proc fill_distances {field start} {
    upvar #0 $field distance
    array unset distance
    set start [nearest_cell $start free]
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

# The squares from a point back to the start, one per step. A point on a
# blocked square starts from the nearest free one.
proc grid_path {field start} {
    upvar #0 $field distance
    lassign $start column row
    if {![info exists distance($column,$row)]} {
        lassign [nearest_cell $start [list apply {{field x y} {info exists ${field}($x,$y)}} $field]] column row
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

# CLOCK GATES
# Each gate stands at the centre of the pins that it clocks. Where that
# centre lies on a macro, as for the LLR output buffer entries with
# registers both north and south of the table rows, the gate goes to the
# first free square left, right, above or below it whose ways round the
# macros to its loads are shortest. A gate left on the far side of a macro
# drives the way round it with its one weak size (1 ns of slew on the trial
# route), and the tree above it follows it there.
proc first_free {cell dx dy} {
    lassign $cell column row
    while {![free $column $row]} {
        incr column $dx
        incr row $dy
        if {$column < 0 || $row < 0 || $column >= $::grid_columns || $row >= $::grid_rows} {
            return ""
        }
    }
    list $column $row
}

proc way_sum {start cells} {
    fill_distances ::gate_field $start
    set sum 0
    foreach cell $cells {
        incr sum [expr {[llength [grid_path ::gate_field $cell]] - 1}]
    }
    return $sum
}

set gates 0
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set points [lmap iterm [input_loads [[$inst findITerm GCLK] getNet]] {centre [[$iterm getInst] getBBox]}]
    if {[llength $points] == 0} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set cell [grid_cell $x $y]
    if {![free {*}$cell]} {
        set cells [lmap point $points {grid_cell {*}$point}]
        set best ""
        foreach {dx dy} {-1 0 1 0 0 1 0 -1} {
            set start [first_free $cell $dx $dy]
            if {$start eq ""} {
                continue
            }
            set sum [way_sum $start $cells]
            if {$best eq "" || $sum < [lindex $best 0]} {
                set best [list $sum $start]
            }
        }
        lassign [grid_point [lindex $best 1]] x y
        puts [format "CTS %s off the macros at %.0f %.0f, %.0f um to its loads on average" [$inst getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[lindex $best 0] * $grid_step / [llength $cells]}]]
        incr moved_gates
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
    $inst setPlacementStatus PLACED
    incr gates
}
detailed_placement
puts "CTS $gates clock gates at the centres of their loads, $moved_gates of them off the macros"

# The tree builder moves every gate back to the centre of its loads, and one
# that lands on a macro to wherever the rows have room, unless it is held.
# The gates are therefore FIRM until timing repair.
set clock_gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set inst
}]
foreach inst $clock_gates {
    $inst setPlacementStatus FIRM
}

# SOUTH ROOT
# The builder joins its clusters by straight wires. Each tree wire that
# crosses the table rows is routed through a gap between the table macros or
# round the rows' ends, up to 1.3 mm longer than the builder counted (one
# such wire had 0.94 ns of slew on the trial route), so the south strip's
# registers came late by a different amount on every placement. The sinks
# under the rows therefore hang on a root of their own: a buffer in the
# strip below the table gap nearest their centre, fed from the core clock
# net, whose tree the builder balances against the rest. Its feed is then
# the one tree wire that crosses the rows, and it runs down that gap.
set rows [table_rows_box]
lassign $rows rows_left rows_bottom rows_right rows_top
set clock_net [[$block findBTerm core_clk] getNet]
set south_sinks {}
foreach iterm [input_loads $clock_net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {([$master isSequential] || [$master getName] eq "sg13g2_slgcp_1") && [row_side $inst $rows] eq "south"} {
        lappend south_sinks $iterm
    }
}
set xs [lmap iterm $south_sinks {lindex [centre [[$iterm getInst] getBBox]] 0}]
set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
set table_row1 [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist" || [row_side $inst $rows] ne ""} continue
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $rows_bottom + 1.0} continue
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
set gap_x ""
foreach left [lrange $table_row1 0 end-1] right [lrange $table_row1 1 end] {
    set x [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    if {$gap_x eq "" || abs($x - $centre_x) < abs($gap_x - $centre_x)} {
        set gap_x $x
    }
}
set south_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] south_clock_root]
set south_net [odb::dbNet_create $block south_clock]
$south_net setSigType CLOCK
[$south_root findITerm A] connect $clock_net
[$south_root findITerm X] connect $south_net
foreach iterm $south_sinks {
    $iterm disconnect
    $iterm connect $south_net
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
$south_root setLocation [expr {round($gap_x * $dbu)}] [expr {round(($core_bottom + $rows_bottom) / 2.0 * $dbu)}]
$south_root setPlacementStatus PLACED
detailed_placement
set_dont_touch [get_cells south_clock_root]
puts [format "CTS south root at %.0f under the table gap nearest the centre of its %d sinks (%.0f)" $gap_x [llength $south_sinks] $centre_x]

# REGISTER TREES
# Liberty's fanout limit of 8 binds the tree, so clusters hold 8 sinks at
# most. Clock nets get no non-default rule, because timing repair behind the
# tree stops on such nets.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
#
# The builder makes its own repeaters at the outline's spacing (600 um on the
# released outline), so that the tree that it
# balances already holds the long wires round the table rows. Without them
# the root net alone ran 2 mm to its three loads (240 ps at the slow
# corner); every 300 um the tree was 3.5 ns deep, and the gates, which sit
# early in it, lost a port budget (0.21 ns short from m_axis_tready).
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -distance_between_buffers [outline tree_spacing]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
report_spread built

# TRIAL ROUTE
# Placement reads a clock wire that runs round the table rows, or through the
# crowded strip south of them, far shorter than it routes (0.1 against 0.4 pF
# on one tree wire), and the tree builder works on that reading. The tree's
# wires and the macro branches are therefore judged on a trial global route,
# which the groute stage replaces.
source flow/routing_layers.tcl

proc estimate_routes {} {
    global_connect
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# TREE WIRES
# A tree buffer whose loads see more than 0.16 ns of slew on the trial route
# takes the next larger size, which keeps the extracted tree under the
# 0.2 ns limit at the slow corner. Where even the largest buffer is too weak,
# a lone tree buffer at the far end of the wire moves halfway along the way
# round the macros. A gate there stays, and its driver moves halfway to it
# instead. Otherwise the driver moves to the middle of its loads.
# Behind a clock gate, which has one size only, its lone buffer moves beside
# it. No stage is ever added here, because a stage on some of a net's loads
# puts their registers late.
#
# A buffer moves once at most. The rules above otherwise pull the buffer
# behind a gate to the gate and back to its loads in turn, and the sized
# tree is left in whichever state came last. A load of the root buffer never
# moves toward its own loads, because the root net, already driven by the
# largest size, then broke the slew limit (0.46 ns).
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set moved_buffers {}

proc movable {inst} {
    expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc moved {inst} {
    dict exists $::moved_buffers [$inst getName]
}

proc move_buffer {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::moved_buffers [$inst getName] 1
}

# The loads of a net by the length of their way from a point, the farthest
# first
proc load_paths {net point} {
    fill_distances ::wire_field [grid_cell {*}$point]
    set paths [lmap iterm [input_loads $net] {
        list $iterm [grid_path ::wire_field [grid_cell {*}[centre [$iterm getBBox]]]]
    }]
    lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $paths
}

proc shorten_wire {net driver} {
    set paths [load_paths $net [centre [$driver getBBox]]]
    set farthest [llength [lindex $paths 0 1]]
    set load [[lindex $paths 0 0] getInst]
    if {![movable $driver]} {
        if {[llength $paths] > 1 || ![movable $load] || [moved $load] || $farthest < 3} {
            return 0
        }
        move_buffer $load {*}[$driver getLocation]
        puts "CTS [$load getName] moved beside [$driver getName]"
        return 1
    }
    if {$farthest * $::grid_step < 200.0} {
        return 0
    }
    set far [lmap entry $paths {
        if {[llength [lindex $entry 1]] < 0.6 * $farthest} continue
        lindex $entry 0
    }]
    if {[llength $far] == 1 && [movable $load] && ![moved $load]} {
        move_buffer $load {*}[grid_point [lindex $paths 0 1 [expr {$farthest / 2}]]]
        puts [format "CTS %s moved halfway along %.0f um from %s" [$load getName] [expr {$farthest * $::grid_step}] [$driver getName]]
        return 1
    }
    set feed [[$driver findITerm A] getNet]
    set source [net_driver $feed]
    set held [expr {[moved $driver] || [$feed getBTerms] ne "" || ![movable $source]
        || [[[$source findITerm A] getNet] getBTerms] ne ""}]
    if {[llength $far] == 1 && !$held} {
        move_buffer $driver {*}[grid_point [lindex $paths 0 1 [expr {$farthest / 2}]]]
        puts [format "CTS %s moved halfway along %.0f um to %s" [$driver getName] [expr {$farthest * $::grid_step}] [$load getName]]
        return 1
    }
    set points [lmap entry $paths {centre [[lindex $entry 0] getBBox]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    if {$held} {
        return 0
    }
    set reach [llength [lindex [load_paths $net $middle] 0 1]]
    if {$reach * $::grid_step > ($farthest * $::grid_step) - 100.0} {
        return 0
    }
    move_buffer $driver {*}[grid_point [nearest_cell [grid_cell {*}$middle] free]]
    puts [format "CTS %s moved to the middle of its loads, %.0f um to the farthest for %.0f" [$driver getName] \
        [expr {$reach * $::grid_step}] [expr {$farthest * $::grid_step}]]
    return 1
}

proc size_tree_wires {stage} {
    estimate_routes
    for {set round 1} {$round <= 4} {incr round} {
        set resized 0
        set moved 0
        foreach net [tree_nets {core_clk fabric_clk tck}] {
            if {[set slew [worst_load_slew $net]] <= 0.16 || [set driver [net_driver $net]] eq ""} {
                continue
            }
            set master [[$driver getMaster] getName]
            if {[dict exists $::larger $master]} {
                $driver swapMaster [$::db findMaster [dict get $::larger $master]]
                incr resized
            } elseif {[shorten_wire $net $driver]} {
                incr moved
            } else {
                puts [format "CTS %s: %s keeps %.3f ns of slew" $stage [$net getName] $slew]
            }
        }
        puts "CTS $stage round $round: $resized tree buffers resized, $moved moved"
        if {$resized + $moved == 0} {
            break
        }
        estimate_routes
    }
}
size_tree_wires registers
report_spread sized

# MACRO BRANCHES
# A branch feeds the buffer in front of a macro's clock pins from a tap of
# the register tree, through a chain of sg13g2_buf_16 along the grid, one
# every stage length of the outline (600 um on the released one). The first
# stands beside the tap, so that the tap net only gains one load where it
# already has one, and a buffer within 100 um of its
# tap hangs on the tap net itself. A stage takes about 0.14 ns at the slow
# corner.
set stage_length [outline stage_length]
set stage_delay 0.14
set branch_ends {}

proc fewest_stages {length} {
    expr {$length <= 100.0 ? 0 : int(ceil($length / $::stage_length))}
}

# A tap is the driver of a core clock net or one of its loads, with the
# arrival there. Only buffer nets above the clock gates count, with fewer
# than 8 loads, and with no more than 0.13 ns of slew, since a trunk wire
# near its limit has no room for more load. The clock port and the root
# buffer's net are left out, and so are the branch chains. A branch on a net
# near the root delays a large share of the registers a little, so such a
# tap costs up to 0.04 ns more in the choice, and each stage 0.01 ns.
proc collect_taps {} {
    set taps {}
    set port_net [[$::block findBTerm core_clk] getNet]
    set queue [list [list $port_net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                continue
            }
            set next [[$inst findITerm X] getNet]
            lappend queue [list $next [expr {$depth + 1}]]
            if {$net eq $port_net || [regexp {_clock_(buffer|stage\d+)$} [$inst getName]]} {
                continue
            }
            set loads [input_loads $next]
            if {[llength $loads] >= 8 || [worst_load_slew $next] > 0.13} {
                continue
            }
            set name [$next getName]
            set penalty [expr {[$inst getName] eq "macro_clock_root" ? 0.0 : 0.01 * max(0, 5 - $depth)}]
            lappend taps [list $name [arrival [$inst getName]/X] [llength $loads] {*}[centre [$inst getBBox]] $penalty]
            foreach load $loads {
                lappend taps [list $name [arrival [pin_name $load]] [llength $loads] {*}[centre [$load getBBox]] $penalty]
            }
        }
    }
    return $taps
}

proc branch_length {name x y} {
    upvar #0 ::distance_of_$name distance
    if {![array exists distance]} {
        lassign [dict get $::branch_ends $name] inst
        fill_distances ::distance_of_$name [grid_cell {*}[centre [[$::block findInst $inst] getBBox]]]
    }
    lassign [grid_cell $x $y] column row
    if {![info exists distance($column,$row)]} {
        return ""
    }
    expr {$distance($column,$row) * $::grid_step}
}

# The tap and the number of stages that bring a branch end nearest to its
# arrival, for a given delay per stage. A tap net keeps at most 8 loads, and
# one with registers behind it takes two new branches at most in a round.
proc pick_tap {name target taps delay added} {
    set best ""
    foreach tap $taps {
        lassign $tap net tap_arrival loads x y penalty
        if {[$::block findNet $net] eq "NULL"} {
            continue
        }
        set length [branch_length $name $x $y]
        set new [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
        if {$length eq "" || $loads + $new >= 8 || ($new >= 2 && $penalty > 0.0)} {
            continue
        }
        set stages [expr {max([fewest_stages $length], int(round(($target - $tap_arrival) / $delay)))}]
        set cost [expr {abs($target - $tap_arrival - $stages * $delay) + $penalty + 0.01 * $stages}]
        if {$best eq "" || $cost < [lindex $best 0] - 0.005 || ($cost < [lindex $best 0] + 0.005 && $stages < [lindex $best 5])} {
            set best [list $cost $net $tap_arrival $x $y $stages $length]
        }
    }
    if {$best eq ""} {
        error "no tap of the core clock tree reaches $name"
    }
    return $best
}

proc chain_of {name} {
    set chain {}
    while {[set inst [$::block findInst ${name}_clock_stage[expr {[llength $chain] + 1}]]] ne "NULL"} {
        lappend chain $inst
    }
    return $chain
}

proc end_pin {name} {
    lassign [dict get $::branch_ends $name] inst pin
    [$::block findInst $inst] findITerm $pin
}

# The first pin of a branch, on the tap net
proc branch_start {name} {
    set chain [chain_of $name]
    expr {[llength $chain] ? [[lindex $chain end] findITerm A] : [end_pin $name]}
}

# A tree buffer left without loads goes, and so do the buffers above it that
# then drive nothing
proc remove_unloaded {net} {
    while {[$net getBTerms] eq "" && [llength [input_loads $net]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return
        }
        set above [[$driver findITerm A] getNet]
        puts "CTS [$driver getName] removed, it drives nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Replaces a branch's chain by one of the given number of stages from a tap
# net, spread evenly along the grid
proc hang {name net_name x y stages} {
    set net [$::block findNet $net_name]
    set old_net [[branch_start $name] getNet]
    foreach inst [chain_of $name] {
        set chain_net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $chain_net
    }
    set load [end_pin $name]
    if {[$load getNet] ne "NULL"} {
        $load disconnect
    }
    branch_length $name $x $y
    set path [grid_path ::distance_of_$name [grid_cell $x $y]]
    set steps [expr {[llength $path] - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_16] ${name}_clock_stage$stage]
        set stage_net [odb::dbNet_create $::block ${name}_clock_$stage]
        $stage_net setSigType CLOCK
        [$inst findITerm X] connect $stage_net
        $load connect $stage_net
        $inst setLocation {*}[grid_point [lindex $path end-[expr {int(round($stage * $steps / double($stages)))}]]]
        $inst setPlacementStatus PLACED
        set load [$inst findITerm A]
    }
    $load connect $net
    if {$old_net ne "NULL" && $old_net ne $net} {
        remove_unloaded $old_net
    }
}

# Builds again the branches whose end arrives outside its window, with the
# delay per stage that the branch showed. A branch is built again only if
# the new one comes at least 0.03 ns nearer.
proc balance_branches {label names targets windows} {
    set taps [collect_taps]
    set added {}
    set rebuilt 0
    foreach name $names target $targets window $windows {
        set end_arrival [arrival [pin_name [end_pin $name]]]
        lassign $window below above
        if {$end_arrival >= $target - $below && $end_arrival <= $target + $above} {
            continue
        }
        set start [branch_start $name]
        set old_net [$start getNet]
        set stages [llength [chain_of $name]]
        set delay [expr {$stages ? ($end_arrival - [arrival [pin_name $start]]) / $stages : $::stage_delay}]
        if {$old_net ne "NULL"} {
            dict incr added [$old_net getName] -1
        }
        lassign [pick_tap $name $target $taps $delay $added] error net tap_arrival x y stages length
        if {$error > abs($end_arrival - $target) - 0.03} {
            if {$old_net ne "NULL"} {
                dict incr added [$old_net getName]
            }
            puts [format "CTS %s %s at %.3f for %.3f, kept: the best tap %s at %.3f misses by %.3f" \
                $label $name $end_arrival $target $net $tap_arrival $error]
            continue
        }
        hang $name $net $x $y $stages
        dict incr added $net
        incr rebuilt
        puts [format "CTS %s %s at %.3f for %.3f, to %s at %.3f, %.0f um, %d stages of %.3f ns" \
            $label $name $end_arrival $target $net $tap_arrival $length $stages $delay]
    }
    return $rebuilt
}

# SOUTH ROOT ON THE TRIAL ROUTE
# The builder counts the south root's feed as a straight wire, but it runs
# down a table gap, and the registers under the rows came out 0.25 ns
# behind the rest on one layout. On the trial route the feed is therefore
# hung again, from the tap and through the stages that bring the mean of
# the south registers to that of the others, as a macro branch is hung.
proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set master [[$iterm getInst] getMaster]
            set output [clock_output $iterm]
            if {$output ne ""} {
                lappend queue [[[$iterm getInst] findITerm $output] getNet]
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend pins [pin_name $iterm]
            }
        }
    }
    return $pins
}

proc south_offset {} {
    set south [registers_below $::south_net]
    set others [lmap pin [register_clock_pins] {
        if {$pin in $south} continue
        set pin
    }]
    expr {[mean_arrival $south] - [mean_arrival $others]}
}

proc balance_south {label} {
    global south_net stage_delay
    for {set round 1} {$round <= 3} {incr round} {
        estimate_routes
        set offset [south_offset]
        puts [format "CTS south root %s round %d: its registers %+.3f ns from the others" $label $round $offset]
        if {abs($offset) <= 0.03} {
            break
        }
        set start [branch_start south_root]
        set target [expr {[arrival [pin_name [end_pin south_root]]] - $offset}]
        set stages [llength [chain_of south_root]]
        set delay [expr {$stages ? ([arrival [pin_name [end_pin south_root]]] - [arrival [pin_name $start]]) / $stages : $stage_delay}]
        set below {}
        set queue [list $south_net]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            dict set below [$net getName] 1
            foreach iterm [input_loads $net] {
                set output [clock_output $iterm]
                if {$output ne ""} {
                    lappend queue [[[$iterm getInst] findITerm $output] getNet]
                }
            }
        }
        set taps [lmap tap [collect_taps] {
            if {[dict exists $below [lindex $tap 0]]} continue
            set tap
        }]
        lassign [pick_tap south_root $target $taps $delay {}] error net tap_arrival x y stages length
        unset_dont_touch [get_cells south_clock_root]
        hang south_root $net $x $y $stages
        set_dont_touch [get_cells south_clock_root]
        puts [format "CTS south root fed from %s at %.3f for %.3f, %.0f um, %d stages" $net $tap_arrival $target $length $stages]
    }
}

dict set branch_ends south_root [list south_clock_root A]
balance_south registers
report_spread balanced

# MACRO LEADS
# Each macro's two clock pins are fed by a buffer 14 um in front of them, on
# the side that they face, at the end of a branch. A window macro is
# clocked 0.5 ns ahead of the register mean at the slow corner. The
# pair-table reads need 0.45 ns of lead over their capture registers at
# 135 MHz, and the skew check asks as much over the register mean, so a
# pair-table macro is clocked 0.58 ns ahead of the earliest of its own
# capture registers and at least 0.55 ns ahead of the mean. The lead moved
# by up to 0.07 ns between the trial route and the extracted layout.
proc is_table {macro} {
    string match RM_IHPSG13_1P_512x64* [[[$::block findInst $macro] getMaster] getName]
}

# The registers that a macro's outputs drive, through buffers at most
proc capture_pins {macro} {
    set pins {}
    set queue [lmap iterm [[$::block findInst $macro] getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                lappend pins [$inst getName]/CLK
            }
        }
    }
    lsort -unique $pins
}

# The arrival at a macro's clock pins that its lead asks for
proc macro_target {macro mean} {
    if {![is_table $macro]} {
        return [expr {$mean - 0.5}]
    }
    set capture [tcl::mathfunc::min {*}[lmap pin [dict get $::captures $macro] {arrival $pin}]]
    expr {min($mean - 0.55, $capture - 0.58)}
}

proc report_macro_leads {stage} {
    set mean [mean_arrival [register_clock_pins]]
    foreach macro $::macros {
        set pin_arrival [arrival $macro/A_CLK]
        set line [format "CTS %s %s lead %.3f" $stage $macro [expr {$mean - $pin_arrival}]]
        if {[is_table $macro]} {
            set capture [tcl::mathfunc::min {*}[lmap pin [dict get $::captures $macro] {arrival $pin}]]
            append line [format ", %.3f over its capture registers" [expr {$capture - $pin_arrival}]]
        }
        puts $line
    }
}

set macros {}
set captures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getName]
    lappend macros $macro
    if {[is_table $macro]} {
        dict set captures $macro [capture_pins $macro]
        if {[llength [dict get $captures $macro]] == 0} {
            error "no capture register behind $macro"
        }
    }
    set pins [lmap pin {A_CLK A_BIST_CLK} {$inst findITerm $pin}]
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
    dict set branch_ends $macro [list ${macro}_clock_buffer A]
}

# MACRO ROOT
# Taps early enough for the far macros lie on trunk wires that are near
# their slew limit, and a branch there puts part of the registers late. A
# buffer beside the root buffer, on its net, therefore starts a net of its
# own for branches. Every register lies behind the root, so this load delays
# them all alike.
set root [[lindex [input_loads [[$block findBTerm core_clk] getNet]] 0] getInst]
set root_net [[$root findITerm X] getNet]
if {[llength [input_loads $root_net]] < 8} {
    set macro_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_root]
    set macro_net [odb::dbNet_create $block macro_clock_tree]
    $macro_net setSigType CLOCK
    [$macro_root findITerm A] connect $root_net
    [$macro_root findITerm X] connect $macro_net
    $macro_root setLocation {*}[$root getLocation]
    $macro_root setPlacementStatus PLACED
    estimate_routes
}

# The buffer in front of the pins is taken at 0.1 ns until it is measured
set mean [mean_arrival [register_clock_pins]]
set taps [collect_taps]
set added {}
foreach macro $macros {
    set target [expr {[macro_target $macro $mean] - 0.1}]
    lassign [pick_tap $macro $target $taps $stage_delay $added] error net tap_arrival x y stages length
    hang $macro $net $x $y $stages
    dict incr added $net
    puts [format "CTS %s from %s at %.3f, %.0f um, %d stages" $macro $net $tap_arrival $length $stages]
}

# Rounds on the trial route build again the branches outside 0.42 to
# 0.58 ns of lead, and for a table outside 0.53 to 0.61 ns, and the wires
# are sized again. Branches load their taps and so move the mean, which a
# second pass takes in.
proc macro_windows {mean} {
    set targets [lmap macro $::macros {
        expr {[macro_target $macro $mean] - [arrival $macro/A_CLK] + [arrival ${macro}_clock_buffer/A]}
    }]
    set windows [lmap macro $::macros {expr {[is_table $macro] ? {0.06 0.02} : {0.08 0.08}}}]
    list $targets $windows
}

for {set pass 1} {$pass <= 2} {incr pass} {
    for {set round 1} {$round <= 4} {incr round} {
        estimate_routes
        lassign [macro_windows [mean_arrival [register_clock_pins]]] targets windows
        if {[balance_branches "macros pass $pass round $round" $macros $targets $windows] == 0} {
            break
        }
    }
    size_tree_wires branches
    lassign [macro_windows [mean_arrival [register_clock_pins]]] targets windows
    set outside 0
    foreach macro $macros target $targets window $windows {
        lassign $window below above
        set end_arrival [arrival ${macro}_clock_buffer/A]
        incr outside [expr {$end_arrival < $target - $below || $end_arrival > $target + $above}]
    }
    if {$outside == 0} {
        break
    }
}
report_macro_leads branches
report_spread branches

# The macro branches load the tree, those of bank 1 on the south root's
# side, so the south root is balanced once more.
balance_south branches
size_tree_wires south
report_macro_leads south
report_spread south

set branch_buffers [lmap inst [$block getInsts] {
    if {![regexp {_clock_(buffer|stage\d+)$} [$inst getName]]} continue
    $inst getName
}]
set_dont_touch [get_cells $branch_buffers]
set_dont_touch [get_cells spare_*_flop]

# The trial route is dropped, and the groute stage routes afresh
foreach net [$block getNets] {
    $net clearGuides
}

# PORT BUDGETS BEHIND THE TREE
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_leads tree
report_corners tree

# TIMING REPAIR
foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}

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
report_spread repaired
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
