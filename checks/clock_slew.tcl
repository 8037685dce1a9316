source [file join [file dirname [info script]] common.tcl]

set option [options {def build/final/porrima.def spef {} corners {slow fast typ} modes {func shift mbist}
                     sdc constraints/porrima_%s.sdc out build/checks/clock_slew slew 0.200}]
set started [clock seconds]
set reports [clock_tree_reports $option]

# LIMITS AND SLEWS
# Every clock that reaches the tree must have a clock-path limit in every
# mode, and a clock without one fails the check like a pin over the limit.
# A pin is held to the tighter of that limit and the slew option, so that a
# looser limit in the constraints can't pass a slow edge.
set violations [open [dict get $option out]/violations.txt w]
set checked 0
set over 0
set limited {}
set unlimited {}
set worst {0 {} {} {}}
set ceiling [dict get $option slew]
foreach {corner mode report} $reports {
    set limits {}
    set complete 0
    foreach line [split [string trim [read_text $report]] \n] {
        if {[regexp {^limit (\S+) (\S+)$} $line -> clock value]} {
            set value [expr {min($value, $ceiling)}]
            dict set limits $clock $value
            dict set limited $clock $value
        } elseif {[regexp {^pin (\S+) (\S+) (\S+)$} $line -> pin slew clocks]} {
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew $pin $corner $mode]
            }
            foreach clock [split $clocks ,] {
                if {![dict exists $limits $clock]} {
                    dict set unlimited "$clock ($mode)" 1
                    continue
                }
                incr checked
                if {$slew > [dict get $limits $clock]} {
                    incr over
                    puts $violations "$corner $mode $clock $pin slew $slew limit [dict get $limits $clock]"
                }
            }
        } elseif {[regexp {^sink } $line]} {
        } elseif {[regexp {^end pins (\d+) sinks \d+$} $line -> pins]} {
            set complete 1
        } else {
            fail "can't read the line '$line' of $report"
        }
    }
    if {!$complete || $pins == 0} {
        fail "$report is incomplete or holds no clock pin"
    }
}
close $violations

lassign $worst slew pin corner mode
set worst_text [format "worst clock pin slew %.0f ps at %s (%s, %s)" [expr {$slew * 1000}] $pin $corner $mode]
set seconds [expr {[clock seconds] - $started}]
if {$over > 0} {
    foreach line [lrange [split [read_text [dict get $option out]/violations.txt] \n] 0 19] {
        puts $line
    }
}
if {[dict size $unlimited] > 0} {
    set over_text [expr {$over > 0 ? "$over of $checked clock pin slews over the limit, " : ""}]
    fail "the constraints set no clock-path transition limit on [join [dict keys $unlimited] {, }]; $over_text$worst_text"
}
if {$over > 0} {
    fail "$over of $checked clock pin slews over the clock-path limit; $worst_text"
}
set limit_text [join [lmap {clock value} $limited {format "%s %.0f ps" $clock [expr {$value * 1000}]}] ", "]
pass "$checked clock pin slews within the clock-path limits ($limit_text); $worst_text, $seconds s"
