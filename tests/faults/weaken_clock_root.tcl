source tests/faults/route_again.tcl
read_db build/final/porrima.odb
set block [ord::get_db_block]

# The root buffer of the core clock tree becomes the weakest buffer, which
# drives the long nets to the first branches with a slow edge.
set root [$block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} {
    error "no root buffer clkbuf_0_core_clk"
}
set nets {}
foreach iterm [$root getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
    }
}
global_route -start_incremental
puts "FAULT clkbuf_0_core_clk: [[$root getMaster] getName] replaced by sg13g2_buf_1"
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
route_again [list [$root getBBox]] $nets
