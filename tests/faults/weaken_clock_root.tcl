source tests/faults/route_again.tcl
read_db build/final/porrima.odb
set block [ord::get_db_block]
set clock_port core_clk

# The root buffer of the core clock tree, the one buffer that the clock port
# drives, becomes the weakest buffer, which drives the long nets to the first
# branches with a slow edge.
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "FAULT not planted: no port $clock_port with a net"
}
set roots {}
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        lappend roots [$iterm getInst]
    }
}
if {[llength $roots] != 1} {
    error "FAULT not planted: the port $clock_port drives [llength $roots] buffers, not one root"
}
set root [lindex $roots 0]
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
