source checks/read_libraries.tcl
read_design $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tile_size $::env(CHECK_TILE_UM)
set prefix $::env(CHECK_SPARE_PREFIX)
set out $::env(CHECK_OUT)

proc box_um {box} {
    list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

proc intersect {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
    lassign $box x0 y0 x1 y1
    expr {$x1 > $x0 && $y1 > $y0 ? $box : {}}
}

proc area {box} {
    if {$box eq ""} {
        return 0.0
    }
    lassign $box x0 y0 x1 y1
    expr {($x1 - $x0) * ($y1 - $y0)}
}

# TILES
# Tiles count from the lower left corner of the core.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $tile_size - 1e-6))}]
set tile_rows [expr {int(ceil(($core_y1 - $core_y0) / $tile_size - 1e-6))}]
set tiles {}
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + $column * $tile_size}]
        set y [expr {$core_y0 + $row * $tile_size}]
        dict set tiles "$column,$row" box [list $x $y [expr {min($x + $tile_size, $core_x1)}] [expr {min($y + $tile_size, $core_y1)}]]
    }
}

proc bump {key field} {
    dict set ::tiles $key $field [expr {[dict get $::tiles $key $field] + 1}]
}

proc tile_of {x y} {
    set column [expr {min(max(int(floor(($x - $::core_x0) / $::tile_size)), 0), $::columns - 1)}]
    set row [expr {min(max(int(floor(($y - $::core_y0) / $::tile_size)), 0), $::tile_rows - 1)}]
    return "$column,$row"
}

# FREE ROWS
# Row area less what hard placement blockages cover. Rows are already cut
# around the macros.
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [box_um [$blockage getBBox]]
    }
}
dict for {key tile} $tiles {
    dict set tiles $key row_area 0.0
}
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    dict for {key tile} $tiles {
        set part [intersect $row_box [dict get $tile box]]
        if {$part eq ""} {
            continue
        }
        set free [area $part]
        foreach blocked $blockages {
            set free [expr {$free - [area [intersect $part $blocked]]}]
        }
        dict set tiles $key row_area [expr {[dict get $tiles $key row_area] + $free}]
    }
}

# CELLS BY TILE
set kinds {inverter {^sg13g2_inv_} nand2 {^sg13g2_nand2_} nor2 {^sg13g2_nor2_} mux {^sg13g2_mux2_} scan_flop {^sg13g2_sdf}}
set spare_map {}
dict for {key tile} $tiles {
    foreach count {decap fill} {
        dict set tiles $key $count 0
    }
    foreach {kind pattern} $kinds {
        dict set tiles $key $kind 0
    }
}
set group_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key [tile_of $x $y]
    if {[string match sg13g2_decap_* $master_name]} {
        bump $key decap
    } elseif {[string match sg13g2_fill_* $master_name]} {
        bump $key fill
    } elseif {[string match $prefix* [$inst getName]]} {
        foreach {kind pattern} $kinds {
            if {[regexp $pattern $master_name]} {
                bump $key $kind
                dict set group_area $kind [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            }
        }
        lappend spare_map [list $key [$inst getName] $master_name [format %.2f $x] [format %.2f $y]]
    }
}

# A tile needs a group where its free rows could hold one. Without any spare
# in the layout, the group is sized from the smallest cell of each kind.
set needed 0.0
foreach {kind pattern} $kinds {
    if {[dict exists $group_area $kind]} {
        set needed [expr {$needed + [dict get $group_area $kind]}]
    } else {
        set smallest ""
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp $pattern [$master getName]]} {
                    set master_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
                    if {$smallest eq "" || $master_area < $smallest} {
                        set smallest $master_area
                    }
                }
            }
        }
        set needed [expr {$needed + $smallest}]
    }
}

# REPORT
set table [open $out/tiles.txt w]
puts $table [format "%-7s %9s %9s %8s %6s %6s %6s %6s %6s %6s %6s  %s" \
    tile x_um y_um rows_um2 decap fill inv nand2 nor2 mux flop result]
set faults 0
set tiles_with_rows 0
dict for {key tile} $tiles {
    lassign [dict get $tile box] x y
    set groups [tcl::mathfunc::min {*}[lmap {kind pattern} $kinds {dict get $tile $kind}]]
    set result ok
    if {[dict get $tile row_area] >= $needed} {
        incr tiles_with_rows
        set missing {}
        if {$groups == 0} {
            lappend missing "no spare group"
        }
        if {[dict get $tile decap] == 0} {
            lappend missing "no decap"
        }
        if {[llength $missing]} {
            set result [join $missing ", "]
            incr faults
        }
    } else {
        set result "no free rows"
    }
    puts $table [format "%-7s %9.1f %9.1f %8.0f %6d %6d %6d %6d %6d %6d %6d  %s" $key $x $y \
        [dict get $tile row_area] [dict get $tile decap] [dict get $tile fill] \
        {*}[lmap {kind pattern} $kinds {dict get $tile $kind}] $result]
}
close $table

set map [open $out/spare_map.csv w]
puts $map "tile_column,tile_row,instance,master,x_um,y_um"
foreach entry [lsort -index 0 -dictionary $spare_map] {
    puts $map [join [concat [split [lindex $entry 0] ,] [lrange $entry 1 end]] ,]
}
close $map

# SPARE AND LISTED PINS
# Every signal pin of each spare cell and of each base cell in the change
# list, with the DEF escapes taken out of the names.
set base_cells {}
if {[info exists ::env(CHECK_BASE_CELLS)] && $::env(CHECK_BASE_CELLS) ne ""} {
    set handle [open $::env(CHECK_BASE_CELLS)]
    foreach name [split [string trim [read $handle]] \n] {
        dict set base_cells $name 1
    }
    close $handle
}
set pins [open $out/spare_pins.txt w]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $prefix* $name]} {
        set kind spare
    } elseif {[dict exists $base_cells $name]} {
        set kind base
    } else {
        continue
    }
    puts $pins "cell $name [[$inst getMaster] getName] $kind"
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
        set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        puts $pins "pin $name [[$iterm getMTerm] getName] $direction $net_name"
    }
}
close $pins

set summary [open $out/summary.txt w]
puts $summary "tiles [dict size $tiles] with_rows $tiles_with_rows faults $faults spares [llength $spare_map] group_um2 [format %.1f $needed]"
close $summary
