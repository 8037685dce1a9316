source tests/faults/route_again.tcl
read_db $fault_odb
set block [ord::get_db_block]
set clock_pins {A_CLK A_BIST_CLK}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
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
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# MACRO
# The first memory by name with both clock pins on a clock tree, of the
# masters that FAULT_MASTER names if it is set
set master_pattern RM_IHPSG13_1P_
if {[info exists ::env(FAULT_MASTER)]} {
    set master_pattern $::env(FAULT_MASTER)
}
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $master_pattern* [[$inst getMaster] getName]]} {
        dict set memories [$inst getName] $inst
    }
}
set macro ""
foreach name [lsort [dict keys $memories]] {
    set inst [dict get $memories $name]
    set pins [lmap pin $clock_pins {$inst findITerm $pin}]
    if {"NULL" in $pins || "NULL" in [lmap iterm $pins {$iterm getNet}]} {
        continue
    }
    set port [clock_port [[lindex $pins 0] getNet]]
    if {$port ne ""} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "FAULT not planted: no memory whose clock pins lie on a clock tree"
}

# REGISTER LEAF
# The macro's clock pins leave their early branch for the register leaf net
# of the same clock port whose driver is nearest among those at least 500 um
# away. The long wire makes the pins later than every register on that net.
lassign [centre [[$macro findITerm A_CLK] getBBox]] pin_x pin_y
set least [expr {500 * [$block getDbUnitsPerMicron]}]
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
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
    if {$driver eq "" || $registers == 0 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        continue
    }
    lassign [centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $least && ($best eq "" || $distance < [lindex $best 0]) && [clock_port $net] eq $port} {
        set best [list $distance $net $driver]
    }
}
if {$best eq ""} {
    error "FAULT not planted: no register leaf net of $port 500 um from [$macro getName]"
}
lassign $best distance leaf driver

global_route -start_incremental
set branches [lsort -unique [lmap pin $clock_pins {[$macro findITerm $pin] getNet}]]
foreach pin $clock_pins {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf
}
puts [format "FAULT %s clock pins moved from %s to %s of %s, %.0f um away" [$macro getName] \
    [join [lmap net $branches {$net getName}] ", "] [$leaf getName] $port \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
route_again [lmap pin $clock_pins {[$macro findITerm $pin] getBBox}] [concat $branches [list $leaf]]
