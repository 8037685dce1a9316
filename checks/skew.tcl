source [file join [file dirname [info script]] common.tcl]

set option [options {def build/final/porrima.def spef {} corners {slow fast typ} modes {func shift}
                     sdc constraints/porrima_%s.sdc out build/checks/skew macros 12 skew 0.35 table_lead 0.45}]
set started [clock seconds]
set reports [clock_tree_reports $option]

# INSERTION DELAY AND SKEW
# Macro clock pins are reported apart from the registers, because the tree
# drives them early on purpose. The macros' input hold rests on that lead, so
# every macro clock pin must see the clock before the earliest register leaf
# of the same clock, at every corner and in every mode. Register skew is
# judged at the slow corner, where it is largest.
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] $low $mean $high [expr {$high - $low}]
}

set table [open [dict get $option out]/skew.txt w]
set columns "%-5s %-6s %-11s %-8s %6s %9s %9s %9s %9s"
puts $table [format $columns corner mode clock sinks count min_ns mean_ns max_ns skew_ns]
set figures 0
set skew_limit [dict get $option skew]
set lead_limit [dict get $option table_lead]
set problems {skew {} macro {} table {} count {}}
set worst_skew {}
set least_lead {}
set least_table_lead {}
foreach {corner mode report} $reports {
    set latencies {}
    set tables {}
    set captures {}
    set complete 0
    foreach line [split [string trim [read_text $report]] \n] {
        if {[regexp {^sink (\S+) (\S+) (\S+) (register|macro) (\S+) (\S+)$} $line -> pin latency clocks kind master gate]} {
            foreach clock [split $clocks ,] {
                dict lappend latencies "$clock $kind" $latency
            }
            if {[string match RM_IHPSG13_1P_512x64_* $master]} {
                lappend tables $pin $latency $clocks
            }
            if {$kind eq "register" && $gate ne "-"} {
                dict lappend captures $gate $pin $latency $clocks
            }
        } elseif {[regexp {^(limit|pin) } $line]} {
        } elseif {[regexp {^end pins \d+ sinks (\d+)$} $line -> sinks]} {
            set complete 1
        } else {
            fail "can't read the line '$line' of $report"
        }
    }
    if {!$complete || [dict size $latencies] == 0} {
        fail "$report is incomplete or holds no clocked register"
    }
    foreach key [lsort [dict keys $latencies]] {
        lassign $key clock kind
        lassign [spread [dict get $latencies $key]] count low mean high skew
        set line [format $columns $corner $mode $clock $kind $count \
            [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f $skew]]
        puts $table $line
        puts "FIGURE $line"
        incr figures
        if {$kind ne "register" || $corner ne "slow"} {
            continue
        }
        if {$skew > $skew_limit} {
            dict lappend problems skew [format "%s %s %s: register skew %.3f ns, over %.3f ns" \
                $corner $mode $clock $skew $skew_limit]
        }
        if {$worst_skew eq "" || $skew > [lindex $worst_skew 0]} {
            set worst_skew [list $skew "$clock, $mode"]
        }
    }

    # MACRO LEAD
    set macro_count 0
    foreach key [dict keys $latencies "* macro"] {
        set clock [lindex $key 0]
        set macro_latencies [dict get $latencies $key]
        incr macro_count [llength $macro_latencies]
        if {![dict exists $latencies "$clock register"]} {
            dict lappend problems macro "$corner $mode $clock: macro clock pins but no register leaf"
            continue
        }
        set lead [expr {[tcl::mathfunc::min {*}[dict get $latencies "$clock register"]] - [tcl::mathfunc::max {*}$macro_latencies]}]
        puts [format "FIGURE macro lead %s %s %s %.3f" $corner $mode $clock $lead]
        if {$lead <= 0} {
            dict lappend problems macro [format "%s %s %s: latest macro clock pin %.3f ns after the earliest register leaf" \
                $corner $mode $clock [expr {-$lead}]]
        }
        if {$least_lead eq "" || $lead < [lindex $least_lead 0]} {
            set least_lead [list $lead "$clock, $corner, $mode"]
        }
    }
    if {$macro_count < [dict get $option macros]} {
        dict lappend problems count "$corner $mode: $macro_count macro clock pins reached, not [dict get $option macros]"
    }

    # PAIR-TABLE LEAD
    # The pair-table reads meet the 135 MHz period only with 0.45 ns of lead
    # at the slow corner. Each table's clock pin is measured against the
    # earliest capture register of its own instance (q behind u_capture_gate),
    # since that register has the least time for the read. The register mean
    # would hide a capture branch that sits early in the spread.
    if {$corner ne "slow"} {
        continue
    }
    foreach {pin latency clocks} $tables {
        set instance [regsub {u_macro/[^/]+$} $pin ""]
        foreach clock [split $clocks ,] {
            set own {}
            dict for {gate registers} $captures {
                if {[string first ${instance}u_capture_gate $gate] != 0} {
                    continue
                }
                foreach {register register_latency register_clocks} $registers {
                    if {[string first $instance $register] == 0 && $clock in [split $register_clocks ,]} {
                        lappend own $register_latency
                    }
                }
            }
            if {[llength $own] == 0} {
                dict lappend problems table "$corner $mode $clock: no own capture register found for pair-table clock pin $pin"
                continue
            }
            set earliest [tcl::mathfunc::min {*}$own]
            set lead [expr {$earliest - $latency}]
            puts [format "FIGURE table lead %s %s %s %s %.3f capture_registers %d earliest_ns %.3f" \
                $corner $mode $clock $pin $lead [llength $own] $earliest]
            if {$lead < $lead_limit} {
                dict lappend problems table [format "%s %s %s: pair-table clock pin %s leads its earliest own capture register by %.3f ns, under %.3f ns" \
                    $corner $mode $clock $pin $lead $lead_limit]
            }
            if {$least_table_lead eq "" || $lead < [lindex $least_table_lead 0]} {
                set least_table_lead [list $lead "$pin, $clock, $mode"]
            }
        }
    }
}
close $table

# VERDICT
if {$worst_skew eq ""} {
    fail "no register leaf in the slow corner's reports"
}
if {$least_table_lead eq "" && [llength [dict get $problems table]] == 0} {
    fail "no pair-table clock pin in the slow corner's reports"
}
puts [format "FIGURE register_skew_ns %.3f" [lindex $worst_skew 0]]
if {$least_lead ne ""} {
    puts [format "FIGURE macro_lead_ns %.3f" [lindex $least_lead 0]]
}
if {$least_table_lead ne ""} {
    puts [format "FIGURE table_lead_ns %.3f" [lindex $least_table_lead 0]]
}

set failures {}
foreach {kind text} [list \
        skew [format "register skew over %.3f ns" $skew_limit] \
        macro "macro clock lead short" \
        table [format "pair-table lead under %.3f ns" $lead_limit] \
        count "macro clock pins missing"] {
    set lines [dict get $problems $kind]
    foreach line [lrange $lines 0 19] {
        puts $line
    }
    if {[llength $lines] > 0} {
        lappend failures "$text in [llength $lines] cases"
    }
}
if {[llength $failures] > 0} {
    fail "[join $failures {, }] (table [dict get $option out]/skew.txt)"
}

set seconds [expr {[clock seconds] - $started}]
pass [format "%d clock figures in %s; largest register skew at the slow corner %.3f ns (%s), within %.3f ns; macro clock pins at least %.3f ns ahead of the register leaves (%s); pair-table clock pins at least %.3f ns ahead of their earliest own capture register at the slow corner (%s), %d s" \
    $figures [dict get $option out]/skew.txt {*}$worst_skew $skew_limit {*}$least_lead {*}$least_table_lead $seconds]
