source flow/corners.tcl
source $::env(ECO_HOOKS)
set work $::env(ECO_WORK_DIR)
set route $::env(ECO_ROUTE_DIR)

# SPLICE
# The changed nets' wiring from the scratch session is encoded again, step
# by step, into the edited database, which keeps everything else.
read_db $work/edited.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed_wires {}
source $route/changed_wires.tcl

set encoder [odb::new_dbWireEncoder]
dict for {name steps} $changed_wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the edited database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength $steps] == 0} {
        continue
    }
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        lassign $step kind first
        switch $kind {
            path {$encoder newPath [$tech findLayer $first] [lindex $step 2]}
            point {$encoder addPoint {*}[lrange $step 1 end]}
            via {$encoder addTechVia [$tech findVia $first]}
            rect {$encoder addRect {*}[lrange $step 1 end]}
        }
    }
    $encoder end
}
puts "ECO wiring of [dict size $changed_wires] changed nets spliced"

# OPENS
# The release layout has no wiring fault, so any fault found here lies on a
# changed net.
set faults [wiring_faults]
if {$faults > 0} {
    error "$faults wiring faults after the splice"
}

write_db $route/routed.odb
write_def $route/routed.def
