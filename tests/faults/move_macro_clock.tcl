source tests/faults/route_again.tcl
read_db build/final/porrima.odb
set block [ord::get_db_block]
set macro [$block findInst u_window.u_win_b0_m1.u_macro]
if {$macro eq "NULL"} {
    error "no macro u_window.u_win_b0_m1.u_macro"
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The macro's clock pins leave their early branch for the register leaf net
# whose driver is nearest among those at least 500 um away. The long wire
# makes the pins later than every register on that net.
lassign [centre [[$macro findITerm A_CLK] getBBox]] pin_x pin_y
set least [expr {500 * [$block getDbUnitsPerMicron]}]
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
                  [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} {
        continue
    }
    lassign [centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $least && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $net $driver]
    }
}
if {$best eq ""} {
    error "no register leaf net 500 um from the macro"
}
lassign $best distance leaf driver

global_route -start_incremental
set branch [[$macro findITerm A_CLK] getNet]
foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf
}
puts [format "FAULT %s clock pins moved from %s to %s, %.0f um away" [$macro getName] [$branch getName] \
    [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
route_again [lmap pin {A_CLK A_BIST_CLK} {[$macro findITerm $pin] getBBox}] [list $branch $leaf]
