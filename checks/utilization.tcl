source [file join [file dirname [info script]] common.tcl]

set option [options {def build/final/porrima.def out build/checks/utilization outline released}]
set def [dict get $option def]
set out [dict get $option out]
require_file $def
file mkdir $out

set report $out/area.txt
file delete $report
set env(CHECK_DEF) $def
set env(CHECK_OUT) $report
set error [run_tool [list {*}[tool_command LAYOUT_SHELL] checks/area_report.tcl] $out/area.log 900]
if {$error ne ""} {
    fail "area report $error"
}
require_file $report

set figures {}
foreach line [split [string trim [read_text $report]] \n] {
    if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
        fail "can't read the line '$line' of $report"
    }
    dict set figures $key $value
}
foreach key {die_um2 core_um2 cells_um2 macros_um2 decap_um2 fill_um2 rows_um2 cells_count macros_count} {
    if {![dict exists $figures $key]} {
        fail "$report gives no $key"
    }
}
if {[dict get $figures core_um2] <= 0 || [dict get $figures rows_um2] <= 0} {
    fail "$def has no core or no rows"
}

# Utilization counts cells and macros over the core, as the floorplan does.
# Cell density counts cells over the rows. Fill and decap count in neither.
# The final layout is held to the range of its outline's settings row, which
# the floorplan check sets for the placed design too.
set utilization [expr {100.0 * ([dict get $figures cells_um2] + [dict get $figures macros_um2]) / [dict get $figures core_um2]}]
set density [expr {100.0 * [dict get $figures cells_um2] / [dict get $figures rows_um2]}]
foreach key {core_um2 macros_um2 cells_um2 rows_um2 decap_um2 fill_um2} {
    puts [format "FIGURE %s %.0f" $key [dict get $figures $key]]
}
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE row_density_pct %.1f" $density]
set summary [format "utilization %.1f%% (%d cells and %d macros over a core of %.0f um2), cells fill %.1f%% of the rows" \
    $utilization [dict get $figures cells_count] [dict get $figures macros_count] [dict get $figures core_um2] $density]
set env(OUTLINE) [dict get $option outline]
if {[catch {source [file join [file dirname [info script]] .. flow outlines.tcl]; outline utilization} range]} {
    fail "no utilization range for the outline [dict get $option outline]: $range"
}
lassign $range low high
if {$utilization < $low || $utilization > $high} {
    fail "$summary; outside $low% to $high%"
}
pass $summary
