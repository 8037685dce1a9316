source flow/corners.tcl
set work $::env(ECO_WORK_DIR)
set route $::env(ECO_ROUTE_DIR)
read_db $route/routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NEW WIRES
# Every shape of a changed net is new, via enclosures included, and is
# kept by routing layer.
set new_shapes {}
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set channel [open $work/changed_nets.txt]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {![$shape isVia]} {
            dict lappend new_shapes [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                dict lappend new_shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
}
close $channel

# CLEARING
# A fill shape goes where it lies closer to a new shape on its layer than
# the fill rules keep fill from wires. The shapes are binned in 10 um
# squares so that each fill shape is tested against its neighbours only.
set rules_dir $route/fill_rules
set bin [expr {10 * $dbu}]
set bins {}
set margins {}
dict for {layer boxes} $new_shapes {
    set channel [open $rules_dir/$layer.json]
    regexp {"space_to_non_fill": ([0-9.]+)} [read $channel] -> margin
    close $channel
    set margin [expr {round($margin * $dbu)}]
    dict set margins $layer $margin
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set bloated [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        lassign $bloated x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                dict lappend bins $layer,$i,$j $bloated
            }
        }
    }
}

set cleared {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $margins $layer]} {
        continue
    }
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    set near 0
    for {set i [expr {$fx0 / $bin}]} {$i <= $fx1 / $bin && !$near} {incr i} {
        for {set j [expr {$fy0 / $bin}]} {$j <= $fy1 / $bin && !$near} {incr j} {
            if {![dict exists $bins $layer,$i,$j]} {
                continue
            }
            foreach box [dict get $bins $layer,$i,$j] {
                lassign $box x0 y0 x1 y1
                if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1} {
                    set near 1
                    break
                }
            }
        }
    }
    if {$near} {
        dict lappend cleared $layer [list $fx0 $fy0 $fx1 $fy1]
        odb::dbFill_destroy $fill
    }
}

# WINDOWS
# The cleared shapes of a layer that lie within 1 um of each other make one
# window, the box around them.
proc merge_windows {boxes gap} {
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set index 0
            foreach other $result {
                lassign $other a0 b0 a1 b1
                if {$x0 - $gap < $a1 && $a0 < $x1 + $gap && $y0 - $gap < $b1 && $b0 < $y1 + $gap} {
                    lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                        [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
                    set merged 1
                    break
                }
                incr index
            }
            if {$index == [llength $result]} {
                lappend result $box
            }
        }
        set boxes $result
    }
    return $boxes
}

proc layer_fill_count {layer} {
    set count 0
    foreach fill [[ord::get_db_block] getFills] {
        if {[[$fill getTechLayer] getName] eq $layer} {
            incr count
        }
    }
    return $count
}

# FILL AGAIN
# density_fill keeps its spacing to the fill around each window, and fills
# one layer per call with that layer's rules alone.
set report [open $route/fill_report.txt w]
puts $report "layer removed drawn"
foreach layer [lsort [dict keys $margins]] {
    set removed [expr {[dict exists $cleared $layer] ? [llength [dict get $cleared $layer]] : 0}]
    set windows [expr {$removed ? [merge_windows [dict get $cleared $layer] $dbu] : {}}]
    set before [layer_fill_count $layer]
    foreach window $windows {
        density_fill -rules $rules_dir/$layer.json -area [lmap value $window {expr {$value / double($dbu)}}]
    }
    set drawn [expr {[layer_fill_count $layer] - $before}]
    puts "FILL $layer: $removed shapes removed near the new wires, $drawn drawn in [llength $windows] windows"
    puts $report "$layer $removed $drawn"
}
close $report

write_db $route/filled.odb
