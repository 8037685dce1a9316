set step $::env(TIMING_STEP)
set out $::env(TIMING_OUT)

proc fail {message} {
    puts "FAIL timing_abstract: $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}

proc read_lines {path} {
    require_file $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split [string trimright $text \n] \n]
}

# Early and late clock arrival at a pin, for the rising and the falling
# clock edge, counted from that edge
proc arrivals {clock pin} {
    set object [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
    with_output_to_variable text {report_arrival -digits 6 $object}
    set period [get_property [get_clocks $clock] period]
    set found {}
    foreach {mark edge transition offset} [list ^ rise r 0.0 v fall f [expr {$period / 2.0}]] {
        if {![regexp "\\($clock [string map {^ \\^} $mark]\\)\[^\\n\]*$transition (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            fail "no $edge arrival of $clock at $pin in: $text"
        }
        dict set found $edge [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
    return $found
}

# PORT GROUPS
# name, inputs, outputs. Scan enable is held low in func, so the scan group
# is timed through scan_in and scan_out only.
set groups {
    s_axis {s_axis_tdata[*] s_axis_tuser s_axis_tvalid} {s_axis_tready}
    m_axis {m_axis_tready} {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}
    ahb {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} {ahb_hreadyout ahb_hrdata[*] ahb_hresp}
    jtag {tms tdi} {tdo}
    resets {core_rst_n fabric_rst_n trst_n} {}
    scan {scan_in[*]} {scan_out[*]}
}

# The resets carry max_delay bounds and no hold check.
set untimed {resets,min}

# The worst clocked path of each group and side, and of each port. Two kinds
# of path are written apart and not compared, because a timing model has no
# arc that can carry them. A bound of set_max_delay that ends on an unclocked
# pin inside the block (the reset bypass muxes, which the func case analysis
# leaves as dead ends) has no clock to relate an arc to. A crossing bounded
# with -ignore_clock_latency (scan_in[1] into a fabric_clk flop of the
# compact outline) gets a setup arc that already subtracts the capture
# clock's latency inside the block, which the bound says to leave out, so
# the abstract comes out optimistic by that latency.
proc worst_path {direction ports side group channel} {
    set worst ""
    set paths [find_timing_paths -$direction $ports -path_delay $side \
        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set kind ""
        if {$end_clock eq ""} {
            set kind unclocked
        } elseif {$start_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
            set kind crossing
        }
        if {$kind ne ""} {
            if {$channel ne ""} {
                puts $channel [join [list $kind $group $side [format %.4f $slack] $start $end] \t]
            }
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    return $worst
}

proc group_slacks {channel} {
    foreach {group inputs outputs} $::groups {
        foreach side {max min} {
            set worst ""
            foreach {direction ports} [list from $inputs to $outputs] {
                if {![llength $ports]} {
                    continue
                }
                set found [worst_path $direction [get_ports $ports] $side $group $channel]
                if {$found ne "" && ($worst eq "" || [lindex $found 0] < [lindex $worst 0])} {
                    set worst $found
                }
                foreach port [get_ports $ports] {
                    set found [worst_path $direction $port $side $group ""]
                    set slack [expr {$found eq "" ? "none" : [format %.4f [lindex $found 0]]}]
                    puts $channel [join [list port $group $side [get_full_name $port] $slack] \t]
                }
            }
            if {$worst eq ""} {
                puts $channel [join [list slack $group $side none] \t]
            } else {
                puts $channel [join [list slack $group $side [format %.4f [lindex $worst 0]] {*}[lrange $worst 1 2]] \t]
            }
        }
    }
}

# FLAT TIMING
# The final with the corner's early and late extraction and the grade's SDC
# behind the built tree, as the views were written, but with the SDC's port
# drivers.
if {$step eq "flat"} {
    source flow/corners.tcl
    set corner $::env(CORNER_ONLY)
    foreach path [list $final/porrima.odb $final/porrima_$corner.spef $final/porrima_early_$corner.spef \
        $::env(SDC) $::env(TIMING_VIEW_SDC)] {
        require_file $path
    }
    read_db $final/porrima.odb
    source $platform/setRC.tcl
    read_spef -max $final/porrima_$corner.spef
    read_spef -min $final/porrima_early_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]

    file mkdir $out
    set channel [open $out/flat.tsv w]

    # The reference pins of this corner. The committed SDC was written in a
    # slow session, so at another corner the session picks other registers
    # (up to 0.032 ns later or earlier in the compact outline at the fast
    # corner). The views and the integration notes count every budget from
    # the committed SDC's registers, so its port delays replace the
    # session's. Both registers are written to the report.
    set named {}
    set budgets {}
    set kinds {}
    foreach line [read_lines $::env(TIMING_VIEW_SDC)] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\](.*)-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock options pin]} {
            dict set named $clock $pin 1
            dict set kinds [list $direction $clock [expr {[string match *-clock_fall* $options] ? "-clock_fall" : ""}]] 1
            lappend budgets $line
        }
    }
    if {![dict size $named]} {
        fail "$::env(TIMING_VIEW_SDC) has no port delay with a reference pin"
    }
    foreach kind [dict keys $kinds] {
        lassign $kind direction clock edge
        set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
        unset_${direction}_delay -clock $clock {*}$edge $ports
    }
    foreach line $budgets {
        eval $line
    }

    # The graph puts a port driver's delay on the wires behind the port, so
    # the clock port's arrival reads 0. Its delay is read from the line of
    # the port in a path launched by that clock edge, late on a setup path
    # and early on a hold path.
    proc port_driver_delay {clock edge side} {
        with_output_to_variable text {
            report_checks -path_delay $side -${edge}_from [get_clocks $clock] -format full_clock_expanded -digits 6
        }
        set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
        if {![regexp -line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+$mark\\s+$clock \\(in\\)\\s*\$" $text -> delay]} {
            fail "no $side path from the $edge edge of $clock shows its port"
        }
        return $delay
    }

    dict for {clock pins} $named {
        if {[dict size $pins] != 1} {
            fail "the committed SDC counts $clock from several pins: [dict keys $pins]"
        }
        set committed [lindex [dict keys $pins] 0]

        set options [at_mean_arrival $clock]
        set chosen [get_full_name [lindex $options [lsearch $options -reference_pin]+1]]
        puts $channel [join [list reference $clock $chosen $committed] \t]
        foreach {kind pin} [list latency $chosen committed $committed] {
            if {$kind eq "committed" && $pin eq $chosen} {
                continue
            }
            dict for {edge times} [arrivals $clock $pin] {
                puts $channel [join [list $kind $clock $edge {*}$times] \t]
            }
        }

        # The committed register and the port driver, for the integration
        # notes. Of the falling edges only tck's is given, since tms and tdi
        # are constrained on it.
        dict for {edge times} [arrivals $clock $committed] {
            if {$edge eq "fall" && $clock ne "tck"} {
                continue
            }
            puts $channel [join [list register $clock $edge {*}$times $committed] \t]
            puts $channel [join [list driver $clock $edge [port_driver_delay $clock $edge min] [port_driver_delay $clock $edge max]] \t]
        }
    }

    # A corner without a Liberty comparison gives its arrivals only.
    if {![info exists ::env(TIMING_ARRIVALS_ONLY)]} {
        group_slacks $channel
    }
    close $channel
    exit 0
}

# ABSTRACT TIMING
# The trial top with the block's Liberty view of the corner and the
# standard cells for the port drivers. The top's nets have no parasitics.
if {$step in {pin abstract}} {
    set corner $::env(CORNER_ONLY)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set constraints [expr {$step eq "pin" ? "top_clocks.sdc" : "top.sdc"}]
    require_file $::env(TIMING_LIBERTY)
    require_file $out/top.v
    require_file $out/$constraints
    define_corners $corner
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    read_liberty -corner $corner $::env(TIMING_LIBERTY)
    read_verilog $out/top.v
    link_design porrima_trial_timing
    read_sdc $out/$constraints
    set_propagated_clock [all_clocks]
}

# The top's clock at the block's pin, through its port driver into the
# model's pin capacitance
if {$step eq "pin"} {
    set channel [open $out/pins.tsv w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} {
            fail "$name has [llength $sources] sources in the top"
        }
        set pin u_porrima/[get_full_name [lindex $sources 0]]
        dict for {edge times} [arrivals $name $pin] {
            puts $channel [join [list pin $name $edge {*}$times] \t]
        }
    }
    close $channel
    exit 0
}

if {$step eq "abstract"} {
    set channel [open $out/abstract.tsv w]
    group_slacks $channel
    close $channel
    exit 0
}

# COMPARISON
# Setup and hold slack of each group in the trial top against the flat
# timing of the same corner and grade.
#
# The abstract fails where it is more optimistic than flat by more than
# 20 ps. The model's tables are interpolated at the top's transitions, which
# moved the released outline's inputs by up to 8 ps, the views' rebuild
# comparison accepts 1% on a table entry, which is 8 ps on the slowest
# output arc of about 0.8 ns, and the notes round their arrivals to 0.5 ps.
# More pessimism than the 0.25 ns setup uncertainty of core_clk fails too,
# since it would ask the top to close a margin that the block's sign-off
# never asked for. The abstract has no clock reconvergence credit
# at the outputs, so it is pessimistic there by up to 0.13 ns.
set tolerance 0.020
set gross 0.25

proc table {path kind} {
    set rows {}
    foreach line [read_lines $path] {
        set words [split $line \t]
        if {[lindex $words 0] eq "slack" && $kind eq "slack"} {
            dict set rows [lindex $words 1],[lindex $words 2] [lrange $words 3 end]
        }
        if {[lindex $words 0] eq "port" && $kind eq "port"} {
            dict set rows [lindex $words 3],[lindex $words 2] [lindex $words 4]
        }
    }
    if {![dict size $rows]} {
        fail "$path has no $kind rows"
    }
    return $rows
}

# Each port on its own as well, since a group's worst path can hide a port
# whose arc is off.
proc compare_ports {case flat abstract report} {
    set optimism {-1e9 -}
    set pessimism {-1e9 -}
    set compared 0
    dict for {key flat_slack} $flat {
        lassign [split $key ,] port side
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {![dict exists $abstract $key]} {
            lappend ::failures "$case $port $check: no port row in the abstract"
            continue
        }
        set abstract_slack [dict get $abstract $key]
        if {$flat_slack eq "none" || $abstract_slack eq "none"} {
            if {$flat_slack ne $abstract_slack} {
                lappend ::failures "$case $port $check: flat $flat_slack, abstract $abstract_slack"
            }
            continue
        }
        incr compared
        set difference [expr {$abstract_slack - $flat_slack}]
        if {$difference > [lindex $optimism 0]} {
            set optimism [list $difference "$port $check"]
        }
        if {-$difference > [lindex $pessimism 0]} {
            set pessimism [list [expr {-$difference}] "$port $check"]
        }
        if {$difference > $::tolerance} {
            lappend ::failures [format "%s %s %s: abstract %.4f ns more optimistic than flat (%s against %s)" \
                $case $port $check $difference $abstract_slack $flat_slack]
        } elseif {$difference < -$::gross} {
            lappend ::failures [format "%s %s %s: abstract %.4f ns more pessimistic than flat (%s against %s)" \
                $case $port $check [expr {-$difference}] $abstract_slack $flat_slack]
        }
    }
    if {!$compared} {
        lappend ::failures "$case: no port timed on both sides"
    }
    puts $report [format "  %d port slacks compared, most optimistic %+.4f ns (%s), most pessimistic %+.4f ns (%s)" \
        $compared [lindex $optimism 0] [lindex $optimism 1] [expr {-[lindex $pessimism 0]}] [lindex $pessimism 1]]
}

# The port patterns are written for get_ports, where [*] is a bus. In
# string match the brackets would be a character class, so they are escaped.
proc name_pattern {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

# Sign-off's figures from its own extraction and STA, one row an endpoint.
# An output port is an endpoint of its own, so its figure is exact. An input
# counts only where it starts the worst path to some endpoint, so its
# figure is an upper bound of the port's worst slack.
proc signoff_slacks {path} {
    set found {}
    foreach line [read_lines $path] {
        set words [split $line \t]
        if {[lindex $words 0] ne "slack"} {
            continue
        }
        lassign $words - side role port slack end start
        set slack [expr {$slack}]
        foreach {group inputs outputs} $::groups {
            set hit 0
            foreach pattern $inputs {
                if {[string match [name_pattern $pattern] $start]} { set hit 1 }
            }
            foreach pattern $outputs {
                if {$port && [string match [name_pattern $pattern] $end]} { set hit 1 }
            }
            if {$hit && (![dict exists $found $group,$side] || $slack < [dict get $found $group,$side])} {
                dict set found $group,$side $slack
            }
        }
    }
    return $found
}

# The figures of the integration notes, by clock, edge and corner: early,
# late and the bound of a comparison, which is the rounding of the notes'
# figure plus 1 ps
proc read_notes {path} {
    set figures {}
    foreach line [read_lines $path] {
        set words [split $line \t]
        switch [lindex $words 0] {
            register { dict set ::noted_registers [lindex $words 1] [lindex $words 2] }
            notes {
                lassign $words - clock edge corner early late decimals
                dict set figures $clock,$edge,$corner [list $early $late [expr {0.5 * pow(10.0, -$decimals) + 0.001}]]
            }
        }
    }
    if {![dict size $figures]} {
        fail "$path holds no figures of the integration notes"
    }
    return $figures
}

# The notes count the reference register from the clock's arrival at the
# block's pin as a top times it with the Liberty view, which is the trial
# top's. The flat analysis puts the port driver on the routed wire and the
# top on the view's lumped pin capacitance, and the two differ by up to
# 11 ps (core_clk of the compact outline). Counted from the flat driver,
# the notes would ask every top to add that much twice.
proc check_notes {case corner clock edge early late pin report} {
    if {![dict exists $::noted_registers $clock] || [dict get $::noted_registers $clock] ne $pin} {
        lappend ::failures "$case $clock: the notes do not name $pin as the reference register"
    }
    if {![dict exists $::top_pins $clock,$edge]} {
        lappend ::failures "$case: no arrival of the $edge edge of $clock at the trial top's block pin"
        return
    }
    if {![dict exists $::notes $clock,$edge,$corner]} {
        lappend ::failures "$case: the notes give no $edge edge of $clock at the $corner corner"
        return
    }
    lassign [dict get $::top_pins $clock,$edge] pin_early pin_late
    lassign [dict get $::drivers $clock,$edge] driver_early driver_late
    lassign [dict get $::notes $clock,$edge,$corner] noted_early noted_late bound
    dict set ::notes_compared $clock,$edge,$corner 1
    set from_pin [list [expr {$early - $pin_early}] [expr {$late - $pin_late}]]
    foreach kind {early late} noted [list $noted_early $noted_late] measured $from_pin {
        if {abs($noted - $measured) > $bound} {
            lappend ::failures [format "notes figure out of bound: %s %s %s edge %s arrival %.3f ns in the notes, %.4f ns flat (bound %.4f ns)" \
                $clock $corner $edge $kind $noted $measured $bound]
        }
    }
    puts $report [format "  %s %s edge from the block's pin to the reference register: early %.4f late %.4f ns, notes %.3f %.3f (pin %.4f %.4f in the top, %.4f %.4f flat)" \
        $clock $edge {*}$from_pin $noted_early $noted_late $pin_early $pin_late $driver_early $driver_late]
}

proc flat_rows {case corner folder report} {
    set ::top_pins {}
    if {[file isfile $folder/pins.tsv]} {
        foreach line [read_lines $folder/pins.tsv] {
            set words [split $line \t]
            dict set ::top_pins [lindex $words 1],[lindex $words 2] [lrange $words 3 4]
        }
    }
    set ::drivers {}
    foreach line [read_lines $folder/flat.tsv] {
        set words [split $line \t]
        if {[lindex $words 0] eq "driver"} {
            dict set ::drivers [lindex $words 1],[lindex $words 2] [lrange $words 3 4]
        }
    }
    set registers 0
    foreach line [read_lines $folder/flat.tsv] {
        set words [split $line \t]
        switch [lindex $words 0] {
            reference {
                lassign $words - clock chosen committed
                if {$chosen eq $committed} {
                    puts $report "  $clock counts from $chosen, as the committed SDC"
                } else {
                    puts $report "  $clock counts from $chosen at this corner, the committed SDC from $committed"
                }
            }
            register {
                check_notes $case $corner {*}[lrange $words 1 5] $report
                incr registers
            }
            latency { puts $report [format "  %s %s edge at the reference pin: early %.4f late %.4f ns" {*}[lrange $words 1 4]] }
            committed { puts $report [format "  %s %s edge at the committed SDC's pin: early %.4f late %.4f ns" {*}[lrange $words 1 4]] }
            crossing { puts $report "  flat crossing, not compared: [join [lrange $words 1 end] { }]" }
            unclocked { puts $report "  flat unclocked bound, not compared: [join [lrange $words 1 end] { }]" }
        }
    }
    if {!$registers} {
        lappend ::failures "$case: $folder/flat.tsv has no arrival at a reference register"
    }
}

if {$step eq "compare"} {
    set failures {}
    set noted_registers {}
    set notes_compared {}
    set notes [read_notes $out/notes.tsv]
    set report [open $out/report.txt w]
    set heading [format "%-9s %-8s %-6s %9s %9s %8s %9s %9s %8s %9s %9s" case corner group \
        "flat su" "abst su" "diff su" "flat ho" "abst ho" "diff ho" "s/o su" "s/o ho"]
    puts $report $heading
    puts $report [string repeat - [string length $heading]]
    foreach case $::env(TIMING_CASES) {
        lassign [split $case :] grade corner
        set folder $out/${grade}_$corner
        set flat [table $folder/flat.tsv slack]
        set abstract [table $folder/abstract.tsv slack]
        set signoff {}
        set signoff_note "no sign-off run"
        if {[info exists ::env(TIMING_SIGNOFF_$grade)] && $::env(TIMING_SIGNOFF_$grade) ne ""} {
            set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
            set facts $::env(TIMING_SIGNOFF_$grade)/timing/func/[dict get $corner_names $corner]/sta.tsv
            if {[file isfile $facts]} {
                set signoff [signoff_slacks $facts]
                set signoff_note $facts
            }
        }
        foreach {group inputs outputs} $groups {
            set cells {}
            foreach side {max min} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                foreach {label rows} [list flat $flat abstract $abstract] {
                    if {![dict exists $rows $group,$side]} {
                        fail "$folder/$label.tsv has no $check row of $group"
                    }
                }
                set flat_slack [lindex [dict get $flat $group,$side] 0]
                set abstract_slack [lindex [dict get $abstract $group,$side] 0]
                set signoff_slack [expr {[dict exists $signoff $group,$side] ? [format %.4f [dict get $signoff $group,$side]] : "-"}]
                if {$flat_slack eq "none" || $abstract_slack eq "none"} {
                    if {"$group,$side" in $untimed && $flat_slack eq "none" && $abstract_slack eq "none"} {
                        lappend cells - - - $signoff_slack
                        continue
                    }
                    lappend failures "$grade $corner $group $check: flat $flat_slack, abstract $abstract_slack"
                    lappend cells $flat_slack $abstract_slack ? $signoff_slack
                    continue
                }
                set difference [expr {$abstract_slack - $flat_slack}]
                if {$difference > $tolerance} {
                    lappend failures [format "%s %s %s %s: abstract %.4f ns more optimistic than flat (%s against %s; flat path %s to %s)" \
                        $grade $corner $group $check $difference $abstract_slack $flat_slack {*}[lrange [dict get $flat $group,$side] 1 2]]
                } elseif {$difference < -$gross} {
                    lappend failures [format "%s %s %s %s: abstract %.4f ns more pessimistic than flat (%s against %s)" \
                        $grade $corner $group $check [expr {-$difference}] $abstract_slack $flat_slack]
                }
                lappend cells $flat_slack $abstract_slack [format %+.4f $difference] $signoff_slack
            }
            lassign $cells flat_setup abstract_setup setup_difference signoff_setup flat_hold abstract_hold hold_difference signoff_hold
            puts $report [format "%-9s %-8s %-6s %9s %9s %8s %9s %9s %8s %9s %9s" $grade $corner $group \
                $flat_setup $abstract_setup $setup_difference $flat_hold $abstract_hold $hold_difference $signoff_setup $signoff_hold]
        }
        compare_ports "$grade $corner" [table $folder/flat.tsv port] [table $folder/abstract.tsv port] $report
        puts $report "  sign-off figures: $signoff_note"
        flat_rows "$grade $corner" $corner $folder $report
        foreach line [read_lines $folder/abstract.tsv] {
            set words [split $line \t]
            if {[lindex $words 0] in {crossing unclocked}} {
                puts $report "  abstract [lindex $words 0], not compared: [join [lrange $words 1 end] { }]"
            }
        }
    }
    # Corners timed flat for the notes only
    foreach case $::env(TIMING_ARRIVAL_CASES) {
        lassign [split $case :] grade corner
        puts $report [format "%-9s %-8s arrivals only, no abstract" $grade $corner]
        flat_rows "$grade $corner" $corner $out/${grade}_$corner $report
    }
    dict for {key figures} $notes {
        if {![dict exists $notes_compared $key]} {
            lappend failures "the notes' figures of [join [split $key ,] { }] were not compared with flat"
        }
    }

    puts $report ""
    puts $report "tolerance: fail where the abstract is more optimistic than flat by over $tolerance ns, or more pessimistic by over $gross ns"
    puts $report "notes: fail where an arrival at a reference register differs from flat by over its rounding plus 1 ps (0.0015 ns at three decimals)"
    if {[llength $failures]} {
        foreach failure $failures {
            puts $report "FAIL $failure"
        }
        set verdict "FAIL timing_abstract: [llength $failures] comparisons out of tolerance, first: [lindex $failures 0]"
    } else {
        set verdict "PASS timing_abstract: [llength $::env(TIMING_CASES)] cases, every group and port within tolerance, [dict size $notes] clock rows of the notes within their bound"
    }
    puts $report $verdict
    close $report
    puts [exec cat $out/report.txt]
    exit [expr {[llength $failures] ? 1 : 0}]
}

fail "unknown step $step"
