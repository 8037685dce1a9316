source [file join [file dirname [info script]] common.tcl]

set option [options {def build/final/porrima.def spef {} corners {slow fast typ} modes {func shift}
                     sdc constraints/porrima_%s.sdc out build/checks/skew macros 12 table_lead 0.45}]
set started [clock seconds]
set reports [clock_tree_reports $option]

# INSERTION DELAY AND SKEW
# Macro clock pins are reported apart from the registers, because the tree
# drives them early on purpose. The macros' input hold rests on that lead, so
# every macro clock pin must see the clock before the earliest register leaf
# of the same clock, at every corner and in every mode. The pair-table reads
# meet the 135 MHz period only with a lead of 0.45 ns ahead of the register
# mean, so each pair-table clock pin must keep that lead at the slow corner
# in every mode.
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
set worst_skew {0 {}}
set lead_problems {}
set least_lead {}
set least_table_lead {}
foreach {corner mode report} $reports {
    set latencies {}
    set tables {}
    set complete 0
    foreach line [split [string trim [read_text $report]] \n] {
        if {[regexp {^sink (\S+) (\S+) (\S+) (register|macro) (\S+)$} $line -> pin latency clocks kind master]} {
            foreach clock [split $clocks ,] {
                dict lappend latencies "$clock $kind" $latency
            }
            if {[string match RM_IHPSG13_1P_512x64_* $master]} {
                lappend tables $pin $latency $clocks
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
        if {$kind eq "register" && $skew > [lindex $worst_skew 0]} {
            set worst_skew [list $skew "$clock, $corner, $mode"]
        }
    }

    # MACRO LEAD
    set macro_count 0
    foreach key [dict keys $latencies "* macro"] {
        set clock [lindex $key 0]
        set macro_latencies [dict get $latencies $key]
        incr macro_count [llength $macro_latencies]
        if {![dict exists $latencies "$clock register"]} {
            lappend lead_problems "$corner $mode $clock: macro clock pins but no register leaf"
            continue
        }
        set lead [expr {[tcl::mathfunc::min {*}[dict get $latencies "$clock register"]] - [tcl::mathfunc::max {*}$macro_latencies]}]
        if {$lead <= 0} {
            lappend lead_problems [format "%s %s %s: latest macro clock pin %.3f ns after the earliest register leaf" \
                $corner $mode $clock [expr {-$lead}]]
        }
        if {$least_lead eq "" || $lead < [lindex $least_lead 0]} {
            set least_lead [list $lead "$clock, $corner, $mode"]
        }
    }
    # PAIR-TABLE LEAD
    if {$corner eq "slow"} {
        foreach {pin latency clocks} $tables {
            foreach clock [split $clocks ,] {
                if {![dict exists $latencies "$clock register"]} {
                    continue
                }
                set registers [dict get $latencies "$clock register"]
                set lead [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers]) - $latency}]
                puts [format "FIGURE table lead %s %s %s %s %.3f" $corner $mode $clock $pin $lead]
                if {$lead < [dict get $option table_lead]} {
                    lappend lead_problems [format "%s %s %s: pair-table clock pin %s leads the register mean by %.3f ns, under %.3f ns" \
                        $corner $mode $clock $pin $lead [dict get $option table_lead]]
                }
                if {$least_table_lead eq "" || $lead < [lindex $least_table_lead 0]} {
                    set least_table_lead [list $lead "$pin, $clock, $mode"]
                }
            }
        }
    }
    if {$macro_count < [dict get $option macros]} {
        lappend lead_problems "$corner $mode: $macro_count macro clock pins reached, not [dict get $option macros]"
    }
}
close $table

if {[llength $lead_problems] > 0} {
    foreach line [lrange $lead_problems 0 19] {
        puts $line
    }
    fail "macro clock lead short in [llength $lead_problems] cases (table [dict get $option out]/skew.txt)"
}

if {$least_table_lead eq ""} {
    fail "no pair-table clock pin in the slow corner's reports"
}

set seconds [expr {[clock seconds] - $started}]
pass [format "%d clock figures in %s; largest register skew %.3f ns (%s); macro clock pins at least %.3f ns ahead of the register leaves (%s); pair-table clock pins at least %.3f ns ahead of the register mean at the slow corner (%s), %d s" \
    $figures [dict get $option out]/skew.txt {*}$worst_skew {*}$least_lead {*}$least_table_lead $seconds]
