set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set layout $::env(BUILD_DIR)
set build $::env(ROUTE_DIR)
set final $::env(FINAL_DIR)

source flow/outlines.tcl

if {![info exists thread_count]} {
    set thread_count 4
}
set_thread_count $thread_count

# LIBRARIES
# Setup and hold are repaired at the slow and the fast corner together. A
# session that writes timing views loads one corner only (CORNER_ONLY).
set corner_libraries {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {[info exists ::env(CORNER_ONLY)] && $::env(CORNER_ONLY) ne ""} {
    set views {
        slow {slow_1p08V_125C slow_1p08V_125C}
        typ {typ_1p20V_25C typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}
    }
    set corner_libraries [list $::env(CORNER_ONLY) [dict get $views $::env(CORNER_ONLY)]]
}
define_corners {*}[dict keys $corner_libraries]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram/lef/$master.lef
}
dict for {corner names} $corner_libraries {
    lassign $names cell_corner macro_corner
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $sram/lib/${master}_$macro_corner.lib
    }
}

proc read_checkpoint {path} {
    read_db $path
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

# The SDC counts port budgets from the mean clock arrival once the tree is
# built, so it is read again behind the tree.
proc read_checkpoint_with_tree {path} {
    read_db $path
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
}

proc report_corners {stage} {
    foreach corner [dict keys $::corner_libraries] {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts [format "TIMING %s %s %s wns %s tns %.3f" $stage $corner $check $slack \
                [total_negative_slack -corner $corner -$side]]
        }
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# The SRAM clock pins, for the extra hold uncertainty of the repair sessions
proc macro_clock_pins {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
        }
    }
    get_pins $names
}

# HOLD IN SCAN SHIFT
# The functional constraints hold scan enable low, so the scan paths are
# timed only under the shift constraints. The mode of the session turns to
# shift here for good, so this comes last in a stage. The margin is 0.06 ns,
# because the scan inputs lost 3 ps at the fast corner on extracted wires
# with 0.03. A constant net is never timed, so the scan enable tree's slews
# and loads are repaired here, where scan enable is free.
proc repair_shift_hold {stage estimate} {
    set_mode shift
    set ::clock_tree_built 1
    read_sdc constraints/porrima_shift.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -$estimate
    report_corners $stage.shift
    # Test mode is constant in every mode, so its net from the TAP to the
    # clock mux and reset bypasses is never timed either. Its slews are
    # repaired with the case analysis lifted (0.81 ns at sign-off without).
    unset_case_analysis [get_pins u_tap.scan_mode*/Q]
    repair_design -cap_margin 15 -slew_margin 15
    set_case_analysis 1 [get_pins u_tap.scan_mode*/Q]
    repair_timing -hold -hold_margin 0.06
    detailed_placement
    estimate_parasitics -$estimate
    report_corners $stage.shift.repaired
}

# EXTRACTION
# The kit's extraction rules describe the typical process. The timing of a
# routed stage reads them at 1.12 times their capacitance for the slow
# corner and 0.88 times for the fast one, as sign-off does, with the cut
# resistances of the technology LEF, so that the last repairs see the loads
# that sign-off will see.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scales {slow 1.12 typ 1.0 fast 0.88}

proc extract_corners {spef} {
    dict for {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set unit [string first "\n*C_UNIT 1 PF\n" $text]
    if {$unit < 0 || $unit > 4000} {
        error "$spef has no capacitance unit of 1 PF in its header"
    }
    dict for {corner scale} $::capacitance_scales {
        set scaled [file rootname $spef]_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT $scale PF\n"]
        close $channel
        if {[dict exists $::corner_libraries $corner]} {
            read_spef -corner $corner $scaled
        }
    }
}

# METAL FILL
# The chip's TopMetal2 supply straps cross the block along the long axis in
# two bands of 30 um, centred at the outline's band shares of the die height
# (a third and two thirds), and land on the TopMetal1 taps there. TopMetal2
# fill stays 5 um clear of both bands, the kit's TM2.bR spacing to a wide
# line, so that a strap of up to 30 um fits anywhere in a band.
proc topmetal2_bands {} {
    set block [ord::get_db_block]
    set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
    set bands {}
    foreach share [outline band_shares] {
        set centre [expr {round($height * $share / 0.01) * 0.01}]
        lappend bands [list [expr {$centre - 15.0}] [expr {$centre + 15.0}]]
    }
    return $bands
}

proc metal_fill {rules} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    density_fill -rules $rules
    set cleared 0
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] ne "TopMetal2"} {
            continue
        }
        set box [$fill getRect]
        foreach band [topmetal2_bands] {
            lassign $band low high
            if {[$box yMax] > ($low - 5.0) * $dbu && [$box yMin] < ($high + 5.0) * $dbu} {
                odb::dbFill_destroy $fill
                incr cleared
                break
            }
        }
    }
    puts "FILL $cleared TopMetal2 fill shapes cleared from the strap bands"
}

proc remove_metal_fill {} {
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
}
