source [file join [file dirname [info script]] common.tcl]

set option [options {netlist build/final/porrima.v out build/checks/scan_shift sync_stage *first_stage* spare_prefix spare_}]
set netlist [dict get $option netlist]
set out [dict get $option out]
require_file $netlist
file mkdir $out
set started [clock seconds]

# CHAINS
set chains_file $out/chains.txt
file delete $chains_file
set env(CHECK_NETLIST) $netlist
set env(CHECK_CHAINS) $chains_file
set env(CHECK_SPARE_PREFIX) [dict get $option spare_prefix]
set error [run_tool [list {*}[tool_command LAYOUT_SHELL] checks/scan_chains.tcl] $out/chains.log 600]
if {$error ne ""} {
    fail "chain trace $error"
}
require_file $chains_file

set problems {}
set lengths {}
set plusargs {}
set chained -1
foreach line [split [string trim [read_text $chains_file]] \n] {
    if {[regexp {^chain (\d) length (\d+) inverted ([01]) first (\S+) last (\S+)$} $line -> chain length inverted first last]} {
        lappend lengths $length
        lappend plusargs +length$chain=$length +inverted$chain=$inverted
        if {$length == 0} {
            lappend problems "chain $chain holds no flop"
        }
        if {[string match [dict get $option sync_stage] $last]} {
            lappend problems "chain $chain ends on the synchronizer stage $last"
        }
    } elseif {[regexp {^flops chained (\d+) tap (\d+) spare (\d+)$} $line -> chained tap spares]} {
    } elseif {[regexp {^(error|unchained) (.*)$} $line -> kind text]} {
        lappend problems "$kind $text"
    } else {
        fail "can't read the chain report line '$line'"
    }
}
if {[llength $lengths] != 6 || $chained < 0} {
    fail "the chain report is incomplete ([llength $lengths] chains)"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
    lappend problems "chains are $shortest to $longest flops long, not balanced to one"
}
if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 19] {
        puts $problem
    }
    fail "[llength $problems] chain faults, lengths [join $lengths {, }]"
}

# SHIFT SIMULATION
set list_file $out/sources.f
set handle [open $list_file w]
puts $handle "+define+FUNCTIONAL"
puts $handle "+incdir+checks"
puts $handle [join [concat $cell_models $sram_models [list $netlist checks/scan_shift_tb.sv]] \n]
close $handle

set log $out/simulation.log
set error [run_tool [list {*}[tool_command SIM_NETLIST] scan_shift_tb -f $list_file {*}$plusargs] $log 1200]
set text [read_text $log]
if {$error ne "" || ![regexp {SCAN_SHIFT PASS (\d+) bits checked} $text -> bits]} {
    foreach line [lrange [regexp -all -inline -line {^SCAN .*$} $text] 0 9] {
        puts $line
    }
    if {$error eq ""} {
        set error "gave no result"
    }
    fail "shift simulation $error"
}

set seconds [expr {[clock seconds] - $started}]
pass "6 chains of $shortest to $longest flops ([join $lengths {, }]; $chained in all, $tap on tck and $spares spares outside), $bits bits shifted back in order, $seconds s"
