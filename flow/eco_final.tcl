source flow/corners.tcl
set work $::env(ECO_WORK_DIR)
set route $::env(ECO_ROUTE_DIR)
set final $::env(ECO_FINAL_DIR)
read_db $route/filled.odb
file mkdir $final

# CHECKS
# The antenna check covers the changed nets, and the router's rule check
# the whole layout with its fill. Either fails the stage before anything
# is written.
set antenna_nets {}
set channel [open $work/changed_nets.txt]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name ne "" && [check_antennas -net $name] > 0} {
        lappend antenna_nets $name
    }
}
close $channel
if {[llength $antenna_nets]} {
    error "antenna violations on the changed nets $antenna_nets"
}

detailed_route -check_only -output_drc $final/porrima_drc.rpt
if {[file size $final/porrima_drc.rpt] > 0} {
    error "router rule violations on the ECO layout, see $final/porrima_drc.rpt"
}

# FINAL DATABASE
write_db $final/porrima.odb
write_def $final/porrima.def
write_verilog -remove_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} \
    $final/porrima.v
file copy -force $work/change_list.csv $final/change_list.csv

# PARASITICS AND TIMING
# As for the release final: the typical extraction and its corner scales,
# which the hand-off views read, and the flow's own timing reports.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_corners $final/porrima.spef
report_corners final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $final/porrima_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $final/porrima_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $final/porrima_limits.rpt
