source flow/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design porrima
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outline is the top level's contract, in sites and rows from the
# outline's settings row. The released one was fixed at the RTL freeze,
# where cells and macros filled 52% of its core (runs record RTL freeze),
# and stays the same whatever a later synthesis gives.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {[outline sites] * $site_width}]
set core_height [expr {[outline rows] * $row_height}]
set topology [outline topology]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The cells' pins sit on a 0.48 um grid in x and 0.42 um in y from the row
# origin, which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc bank_of {inst} {
    if {![regexp {_b([01])_m([0-2])} [$inst getName] -> bank index]} {
        error "macro [$inst getName] names no bank and index"
    }
    return [list $bank $index]
}

# The orientation that turns a macro's signal pins to the wanted side, from
# the edge that they lie on in its LEF view
proc facing {inst side} {
    set master [$inst getMaster]
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        if {[$box yMin] == 0} {
            incr low
        } elseif {[$box yMax] == [$master getHeight]} {
            incr high
        }
    }
    set pins_south [expr {$low > $high}]
    if {($side eq "south") == $pins_south} {
        return R0
    }
    return MX
}

proc place {inst x y side} {
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $inst $side] -exact
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

set window_macros [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set table_macros [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $window_macros] != 6 || [llength $table_macros] != 6} {
    error "expected six window and six table macros"
}
lassign [size_of [lindex $window_macros 0]] window_width window_height
lassign [size_of [lindex $table_macros 0]] table_width table_height
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set halo 10.0
set channel_limit 40.0
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

# Table rows: facing each other across a slit, and centred. Row 1 (bank 1) faces south into the
# strip along the core edge, row 0 (bank 0) is mirrored to face north into the
# demodulator band. Bank 1's buses reach the band through the gaps between the
# table macros and along the strip, which set both (60 um on the released
# outline).
set strip_height [expr {[outline strip_rows] * $row_height}]
set table_gap [outline table_gap]

# The rows stand apart by a slit of table_row_gap. They face each other with
# the macros' north edges, where the kit's 512x64 layout draws NWell and
# 2.81 um wide Metal4 stripes up to the edge and Metal2 0.025 um from it.
# Back to back, that left 0.05 um of Metal2 against M2.b (0.21 um), which
# the kit's deck found in the block's GDS as built. Across the slit the
# deck takes the two macros' edge wells for different nets in the block,
# so NW.b1 (1.8 um of PWell between them) binds, over the wide Metal4
# spacing (0.24 um) and Metal2's 0.21 - 2 x 0.025 um. A slit of 0.84 um
# passed the same-net NW.b but failed NW.b1 at sign-off. The gap is kept a
# multiple of 0.42 um, the Metal3 and Metal5 track pitch, so that bank 0's
# pins and supply pins keep their place on the tracks; the least such
# multiple is 2.1 um. The rows stop 10 um short of every macro edge, so no
# cell enters the slit.
set track_pitch_y 0.42
set table_row_gap_min [tcl::mathfunc::max 1.8 0.24 [expr {0.21 - 2 * 0.025}]]
set table_row_gap [expr {ceil($table_row_gap_min / $track_pitch_y - 1e-9) * $track_pitch_y}]
set table_row_width [expr {3 * $table_width + 2 * $table_gap}]
set table_left [expr {$core_left + round(($core_width - $table_row_width) / 2.0 / $site_width) * $site_width}]
set table_right [expr {$table_left + $table_row_width}]

# Window macros. In a north row they sit flush with the north core edge,
# pins facing south, bank 0 west of bank 1, and the centre gap is wide
# enough for the sample pins. In end bays each bank's three are stacked
# against the core's short edge beside the table rows, bank 0 west, up to
# the top of the table rows. The top one faces north into the band, and the
# two below face each other across one pin channel, which opens into the
# corridor between the stack and the table rows.
set centre_gap 50.0
if {$topology eq "north_row"} {
    set window_gap [expr {($core_width - 6 * $window_width - $centre_gap) / 6.0}]
    foreach inst $window_macros {
        lassign [bank_of $inst] bank index
        set slot [expr {3 * $bank + $index}]
        set x [expr {$core_left + $window_gap + $slot * ($window_width + $window_gap)}]
        if {$bank == 1} {
            set x [expr {$x - $window_gap + $centre_gap}]
        }
        place $inst $x [expr {$core_top - $window_height}] south
    }
    set band [expr {$core_height - $window_height - 2 * $halo - 2 * $table_height - $table_row_gap - $strip_height}]
} elseif {$topology eq "end_bays"} {
    set stack_top [expr {$core_bottom + $strip_height + 2 * $table_height + $table_row_gap}]
    set window_gap [expr {$stack_top - $core_bottom - 3 * $window_height}]
    foreach inst $window_macros {
        lassign [bank_of $inst] bank index
        set x [expr {$bank == 0 ? $core_left : $core_right - $window_width}]
        switch $index {
            0 { place $inst $x [expr {$stack_top - $window_height}] north }
            1 { place $inst $x [expr {$stack_top - 2 * $window_height}] south }
            2 { place $inst $x $core_bottom north }
        }
    }
    set band [expr {$core_top - $stack_top - $halo}]
} else {
    error "no floorplan for the topology $topology"
}

# Table rows
foreach inst $table_macros {
    lassign [bank_of $inst] bank index
    set x [expr {$table_left + $index * ($table_width + $table_gap)}]
    if {$bank == 1} {
        place $inst $x [expr {$core_bottom + $strip_height}] south
    } else {
        place $inst $x [expr {$core_bottom + $strip_height + $table_height + $table_row_gap}] north
    }
}

foreach inst [concat $window_macros $table_macros] {
    $inst setPlacementStatus FIRM
}

# HALOS AND CHANNELS
# Rows stop 10 um short of every macro edge that faces logic, and row pieces
# narrower than a channel are dropped.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $channel_limit

# Channels narrower than 40 um between macros, or between a macro and the core
# edge, are kept for routing.
set boxes {}
foreach inst [concat $window_macros $table_macros] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set channels {}
foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
        lassign $second bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$gap > 0 && $gap < $channel_limit && $high > $low} {
            lappend channels [list $ax1 $low $bx0 $high]
        }
        set gap [expr {$by0 - $ay1}]
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$gap > 0 && $gap < $channel_limit && $high > $low} {
            lappend channels [list $low $ay1 $high $by0]
        }
    }
    if {$ax0 - $core_left > 0 && $ax0 - $core_left < $channel_limit} {
        lappend channels [list $core_left $ay0 $ax0 $ay1]
    }
    if {$core_right - $ax1 > 0 && $core_right - $ax1 < $channel_limit} {
        lappend channels [list $ax1 $ay0 $core_right $ay1]
    }
    if {$ay0 - $core_bottom > 0 && $ay0 - $core_bottom < $channel_limit} {
        lappend channels [list $ax0 $core_bottom $ax1 $ay0]
    }
}
foreach channel $channels {
    create_blockage -region $channel
}

# PINS
# Samples and the core clock and reset enter north at the centre (through
# the centre gap of a north window row), LLRs leave south beside the east
# end of the table rows, and AHB, fabric clock and reset, JTAG and scan sit
# on the west edge. In end bays the LLRs leave through the east corridor,
# and the west pins stand beside the band, clear of the window stack.
set centre [expr {$die_width / 2.0}]
set centre_gap_left [expr {$centre - $centre_gap / 2.0 + 2.0}]
set centre_gap_right [expr {$centre + $centre_gap / 2.0 - 2.0}]
set sample_ports [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid s_axis_tready}]
set llr_ports [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid m_axis_tready}]
set west_ports [get_ports {fabric_clk fabric_rst_n ahb_* tck tms tdi tdo trst_n scan_en scan_in[*] scan_out[*]}]
place_pin -pin_name core_clk -layer Metal2 -location [list [expr {$centre - 0.24}] $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal2 -location [list [expr {$centre + 1.68}] $die_height] -force_to_die_boundary
if {$topology eq "north_row"} {
    set llr_left [expr {$table_right + 20.0}]
    set llr_right [expr {$llr_left + 200.0}]
    set west_region left:*
} else {
    set llr_left [expr {$table_right + 20.0}]
    set llr_right [expr {$core_right - $window_width - 20.0}]
    set west_region left:[format %.2f [expr {$stack_top + 2 * $halo}]]-[format %.2f [expr {$core_top - $halo}]]
}
# The pins of a released outline are the integrator's contract: each goes
# to its rectangle in the outline's pin table (flow/pins), which
# flow/pin_table.py wrote from the release 2.3 abstract. The regions above
# place the pins of an outline or topology that has no table.
set pin_table flow/pins/[outline_name].txt
if {[file exists $pin_table] && $topology eq [dict get $outline_rows [outline_name] topology]} {
    set placed 0
    set channel [open $pin_table]
    while {[gets $channel line] >= 0} {
        if {[regexp {^die (\S+) (\S+)$} $line -> width height]} {
            if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
                error "the die is $die_width x $die_height, the pin table's $width x $height"
            }
        } elseif {[regexp {^pin (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> pin layer x0 y0 x1 y1]} {
            if {[$block findBTerm $pin] eq "NULL"} {
                error "the pin table's $pin is no port of the netlist"
            }
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            incr placed
        }
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "[$bterm getName] has no rectangle in $pin_table"
        }
    }
    puts "FLOORPLAN $placed pins from $pin_table"
} else {
    set_io_pin_constraint -pin_names $sample_ports -region top:[format %.2f $centre_gap_left]-[format %.2f $centre_gap_right]
    set_io_pin_constraint -pin_names $llr_ports -region bottom:[format %.2f $llr_left]-[format %.2f $llr_right]
    set_io_pin_constraint -pin_names $west_ports -region $west_region
    place_pins -hor_layers Metal3 -ver_layers Metal2
}

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the one that holds
# the reset pins of the registers without a reset has over 4,000 loads. The
# placer buffered that net, and since a constant is never timed, its buffers
# came out with slews of 1.5 ns at the slow corner. Each load gets a tie cell
# of its own instead, which the placer puts beside it.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# REPORT
set core_area [expr {$core_width * $core_height}]
puts [format "FLOORPLAN cell_area %.0f macro_area %.0f" $cell_area $macro_area]
puts [format "FLOORPLAN die %.2f x %.2f core %.2f x %.2f aspect %.3f" $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "FLOORPLAN utilization %.1f%% band %.2f window_gap %.2f table_left %.2f table_row_gap %.2f channels %d" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $band $window_gap $table_left $table_row_gap [llength $channels]]

save_stage floorplan
write_def $build/floorplan.def
