source flow/common.tcl
read_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps across the core for the spread along the long
# axis, and TopMetal1 straps that carry the supply down to the rails. Widths
# and pitches follow from the drop budget.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# The Metal5 straps lie midway between two rails, so that the via stacks from
# the rails to TopMetal1 pass beside them.
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.4 -pitch 45.36 -offset 20.79
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# MACRO GRID
# Metal5 straps at a 25 um pitch cross every Metal4 stripe of VDD!, VSS! and
# VDDARRAY!. The pin band (38.8 um) and the array span (73.3 um on the window
# macros) are both wider than the pitch, so each gets a VDD strap, and each
# array span at least two.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# SUPPLY PINS
# Supply enters at five taps per rail, on the TopMetal1 straps nearest the
# outline's tap shares of the core width (1/10, 3/10, 5/10, 7/10 and 9/10).
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $box]
            }
        }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach share [outline tap_shares] {
        set target [expr {$core_left + $share * $core_width}]
        set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
            list [expr {abs([lindex $strap 0] - $target)}] [lindex $strap 1]
        }]] 0 1]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer [$nearest xMin] [$nearest yMin] [$nearest xMax] [$nearest yMax]
        $pin setPlacementStatus FIRM
        puts [format "PDN %s tap at x %.2f" $net_name [expr {([$nearest xMin] + [$nearest xMax]) / 2.0 / $dbu}]]
    }
}

save_stage pdn
write_def $build/pdn.def
