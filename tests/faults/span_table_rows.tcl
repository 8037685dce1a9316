source flow/common.tcl
read_db $::env(FAULT_IN)

# One register of the first LLR output buffer entry goes under the table
# rows, beside the south edge of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [table_rows_box] left bottom right top
set gate [$block findInst {u_llr.g_entry\[0\].u_entry_gate.u_cell}]
if {$gate eq "NULL"} {
    error "no gate of the first LLR output buffer entry"
}
set register [lindex [gated_registers $gate] 0]
$register setLocation [expr {round(($left + $right) / 2.0 * $dbu)}] [[$block getCoreArea] yMin]
puts "FAULT [$register getName] of [$gate getName] moved under the table rows"
write_db $::env(FAULT_OUT)
