# OUTLINE SETTINGS
# One row per outline of the block. The released row holds the values that
# the specification's outline was closed with, so that it rebuilds as
# released. The flow, the floorplan check and the utilization check read
# the row that OUTLINE names (released if unset).
#
#   sites, rows       core size in CoreSite widths (0.48 um) and rows (3.78 um)
#   topology          north_row: window macros in a row along the north edge
#                     end_bays: three window macros stacked in each end bay
#   strip_rows        rows of the south strip under the table rows
#   table_gap         gap between two table macros (um)
#   utilization       cells and macros over the core, placed and final (%)
#   tree_spacing      the tree builder's repeater spacing (um)
#   stage_length      longest stage of a macro clock branch (um)
#   tap_shares        supply taps per rail, as shares of the core width
#   band_shares       centres of the TopMetal2 strap bands, as shares of the
#                     die height
set outline_rows {
    released {
        sites 9152 rows 253 topology north_row strip_rows 16 table_gap 60.0
        utilization {52 60} tree_spacing 600 stage_length 600.0
        tap_shares {0.1 0.3 0.5 0.7 0.9} band_shares {0.3333 0.6667}
    }
    compact {
        sites 8329 rows 231 topology north_row strip_rows 20 table_gap 80.0
        utilization {60 72} tree_spacing 600 stage_length 600.0
        tap_shares {0.1 0.3 0.5 0.7 0.9} band_shares {0.3333 0.6667}
    }
}

proc outline_name {} {
    if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
        return $::env(OUTLINE)
    }
    return released
}

# A trial may place an outline in another topology (OUTLINE_TOPOLOGY).
proc outline {key} {
    set name [outline_name]
    if {![dict exists $::outline_rows $name]} {
        error "no settings row for the outline $name"
    }
    if {$key eq "topology" && [info exists ::env(OUTLINE_TOPOLOGY)] && $::env(OUTLINE_TOPOLOGY) ne ""} {
        return $::env(OUTLINE_TOPOLOGY)
    }
    dict get $::outline_rows $name $key
}
