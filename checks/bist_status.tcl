# BIST status order: simulates checks/bist_status_tb.sv on the RTL, which
# plants a fault on the last read of a run and checks that MBIST_STATUS
# never reads done with fail bits that are not final.
source [file join [file dirname [info script]] common.tcl]
package require json

set option [options {design design.json out build/checks/bist_status}]
set out [dict get $option out]
file mkdir $out
set started [clock seconds]

require_file [dict get $option design]
set design [json::json2dict [read_text [dict get $option design]]]
set sources [list +define+FUNCTIONAL +incdir+checks {*}[lmap dir [dict get $design inc] {string cat +incdir+ $dir}] \
    {*}$cell_models {*}$sram_models {*}[dict get $design files] checks/bist_status_tb.sv]
foreach path $sources {
    if {![string match +* $path]} {
        require_file $path
    }
}
set list_file $out/rtl.f
set handle [open $list_file w]
puts $handle [join $sources \n]
close $handle

set log $out/rtl.log
set error [run_tool [list {*}[tool_command SIM_RTL] bist_status_tb -f $list_file] $log 900]
set text [read_text $log]
if {$error ne "" || ![regexp {BIST_STATUS PASS (\d+) end captures, (\d+) start captures} $text -> ends starts]} {
    foreach line [lrange [regexp -all -inline -line {^.*BIST_STATUS FAIL.*$} $text] 0 9] {
        puts $line
    }
    if {$error eq ""} {
        set error "gave no result"
    }
    fail "RTL simulation $error"
}
set seconds [expr {[clock seconds] - $started}]
pass "fail bits final two core edges before done rises and after it falls ($ends end captures, $starts start captures), $seconds s"
