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

# FUNCTIONAL MODE
extract_corners $spef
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
