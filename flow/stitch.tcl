source flow/common.tcl
read_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 6

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output feeds that flop alone and no chain ends on it.
set second_of {}
foreach flop $flops {
    if {![string match *first_stage* [$flop getName]]} {
        continue
    }
    foreach iterm [[net_of $flop Q] getITerms] {
        set reader [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && $reader in $flops} {
            dict set second_of $flop $reader
        }
    }
    if {![dict exists $second_of $flop]} {
        error "no second stage found for [$flop getName]"
    }
}
set seconds [dict values $second_of]

# UNITS IN Y ORDER
set units {}
foreach flop $flops {
    if {$flop in $seconds} {
        continue
    }
    set members [list $flop]
    if {[dict exists $second_of $flop]} {
        lappend members [dict get $second_of $flop]
    }
    lassign [centre $flop] x y
    lappend units [list $y $x $members]
}
set units [lsort -real -index 0 $units]

# BALANCED BANDS
# Chains differ by one flop at most. A pair that would overflow a chain waits
# for the next chain while single flops fill the last place.
set total [llength $flops]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set size [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
    set chain {}
    set count 0
    while {$count < $size} {
        set pick -1
        for {set look 0} {$look < [llength $units]} {incr look} {
            if {[llength [lindex $units $look 2]] <= $size - $count} {
                set pick $look
                break
            }
        }
        if {$pick < 0} {
            error "scan chain $index cannot be filled to $size flops"
        }
        lappend chain [lindex $units $pick]
        incr count [llength [lindex $units $pick 2]]
        set units [lreplace $units $pick $pick]
    }
    lappend chains $chain
}

# ORDER INSIDE A BAND
# Each chain runs east through the upper half of its band in 20 um columns
# and back west through the lower half, so that both ends lie at the west
# edge beside the scan pins.
proc columns {units step direction} {
    set columns {}
    foreach unit $units {
        dict lappend columns [expr {int(floor([lindex $unit 1] / $step))}] $unit
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction < 0} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set upward 1
    foreach key $keys {
        set column [lsort -real -index 0 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend ordered {*}$column
        set upward [expr {!$upward}]
    }
    return $ordered
}

# CHAIN ENDS
# The scan outputs are timed on the core clock in every mode, so a chain
# ends on the last flop of its order that the core clock port reaches
# through buffers, inverters and clock gates alone, and that is no
# synchronizer stage. Otherwise the scan output would be a crossing.
proc clock_source {flop} {
    set net [net_of $flop CLK]
    for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [net_of $inst CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set net [net_of $inst A]
        } else {
            return ""
        }
    }
    return ""
}

proc end_flop {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $order $index]
        if {$flop in $::seconds || [dict exists $::second_of $flop]} {
            continue
        }
        if {[clock_source $flop] eq "core_clk"} {
            return $index
        }
    }
    error "no flop of the core clock can end a scan chain"
}

set stitched {}
foreach chain $chains {
    set ys [lsort -real [lmap unit $chain {lindex $unit 0}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set upper {}
    set lower {}
    foreach unit $chain {
        if {[lindex $unit 0] >= $middle} {
            lappend upper $unit
        } else {
            lappend lower $unit
        }
    }
    set order {}
    foreach unit [concat [columns $upper 20.0 1] [columns $lower 20.0 -1]] {
        lappend order {*}[lindex $unit 2]
    }
    set last [end_flop $order]
    lappend stitched [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# STITCH
set tie_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
    set order [lindex $stitched $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [net_of $flop Q]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {[$scan_out getNet] ne "NULL"} {
        lappend tie_nets [$scan_out getNet]
        $scan_out disconnect
    }
    $scan_out connect $previous
    set last [lindex $order end]
    puts [format "SCAN chain %d: %d flops, first %s, last %s" $index [llength $order] [[lindex $order 0] getName] [$last getName]]
}

# Tie cells that drove the scan outputs before stitching
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# SCAN ENABLE TREE
# Sinks are split in halves along the longer side of their box until eight
# or fewer remain, and each group gets a buffer at its centre. The levels are
# built upward to the port, which then drives eight buffers at most.
proc split_groups {sinks} {
    if {[llength $sinks] <= 8} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}

# Buffers and inverter pairs that placement put on the enable are taken out
# first.
proc tree_sinks {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            lappend ::old_buffers $inst
            set output [expr {$kind eq "buf" ? "X" : "Y"}]
            lappend found {*}[tree_sinks [[$inst findITerm $output] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        } elseif {$inverted} {
            error "scan enable reaches [$inst getName] inverted"
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set old_buffers {}
set sinks {}
foreach iterm [tree_sinks $scan_enable 0] {
    lassign [centre [$iterm getInst]] x y
    $iterm disconnect
    lappend sinks [list $iterm $x $y]
}
foreach buffer $old_buffers {
    set output [$buffer findITerm X]
    if {$output eq "NULL"} {
        set output [$buffer findITerm Y]
    }
    set net [$output getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set level 0
while {[llength $sinks] > 8} {
    incr level
    set next {}
    set index 0
    foreach group [split_groups $sinks] {
        set name scan_en_tree_${level}_$index
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        foreach sink $group {
            [lindex $sink 0] connect $net
        }
        [$buffer findITerm X] connect $net
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    set sinks $next
}
foreach sink $sinks {
    [lindex $sink 0] connect $scan_enable
}
puts "SCAN enable tree of $level levels, [llength $old_buffers] placement buffers removed"

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
global_connect

save_stage stitch
