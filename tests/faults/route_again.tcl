# EDITED FINAL
# FAULT_ODB and FAULT_DEF name another final than the base one.
set fault_odb build/final/porrima.odb
set fault_def build/final/porrima.def
if {[info exists ::env(FAULT_ODB)] && $::env(FAULT_ODB) ne ""} {
    set fault_odb $::env(FAULT_ODB)
}
if {[info exists ::env(FAULT_DEF)] && $::env(FAULT_DEF) ne ""} {
    set fault_def $::env(FAULT_DEF)
}

# Routes the given nets again after an edit of the final layout and writes
# the final DEF. Metal fill within 20 um of the edited pins goes first,
# because it can shut in a pin whose cell or net changed.
proc route_again {boxes nets} {
    set block [ord::get_db_block]
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    set removed 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        foreach box $boxes {
            if {[$rect xMax] > [$box xMin] - $margin && [$rect xMin] < [$box xMax] + $margin &&
                [$rect yMax] > [$box yMin] - $margin && [$rect yMin] < [$box yMax] + $margin} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "FAULT $removed fill shapes removed, [llength $nets] nets routed again"
    source flow/routing_layers.tcl
    global_route -end_incremental
    detailed_route
    write_def $::fault_def
}
