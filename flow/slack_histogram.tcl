source flow/corners.tcl
read_db $::env(HISTOGRAM_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HISTOGRAM_SPEF)

# ENDPOINT SLACK
# Every setup endpoint of the core clock below 2 ns at the slow corner, one
# path each, counted in bins of 0.1 ns.
set out [open $::env(HISTOGRAM_OUT) w]
set bins {}
set count 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 2.0] {
    if {[get_full_name [$path endpoint_clock]] ne "core_clk"} {
        continue
    }
    set slack [expr {[$path slack] * 1e9}]
    puts $out [format "%s %.4f %s" [get_full_name [$path pin]] $slack [get_full_name [$path startpoint]]]
    dict incr bins [expr {int(floor($slack / 0.1))}]
    incr count
}
close $out
puts "HISTOGRAM $count core_clk endpoints below 2.0 ns, [get_property [get_clocks core_clk] period] ns"
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "HISTOGRAM %+.1f to %+.1f ns %d" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] [dict get $bins $bin]]
}
