source tests/faults/route_again.tcl
read_db $fault_odb
set block [ord::get_db_block]
set clock_port core_clk

# The root buffer of the core clock tree becomes the weakest buffer, which
# drives the long nets to the first branches with a slow edge. The clock
# port may also start macro branches, whose buffers drive one load each, so
# the root is the one buffer on the port with the most loads; on a tree
# whose macro branches all start lower down it drives a single buffer.
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "FAULT not planted: no port $clock_port with a net"
}
set roots {}
foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set loads [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1}]
    lappend roots [list $loads $inst]
}
set roots [lsort -integer -decreasing -index 0 $roots]
if {[llength $roots] == 0 || [lindex $roots 0 0] < 1 ||
        ([llength $roots] > 1 && [lindex $roots 0 0] == [lindex $roots 1 0])} {
    error "FAULT not planted: no single root buffer among the [llength $roots] buffers on $clock_port"
}
set root [lindex $roots 0 1]
set nets {}
foreach iterm [$root getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
    }
}
global_route -start_incremental
puts "FAULT [$root getName] on $clock_port: [[$root getMaster] getName] replaced by sg13g2_buf_1"
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
route_again [list [$root getBBox]] $nets
