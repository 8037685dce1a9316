set thread_count 8
source flow/corners.tcl
read_checkpoint_with_tree $build/fill.odb

set block [ord::get_db_block]
set spef $build/eco.spef

# A check fails here when its slack is below the margin that the block
# keeps in hand: 0.1 ns of setup and 0.07 ns of hold.
proc failing_checks {} {
    set count 0
    foreach corner [dict keys $::corner_libraries] {
        foreach side {max min} margin {0.1 0.07} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
            if {[llength $paths] && [get_property [lindex $paths 0] slack] < $margin} {
                incr count
            }
        }
    }
    return $count
}

proc limit_faults {report} {
    report_check_types -max_fanout -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    regexp {VIOLATED} $text
}

# One repair round on the filled layout. Metal fill and filler cells make
# room for new cells and wires, and every net whose pins changed or moved
# loses its wires before the incremental routes. Fill is added again after
# the detailed route, and the round ends on a fresh extraction.
proc repair_round {label commands} {
    remove_metal_fill
    remove_fillers
    set before {}
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    uplevel #0 $commands
    detailed_placement

    set touched {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO $label: [dict size $touched] nets routed again"
    global_route -end_incremental
    filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $::build/eco_violations.rpt -verbose 1
    check_antennas -report_file $::build/eco_antennas.rpt
    metal_fill $::build/fill_rules.json
    extract_corners $::spef
}

# REGISTER SKEW
# The skew check judges the spread of the core clock's register arrivals at
# the slow corner, each the earlier of the rising and falling arrival at the
# clock pin, against 0.35 ns, and the block aims at 0.30 ns. This session
# reads the routed wires at sign-off's capacitance scale, where the spread
# comes out wider than in the skew check, whose extraction has no such
# scale. Where the spread here is over 0.32 ns, the registers that arrive
# more than 0.32 ns before the latest are held back: on each clock net that
# drives some of them, a buffer is put in front of those registers, and its
# delay moves them up. The buffer is as strong as the net's driver where
# that is a buffer, since it drives the same loads over about the same wire,
# and at least an sg13g2_buf_4. Each round measures again on the routed
# result, since the loads left behind on a trimmed net arrive a little
# earlier. The latest registers stay as they are, and the macro clock pins,
# which must lead the earliest register, lead by more.
set skew_target 0.32
set skew_buffer sg13g2_buf_4

proc core_register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"core_clk" ni $clocks} {
            continue
        }
        dict set arrivals [get_full_name $pin] [expr {min([get_property $pin arrival_max_rise], \
            [get_property $pin arrival_max_fall])}]
    }
    if {[dict size $arrivals] == 0} {
        error "no core_clk register clock pin found"
    }
    return $arrivals
}

proc report_register_spread {label arrivals} {
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "ECO skew %s: %d registers %.3f to %.3f ns, spread %.3f ns" $label [llength $values] \
        $low $high [expr {$high - $low}]]
    list $low $high
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc trim_early_registers {} {
    set arrivals [core_register_arrivals]
    set high [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {$high - $::skew_target}]
    set early {}
    dict for {pin arrival} $arrivals {
        if {$arrival < $floor} {
            dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
    }
    set count 0
    dict for {net pins} $early {
        set master $::skew_buffer
        set driver [net_driver [$::block findNet $net]]
        if {$driver ne "" && [regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> strength] &&
                $strength > 4} {
            set master [[$driver getMaster] getName]
        }
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
            -buffer_name skew_trim -net_name skew_trim]
        set inst [$::block findInst [get_full_name $buffer]]
        [[$inst findITerm X] getNet] setSigType CLOCK
        incr count [llength $pins]
        puts [format "ECO skew: %s drives %d registers from %.3f ns through %s (%s)" $net [llength $pins] \
            [tcl::mathfunc::min {*}[lmap pin $pins {dict get $arrivals $pin}]] [$inst getName] $master]
    }
    puts [format "ECO skew: %d buffers before %d registers under %.3f ns" [dict size $early] $count $floor]
}

extract_corners $spef
for {set round 1} {$round <= 3} {incr round} {
    lassign [report_register_spread "round $round" [core_register_arrivals]] low high
    if {$high - $low <= $skew_target} {
        puts "ECO skew: the register spread is within [format %.2f $skew_target] ns"
        break
    }
    if {$round == 3} {
        puts [format "ECO skew: the register spread is still %.3f ns after two rounds" [expr {$high - $low}]]
        break
    }
    repair_round "skew round $round" trim_early_registers
    report_corners skew.eco
}

# FUNCTIONAL MODE
report_corners filled
set failures [failing_checks]
incr failures [limit_faults $build/eco_limits.rpt]
if {$failures == 0} {
    puts "ECO func: nothing fails on the routed layout"
} else {
    repair_round func {
        set_clock_uncertainty -hold 0.12 [macro_clock_pins]
        repair_design -cap_margin 10 -slew_margin 10
        repair_timing -setup -setup_margin 0.15
        repair_timing -hold -hold_margin 0.08
    }
    unset_clock_uncertainty -hold [macro_clock_pins]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    report_corners func.eco
}

# SCAN SHIFT
# Only hold can fail here, on the scan paths, at the 40 ns shift clock, and
# the limits on the scan enable tree, which is constant in the functional
# mode. The session stays in shift mode from here on.
set_mode shift
read_sdc constraints/porrima_shift.sdc
set_propagated_clock [all_clocks]
extract_corners $spef
report_corners shift.filled
set failures [failing_checks]
incr failures [limit_faults $build/eco_shift_limits.rpt]
if {$failures == 0} {
    puts "ECO shift: nothing fails on the routed layout"
} else {
    repair_round shift {
        repair_design -cap_margin 10 -slew_margin 10
        repair_timing -hold -hold_margin 0.08
    }
    report_corners shift.eco
}

save_stage eco
write_def $build/eco.def
