source tests/faults/route_again.tcl
read_db $fault_odb
set block [ord::get_db_block]

# TABLE AND ITS CAPTURE GATE
# The first pair-table memory by name whose clock pin is on a net, and the
# capture gate of the same table instance
set memories {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] &&
            [$inst findITerm A_CLK] ne "NULL" && [[$inst findITerm A_CLK] getNet] ne "NULL"} {
        dict set memories [$inst getName] $inst
    }
}
set macro ""
if {[dict size $memories] > 0} {
    set macro [dict get $memories [lindex [lsort [dict keys $memories]] 0]]
}
if {$macro eq ""} {
    error "FAULT not planted: no pair-table memory with a clocked A_CLK"
}
set table [regsub {u_macro$} [$macro getName] ""]
set gate [$block findInst ${table}u_capture_gate.u_cell]
if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
    error "FAULT not planted: no clocked capture gate ${table}u_capture_gate.u_cell"
}

# EARLY CAPTURE BRANCH
# The capture gate moves from its leaf net up the tree by four buffers (or
# to the highest buffer's input, if fewer), so the table's capture registers
# see the clock about half a nanosecond earlier. One buffer was not enough:
# the tree's own repeaters are light, and the lead fell by 0.02 ns only.
# Among thousands of registers the mean hardly moves.
set clock_pin [$gate findITerm CLK]
set leaf [$clock_pin getNet]
set upstream $leaf
set climbed {}
for {set level 0} {$level < 4} {incr level} {
    set buffer ""
    foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] ||
            [[$buffer findITerm A] getNet] eq "NULL"} {
        break
    }
    lappend climbed [$buffer getName]
    set upstream [[$buffer findITerm A] getNet]
}
if {[llength $climbed] == 0} {
    error "FAULT not planted: the clock of [$gate getName] comes from no buffer"
}
global_route -start_incremental
$clock_pin disconnect
$clock_pin connect $upstream
puts "FAULT [$gate getName] clock moved from [$leaf getName] to [$upstream getName], ahead of [join $climbed {, }]"
route_again [list [$clock_pin getBBox]] [list $leaf $upstream]
