source flow/common.tcl
if {[info exists ::env(SCAN_DB)]} {
    read_db $::env(SCAN_DB)
} else {
    read_db $::env(FINAL_DIR)/porrima.odb
}

set block [ord::get_db_block]
set chain_count 6
set faults {}

proc fault {text} {
    puts "FAIL $text"
    lappend ::faults $text
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    $bterm getNet
}

# Follows a net back through buffers and inverters. Gives the input port
# and the inversions on the way, or an empty port, the inversions and the
# cell where another cell drives the net.
proc input_source {net} {
    set inversions 0
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            incr inversions [expr {$kind eq "inv"}]
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return [list "" $inversions [$driver getInst]]
        }
    }
    list "" $inversions
}

# SCAN FLOPS
# Spare flops have every input tied low and belong to no chain.
set flops {}
set spares {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [[$inst findITerm SCE] getNet]
    set driver [expr {$enable eq "NULL" ? "" : [driver_of $enable]}]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
        lappend spares [$inst getName]
    } else {
        dict set flops [$inst getName] ""
    }
}

# SCAN ENABLE
foreach name [dict keys $flops] {
    set inst [$block findInst $name]
    lassign [input_source [[$inst findITerm SCE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        fault "scan flop $name takes SCE from '$port' with $inversions inversions, not from scan_en"
    }
}

# SCAN CLOCK
# In test mode every chain flop must be clocked by a rising core_clk, through
# the tree, the lane clock gates or the fabric clock mux.
set clock_of {}
proc clock_source {net} {
    set start [$net getName]
    if {[dict exists $::clock_of $start]} {
        return [dict get $::clock_of $start]
    }
    set inversions 0
    set source ""
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        set port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
        if {$port ne ""} {
            set source $port
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            incr inversions [expr {$kind eq "inv"}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst getName] eq "u_fabric_clk_mux.u_cell"} {
            set net [[$inst findITerm A1] getNet]
        } else {
            break
        }
    }
    set result [list $source $inversions]
    dict set ::clock_of $start $result
    return $result
}
foreach name [dict keys $flops] {
    lassign [clock_source [[[$block findInst $name] findITerm CLK] getNet]] port inversions
    if {$port ne "core_clk" || $inversions % 2} {
        fault "scan flop $name is clocked from '$port' with $inversions inversions in test mode, not by core_clk"
    }
}

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [input_source [[$inst findITerm SCE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        fault "clock gate [$inst getName] takes its test enable from '$port', not from scan_en"
    }
    lappend gates [$inst getName]
}
set gates [lsort -dictionary $gates]

# TEST MODE
# The TAP register drives the fabric clock mux and both reset bypasses. The
# selects sit behind buffers at most.
set mode_register [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {u_tap.scan_mode*}] 0]
if {$mode_register eq ""} {
    fault "no test mode register u_tap.scan_mode"
}
set selects {
    u_fabric_clk_mux.u_cell core_clk
    u_core_rst.u_bypass core_rst_n
    u_fabric_rst.u_bypass fabric_rst_n
}
dict for {name wanted} $selects {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "no test mode select $name"
        continue
    }
    lassign [input_source [[$inst findITerm S] getNet]] port inversions driver
    if {$port ne "" || $driver eq "" || [$driver getName] ne $mode_register || $inversions % 2} {
        fault "the select of $name is not driven by $mode_register"
    }
    lassign [input_source [[$inst findITerm A1] getNet]] port
    if {$port ne $wanted} {
        fault "$name selects '$port' in test mode, not $wanted"
    }
}

# CHAINS
# Each chain is followed back from scan_out to scan_in. Repair may have put
# buffers, delay cells and inverters between two flops, so the inversions
# ahead of each flop are counted.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net "scan_out\[$chain\]"]
    if {$net eq ""} {
        fault "chain $chain has no net on scan_out\[$chain\]"
        continue
    }
    set order {}
    set inversions 0
    set output_inversions ""
    set traced 0
    for {set step 0} {$step < 100000} {incr step} {
        if {[$block findBTerm "scan_in\[$chain\]"] in [$net getBTerms]} {
            set traced 1
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            fault "chain $chain is cut at net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set name [$inst getName]
            if {![dict exists $flops $name]} {
                fault "chain $chain passes through the spare flop $name"
                break
            }
            if {[dict get $flops $name] ne ""} {
                fault "flop $name is in chains [dict get $flops $name] and $chain"
                break
            }
            dict set flops $name $chain
            if {$output_inversions eq ""} {
                set output_inversions $inversions
            } else {
                lset order end 1 $inversions
            }
            lappend order [list $name 0]
            set inversions 0
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            incr inversions [expr {$kind eq "inv"}]
            set net [[$inst findITerm A] getNet]
        } else {
            fault "chain $chain passes through [$inst getName] ($master)"
            break
        }
        if {$net eq "NULL"} {
            fault "chain $chain is cut at an unconnected pin of [$inst getName]"
            break
        }
    }
    if {!$traced} {
        if {$step == 100000} {
            fault "chain $chain does not reach scan_in\[$chain\] within $step cells"
        }
        continue
    }
    if {![llength $order]} {
        fault "chain $chain holds no flop"
        continue
    }
    lset order end 1 $inversions
    dict set chains $chain [list [lreverse $order] $output_inversions]
}

set missing [lsort -dictionary [dict keys [dict filter $flops value ""]]]
if {[llength $missing]} {
    fault "[llength $missing] scan flops are in no chain, first [lindex $missing 0]"
}

if {[llength $faults]} {
    puts "SCAN DESCRIPTION FAIL: [llength $faults] faults"
    exit 1
}

# DESCRIPTION
# Names are written as in the netlist, without the database's escapes.
set path $::env(VIEWS_DIR)/porrima_scan.txt
file mkdir [file dirname $path]
set out [open $path.tmp w]
set target views
if {[info exists ::env(VIEWS_TARGET)] && $::env(VIEWS_TARGET) ne ""} {
    set target $::env(VIEWS_TARGET)
}
puts $out "# Generated by make $target from the final database; do not edit"
puts $out "design porrima"
puts $out "chains $chain_count"
puts $out "scan_clock core_clk rise"
puts $out "scan_enable scan_en high"
foreach gate $gates {
    puts $out "clock_gate $gate test_enable scan_en"
}
puts $out "test_mode_register [string map {\\ {}} $mode_register]"
puts $out "tap_instruction SCAN_MODE 0010"
puts $out "tap_data SCAN_MODE 1"
dict for {name port} $selects {
    puts $out "test_mode_select $name $port"
}
puts $out "hold trst_n 1"
puts $out "hold tck 0"
puts $out "hold core_rst_n 1"
puts $out "hold fabric_rst_n 1"
puts $out "spare_flops [llength $spares]"
dict for {chain entry} $chains {
    lassign $entry order output_inversions
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    set position 0
    foreach flop $order {
        lassign $flop name inversions
        puts $out "flop $chain $position [string map {\\ {}} $name][expr {$inversions % 2 ? " inverted" : ""}]"
        incr position
    }
    puts $out "end $chain[expr {$output_inversions % 2 ? " inverted" : ""}]"
}
close $out
file rename -force $path.tmp $path

set lengths [lmap {chain entry} $chains {llength [lindex $entry 0]}]
puts "SCAN DESCRIPTION chains of $lengths flops, [llength $gates] clock gates, [llength $spares] spare flops"
