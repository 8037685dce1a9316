source flow/common.tcl
read_stage pdn

# GLOBAL PLACEMENT
# Cells stay at or under 60% in every bin, which leaves the demodulator band
# room for the lane-to-search buses.
global_placement -timing_driven -density 0.60 -random_seed 1

# GATED GROUPS ON ONE SIDE
# The placer spreads some gated groups (the LLR output buffer entries among
# them) north and south of the table rows, and their gate then drives a
# wire round the rows. The registers of each such group go into a fence on
# the side that holds most of them (see the rule for the south side below),
# at their centre there and sized for 60% density, and the placer runs again
# from where it stands. Groups whose
# fences would overlap share one. Moving the registers across without a
# fence did not hold: the placer pulled a third of them back. The fences go
# before legalisation, which keeps every other cell out of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign [table_rows_box] rows_left rows_bottom rows_right rows_top
set halo 10.0
set north_top $core_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
        if {$bottom > $rows_top} {
            set north_top [expr {min($north_top, $bottom - $halo)}]
        }
    }
}
set side_range [dict create north [list [expr {$rows_top + $halo}] $north_top] south [list $core_bottom [expr {$rows_bottom - $halo}]]]

proc fence_box {side area x y} {
    lassign [dict get $::side_range $side] low high
    set height [expr {min(sqrt($area), $high - $low)}]
    set height [expr {max(3.78, floor($height / 3.78) * 3.78)}]
    set width [expr {ceil($area / $height / 0.48) * 0.48}]
    set left [expr {min(max($x - $width / 2.0, $::core_left), $::core_right - $width)}]
    set left [expr {$::core_left + round(($left - $::core_left) / 0.48) * 0.48}]
    set bottom [expr {min(max($y - $height / 2.0, $low), $high - $height)}]
    set bottom [expr {$::core_bottom + ceil(($bottom - $::core_bottom) / 3.78 - 1e-9) * 3.78}]
    list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc centre_of {insts} {
    set dbu $::dbu
    set xs [lmap inst $insts {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}}]
    set ys [lmap inst $insts {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc merge_fences {fences} {
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $fences]
        for {set i 0} {$i < $count && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
                set a [lindex $fences $i]
                set b [lindex $fences $j]
                if {[dict get $a side] ne [dict get $b side]} {
                    continue
                }
                set box_a [fence_box [dict get $a side] [dict get $a area] [dict get $a x] [dict get $a y]]
                set box_b [fence_box [dict get $b side] [dict get $b area] [dict get $b x] [dict get $b y]]
                if {![overlap $box_a $box_b]} {
                    continue
                }
                set area_a [dict get $a area]
                set area_b [dict get $b area]
                set area [expr {$area_a + $area_b}]
                set joined [dict create side [dict get $a side] area $area \
                    x [expr {([dict get $a x] * $area_a + [dict get $b x] * $area_b) / $area}] \
                    y [expr {([dict get $a y] * $area_a + [dict get $b y] * $area_b) / $area}] \
                    members [concat [dict get $a members] [dict get $b members]] \
                    gates [concat [dict get $a gates] [dict get $b gates]]]
                set fences [lreplace $fences $j $j]
                set fences [lreplace $fences $i $i $joined]
                set merged 1
            }
        }
    }
    return $fences
}

# A group keeps the side chosen for it when it first spans the rows, and
# the fences are drawn again each round from where the registers stand.
# Only bank 1's table interface and the LLR output stage, which drives the
# south pins, may be held south. The strip under the rows is about 50 um
# tall and reaches the rest of the design only through the table gaps, so
# any other group held there (the noise divider, 64 registers, in one
# placement) took its datapath with it and the strip overflowed.
proc south_allowed {gate} {
    set name [$gate getName]
    return [expr {[string match u_table.u_tab_b1_* $name] || [string match u_llr.u_output_gate* $name]}]
}

set held {}
for {set round 1} {$round <= 3} {incr round} {
    set groups [spanning_groups]
    if {[llength $groups] == 0} {
        break
    }
    foreach group $groups {
        lassign $group gate north south
        if {![dict exists $held [$gate getName]]} {
            set side [expr {[llength $north] >= [llength $south] ? "north" : "south"}]
            if {$side eq "south" && ![south_allowed $gate]} {
                set side north
            }
            dict set held [$gate getName] $side
        }
        puts [format "PLACE round %d: %s spans the table rows, %d north and %d south, held %s" $round \
            [$gate getName] [llength $north] [llength $south] [dict get $held [$gate getName]]]
    }
    set fences {}
    dict for {name side} $held {
        set members [gated_registers [$block findInst $name]]
        set rows [table_rows_box]
        set on_side [lmap inst $members {
            if {[row_side $inst $rows] ne $side} continue
            set inst
        }]
        if {[llength $on_side] == 0} {
            set on_side $members
        }
        set area 0.0
        foreach inst $members {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        lassign [centre_of $on_side] x y
        lappend fences [dict create side $side area [expr {$area / 0.6}] x $x y $y members $members gates [list $name]]
    }
    set regions {}
    foreach fence [merge_fences $fences] {
        set name fence_[llength $regions]
        lassign [fence_box [dict get $fence side] [dict get $fence area] [dict get $fence x] [dict get $fence y]] x0 y0 x1 y1
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $fence members] {
            $group addInst $inst
        }
        lappend regions $region
        puts [format "PLACE round %d: %s %s (%.1f %.1f %.1f %.1f) holds %d registers of %d gates" $round $name \
            [dict get $fence side] $x0 $y0 $x1 $y1 [llength [dict get $fence members]] [llength [dict get $fence gates]]]
    }
    global_placement -timing_driven -density 0.60 -random_seed 1 -incremental
    foreach region $regions {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
puts "PLACE [dict size $held] gated groups held to one side, [llength [spanning_groups]] left across the table rows"

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage place
