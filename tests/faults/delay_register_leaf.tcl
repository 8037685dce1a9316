source tests/faults/route_again.tcl
read_db $fault_odb
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# REGISTER LEAF
# The buffer of the register leaf net with the most flops becomes a delay
# cell, which holds those flops back by more than half a nanosecond at the
# slow corner. Only a buffer at least as wide as the delay cell is taken, so
# that the swap overlaps no neighbour.
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
                  [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] ||
            [[$driver getMaster] getWidth] < [$delay_master getWidth]} {
        continue
    }
    if {$best eq "" || $registers > [lindex $best 0]} {
        set best [list $registers $net $driver]
    }
}
if {$best eq ""} {
    error "FAULT not planted: no register leaf net driven by a buffer as wide as [$delay_master getName]"
}
lassign $best registers leaf driver

set nets {}
foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
    }
}
global_route -start_incremental
puts "FAULT [$driver getName] on [$leaf getName] ($registers flops): [[$driver getMaster] getName] replaced by [$delay_master getName]"
$driver setDoNotTouch 0
$driver swapMaster $delay_master
route_again [list [$driver getBBox]] $nets
