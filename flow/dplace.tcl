source flow/common.tcl
read_stage stitch

# CLOCK GATES
# The placer leaves a gate between its enable's source and its registers,
# up to 320 um from them for the table captures. Each gate moves to the
# centre of the registers that it clocks, so that its subtree starts there,
# and detailed placement puts it on the nearest free site.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set master [$inst getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
}

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Setup is repaired here, ahead of the clock tree, because the sample select
# and the lane fan-out across the band miss the core clock by about 1.8 ns
# straight after stitching.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# GATED GROUPS ON ONE SIDE
# Setup repair took one of bank 0's capture registers under the table rows
# on one layout, away from the rest of its gate's registers. Such a
# register goes back beside the nearest register of its group, on the side
# that holds most of them, and is legalized there.
set returned 0
foreach group [spanning_groups] {
    lassign $group gate north south
    if {[llength $north] >= [llength $south]} {
        set keep $north
        set move $south
    } else {
        set keep $south
        set move $north
    }
    foreach inst $move {
        lassign [$inst getLocation] x y
        set nearest ""
        foreach other $keep {
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $other_x $other_y [$other getName]]
            }
        }
        $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
        puts "DPLACE [$inst getName] of [$gate getName] back beside [lindex $nearest 3]"
        incr returned
    }
}
if {$returned} {
    detailed_placement
}
puts "DPLACE $returned registers back on their group's side, [llength [spanning_groups]] gated groups left across the table rows"
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/dplace_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/dplace_hold.rpt
foreach group {core_clk fabric_clk tck} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_group $group -path_delay $side -group_path_count 1] 0]
        puts [format "TIMING %s %s slack %.3f" $group [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
}
puts [format "TIMING setup tns %.3f" [total_negative_slack -max]]

save_stage dplace
write_def $build/dplace.def
write_verilog $build/dplace.v
