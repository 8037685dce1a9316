# SIDES OF THE TABLE ROWS
# One clock gate's output cannot reach registers north and south of the
# table rows without a long wire round them, so a gated group keeps to one
# side. A register counts for a side where it lies over or under the rows'
# width; beside the rows it counts for neither.
proc table_rows_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            continue
        }
        set edges [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {
            expr {$value / double($dbu)}
        }]
        if {$box eq ""} {
            set box $edges
        } else {
            lassign $box x0 y0 x1 y1
            lassign $edges a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    if {$box eq ""} {
        error "no table macro found"
    }
    return $box
}

proc gated_registers {gate} {
    set registers {}
    set queue [list [[$gate findITerm GCLK] getNet]]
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
                lappend registers $load
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend queue [[$load findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return $registers
}

proc row_side {inst rows} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $rows x0 y0 x1 y1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $x0 || $x > $x1} {
        return ""
    }
    if {$y >= $y1} {
        return north
    }
    if {$y <= $y0} {
        return south
    }
    return ""
}

# Each clock gate whose registers lie on both sides: gate, registers north,
# registers south
proc spanning_groups {} {
    set rows [table_rows_box]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set sides {north {} south {}}
        foreach register [gated_registers $inst] {
            set side [row_side $register $rows]
            if {$side ne ""} {
                dict lappend sides $side $register
            }
        }
        if {[llength [dict get $sides north]] && [llength [dict get $sides south]]} {
            lappend found [list $inst [dict get $sides north] [dict get $sides south]]
        }
    }
    return $found
}
