source checks/read_libraries.tcl
read_design $::env(CHECK_NETLIST)

set block [ord::get_db_block]
set report [open $::env(CHECK_CHAINS) w]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_flop {master} {
    regexp {^sg13g2_s?df} [$master getName]
}

# A scan flop whose scan enable is tied low can never shift.
proc enable_tied {inst} {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        return 0
    }
    set driver [driver_of [$enable getNet]]
    expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}
}

# The port that clocks a flop, through buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# CHAINS
# Each chain is followed back from its scan output through buffers, delay
# cells and inverters to the scan input.
set chained [dict create]
for {set chain 0} {$chain < 6} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        puts $report "error chain $chain has no port scan_out\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set inverted 0
    set end ""
    while {$net ne "NULL"} {
        set source ""
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set source [$port getName]
            }
        }
        if {$source ne ""} {
            set end $source
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            set end "undriven net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        if {[is_flop $master] && [$inst findITerm SCD] ne "NULL"} {
            if {[dict exists $chained [$inst getName]]} {
                set end "a loop at [$inst getName]"
                break
            }
            if {[enable_tied $inst]} {
                puts $report "error chain $chain passes through [$inst getName], whose SCE is tied low"
            }
            dict set chained [$inst getName] $chain
            lappend flops [$inst getName]
            if {$pin eq "Q_N"} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} [$master getName]]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            set end "[$inst getName] ([$master getName])"
            break
        }
    }
    set length [llength $flops]
    if {$end ne "scan_in\[$chain\]"} {
        puts $report "error chain $chain starts at $end, not at scan_in\[$chain\]"
    }
    set last [expr {$length ? [lindex $flops 0] : "-"}]
    set first [expr {$length ? [lindex $flops end] : "-"}]
    puts $report "chain $chain length $length inverted $inverted first $first last $last"
}

# FLOPS OUTSIDE THE CHAINS
# Only the TAP, on tck, and the spare flops stay out of the chains. A spare
# flop that an ECO took into use has a live scan enable, and must be chained
# like any other.
set scan_flops 0
set tap_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
        continue
    }
    if {[string match $::env(CHECK_SPARE_PREFIX)* [$inst getName]] && ![dict exists $chained [$inst getName]] && [enable_tied $inst]} {
        incr spare_flops
    } elseif {[clock_root $inst] eq "tck"} {
        incr tap_flops
    } elseif {![dict exists $chained [$inst getName]]} {
        puts $report "unchained [$inst getName] ([[$inst getMaster] getName])"
    } else {
        incr scan_flops
    }
}
puts $report "flops chained $scan_flops tap $tap_flops spare $spare_flops"
close $report
