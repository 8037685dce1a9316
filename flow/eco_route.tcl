set thread_count 8
source flow/corners.tcl
source $::env(ECO_HOOKS)
set work $::env(ECO_WORK_DIR)
set route $::env(ECO_ROUTE_DIR)
file mkdir $route

# SCRATCH DESIGN
# Only the changed nets are routed here, and only their wiring leaves this
# session. The held nets are made special below, which crashed on a design
# read from the .odb, so the scratch design is read from the DEF.
read_def $work/edited.def
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]

# CHANGED NETS
set changed {}
set channel [open $work/changed_nets.txt]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the edited design"
    }
    if {[$net isSpecial]} {
        error "changed net $name is a special net"
    }
    dict set changed $name $net
}
close $channel
if {[dict size $changed] == 0} {
    error "$work/changed_nets.txt names no net"
}

proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}
}

# Via4 and everything above it stay as taped out, so a changed net with
# wiring there (a via or wire that touches Metal5 or above) stops the ECO.
set upper_layers {Metal5 TopMetal1 TopMetal2}
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set upper_nets {}
set leftover_nets {}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        foreach layer [shape_layers $shape] {
            if {$layer in $upper_layers} {
                lappend upper_nets $name
            }
        }
    }
    lappend leftover_nets $name
}
if {[llength $upper_nets]} {
    error "changed nets with wiring on Via4 or above in the edited input: [lsort -unique $upper_nets]"
}
foreach name $leftover_nets {
    odb::dbWire_destroy [[dict get $changed $name] getWire]
}
puts "ECO [dict size $changed] changed nets, wires left on [llength $leftover_nets] of them removed"

# HELD NETS
# Every other net becomes special, with its wire shapes as special wires.
# The router moves neighbours to make way, whatever their wire type or
# dont_touch, but never special wiring.
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    dict set held [$net getName] 1
}
puts "ECO [dict size $held] nets held as special nets with $held_shapes shapes"

# ROUTE
# The fill was drawn up to the old wires on every layer and leaves the
# router no room near them. It is cleared in this session only, and the
# fill stage draws it again around the new wires.
remove_metal_fill
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -critical_nets_percentage 0 -verbose

# Antennas are cured by layer changes of the router alone, because no cell
# may be added. A second call goes on from the wires of the first.
set violations $route/route_violations.rpt
foreach attempt {1 2} {
    route_changed_nets -bottom_routing_layer Metal2 -top_routing_layer Metal4 -output_drc $violations -verbose 1
    if {[file size $violations] == 0} {
        break
    }
}
if {[file size $violations] > 0} {
    error "router violations are left on the changed nets, see $violations"
}

# CHECKS
if {[llength [$block getInsts]] != $instance_count || [llength [$block getNets]] != $net_count} {
    error "routing added cells or nets: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
}

set antenna_nets {}
dict for {name net} $changed {
    if {[check_antennas -net $name] > 0} {
        lappend antenna_nets $name
    }
}
if {[llength $antenna_nets]} {
    error "antenna violations on [llength $antenna_nets] changed nets: $antenna_nets"
}
puts "ECO antennas: 0 violations on [dict size $changed] changed nets"

set allowed_layers {Metal1 Metal2 Metal3 Metal4}
set routed_shapes 0
dict for {name net} $changed {
    set wire [$net getWire]
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL"} {
        if {$terminals > 1} {
            error "changed net $name is not routed"
        }
        continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        foreach layer [shape_layers $shape] {
            if {$layer ni $allowed_layers} {
                error "changed net $name has wiring on $layer"
            }
        }
        incr routed_shapes
    }
}
puts "ECO [dict size $changed] changed nets routed with $routed_shapes shapes"

# WIRING OF THE CHANGED NETS
# Written as the steps of the wire encoder, which the splice replays into
# the edited database. The decoder's opcodes are 0 path, 4 point, 7 via of
# the technology, 8 patch and 12 end; the router writes no others.
set decoder [odb::new_dbWireDecoder]
set channel [open $route/changed_wires.tcl w]
dict for {name net} $changed {
    set steps {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            switch $opcode {
                0 {lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
                4 {lappend steps [list point {*}[$decoder getPoint]]}
                7 {lappend steps [list via [[$decoder getTechVia] getName]]}
                8 {lappend steps [list rect {*}[$decoder getRect]]}
                default {error "changed net $name: wire opcode $opcode is not carried over"}
            }
        }
    }
    puts $channel [list dict set changed_wires $name $steps]
}
close $channel

# The scratch DEF keeps the changed nets' own text for the splice check.
# The held nets go back to plain nets without wires first, because
# write_def stops on a special wire whose width and length are both odd.
dict for {name value} $held {
    set net [$block findNet $name]
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $route/scratch.def
