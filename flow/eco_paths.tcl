source flow/corners.tcl
read_db $final/porrima.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $final/porrima_$corner.spef
}

# CHANGED PATHS
# The endpoints that revision B changes, each with its worst setup slack at
# the slow corner and its worst hold slack at the fast corner. Pins that the
# layout does not hold are reported as absent.
set endpoints {
    ahb_hreadyout ahb_hresp {ahb_hrdata[0]}
    {u_tap.dr_shift[28]$_DFFE_PN0P_/D} {u_tap.dr_shift[29]$_DFFE_PN0P_/D}
    {u_ahb.status_copy[31]$_DFFE_PN0P_/SCD} {u_ahb.status_copy[22]$_DFFE_PN0P_/SCD}
    spare_0_2_flop/D spare_0_2_flop/SCD
}
set out [open $::env(PATHS_OUT) w]
puts $out "endpoint setup_slow_ns hold_fast_ns"
foreach name $endpoints {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
        puts $out "$name absent absent"
        continue
    }
    set row $name
    foreach {corner side} {slow max fast min} {
        set paths [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1]
        lappend row [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $out [join $row " "]
}
close $out
