source checks/read_libraries.tcl

set corner $::env(CHECK_CORNER)
set lib_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner.lib
foreach master $macro_masters {
    read_liberty $sram/lib/${master}_$sram_corner.lib
}
read_design $::env(CHECK_DEF)

# CONSTRAINTS
# Clock-path transition limits are recorded as the constraints set them, so
# that sourced files and variables count too.
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
        foreach clock [lmap object [lindex $args end] {get_name $object}] {
            lappend ::limits $clock $value
        }
    }
    sdc_set_max_transition {*}$args
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# CLOCK TREE PINS
# Each clock is followed from its source through buffers, inverters, muxes
# and clock gates to the clock pins of registers and macros. A clock that
# reaches any other pin of a sequential cell goes no further. Delay cells
# (sg13g2_dlygate*) pass the clock on like buffers. Each sink names the
# nearest clock gate above it, or "-".
proc clock_names {pin} {
    join [lmap clock [get_property $pin clocks] {get_name $clock}] ,
}

set report [open $::env(CHECK_OUT) w]
foreach {clock value} $limits {
    puts $report "limit $clock $value"
}
set seen {}
set pins 0
set sinks 0
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [list $source -]
    }
}
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] driver gate
    set queue [lrange $queue 1 end]
    foreach net [get_nets -quiet -of_objects $driver] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set clocks [clock_names $pin]
            if {$clocks eq ""} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set port [get_property $pin lib_pin_name]
            set outputs {}
            set output_gate $gate
            if {[regexp {^sg13g2_s?lgcp_} $master]} {
                if {$port eq "CLK"} {
                    set outputs [get_pins -of_objects $cell -filter "direction == output"]
                    set output_gate [get_full_name $cell]
                }
            } elseif {[get_property $pin is_register_clock]} {
                # The earlier of the two edges is the insertion delay, which
                # also serves flops clocked through an inverter.
                set latency [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
                set kind [expr {[string match RM_IHPSG13_* $master] ? "macro" : "register"}]
                puts $report [format "sink %s %.4f %s %s %s %s" $name $latency $clocks $kind $master $gate]
                incr sinks
            } elseif {![regexp {^(sg13g2_(s?df|dl[hl]|sighold)|RM_IHPSG13_)} $master]} {
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
            }
            puts $report [format "pin %s %.4f %s" $name [get_property $pin slew_max] $clocks]
            incr pins
            foreach output $outputs {
                set output_clocks [clock_names $output]
                if {$output_clocks ne "" && ![dict exists $seen [get_full_name $output]]} {
                    dict set seen [get_full_name $output] 1
                    puts $report [format "pin %s %.4f %s" [get_full_name $output] [get_property $output slew_max] $output_clocks]
                    incr pins
                    lappend queue [list $output $output_gate]
                }
            }
        }
    }
}
puts $report "end pins $pins sinks $sinks"
close $report
