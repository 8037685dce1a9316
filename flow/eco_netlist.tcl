source flow/corners.tcl
read_db $final/porrima.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK_DIR)
source $work/terms.tcl

# The database keeps the escapes of bus bits in names, and the terms come
# without them.
proc plain {name} {
    string map {\\ {}} $name
}
foreach net [$block getNets] {
    set net_by_name([plain [$net getName]]) $net
}

# Nets wired on Via4 or above are never taken, since the ECO leaves those
# layers as they are and a changed net is routed again.
foreach name $eco_upper_wired {
    set upper_wired($name) 1
}
proc routable {net} {
    expr {![info exists ::upper_wired([plain [$net getName]])]}
}

# QUERIES
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc mean_place {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

proc net_of {name} {
    if {![info exists ::net_by_name($name)]} {
        error "ECO no net $name"
    }
    return $::net_by_name($name)
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc place_of_net {net} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    }
    centre [$iterm getInst]
}

proc tie_net {net} {
    set iterm [driver $net]
    expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"}
}

proc register_output {name} {
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain [$inst getName]]] == 0} {
            return [[$inst findITerm Q] getNet]
        }
    }
    error "ECO no register $name"
}

# Of the nets that carry a term and leave room for more loads under the
# cells' fanout limit of eight, the one with the strongest driver, and of
# those the nearest to a place.
proc drive_strength {net} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> strength]} {
        return 1
    }
    return $strength
}

proc term_net {term place {added 1}} {
    set best ""
    foreach name $::eco_term($term) {
        if {![info exists ::net_by_name($name)]} {
            error "ECO no net $name"
        }
        set net $::net_by_name($name)
        if {[llength [$net getBTerms]] > 0 || ![routable $net]} {
            continue
        }
        if {[load_count $net] + $added > 8} {
            continue
        }
        set rank [list [expr {-[drive_strength $net]}] [distance [place_of_net $net] $place]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
            ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
            set best $net
            set best_rank $rank
        }
    }
    if {$best eq ""} {
        error "ECO no net for $term has room for $added more loads"
    }
    return $best
}

# SPARES
# A spare is a cell whose every input is on a tie-low net and whose output
# drives nothing.
proc free_spares {master_name} {
    set spares {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || ![tie_net $net]} {
                    set free 0
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [load_count $net] > 0} {
                set free 0
            }
        }
        if {$free && ![info exists ::taken([$inst getName])]} {
            lappend spares $inst
        }
    }
    return $spares
}

proc tile_of {inst} {
    lassign [centre $inst] x y
    set core [$::block getCoreArea]
    list [expr {int(floor(($x - [$core xMin] / double($::dbu)) / 200.0))}] \
        [expr {int(floor(($y - [$core yMin] / double($::dbu)) / 200.0))}]
}

# EDITS
# Every net whose pins change is listed, and its wiring is removed so that
# the router draws it again.
set changed_nets {}
set change_rows {}
set change_pins {}

proc touch {net} {
    if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
        lappend ::changed_nets [$net getName]
        set ::base_loads([$net getName]) [load_count $net]
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc record {inst kind function pins} {
    set name [plain [$inst getName]]
    foreach {pin net} $pins {
        dict lappend ::change_pins $name "$pin=[plain [$net getName]]"
    }
    if {[dict exists $::change_rows $name]} {
        return
    }
    lassign [expr {$kind eq "spare" ? [tile_of $inst] : {{} {}}}] column row
    dict set ::change_rows $name [list $name [[$inst getMaster] getName] $kind $column $row $function]
}

proc base_pin {iterm net function} {
    move_pin $iterm $net
    record [$iterm getInst] base $function [list [[$iterm getMTerm] getName] $net]
}

# CONE
# The change draws on the spares nearest to the middle of the pins that it
# joins: the address-phase terms and the AHB response ports.
set hreadyout_buffer [[driver [$block findNet ahb_hreadyout]] getInst]
set hresp_buffer [[driver [$block findNet ahb_hresp]] getInst]
set hrdata_buffer [[driver [$block findNet {ahb_hrdata[0]}]] getInst]
set places [list [centre $hreadyout_buffer] [centre $hresp_buffer]]
foreach term {word_bit_0 word_bit_3 word_7_4_zero word_9_8_zero valid_n read_word_zero_n} {
    lappend places [place_of_net [net_of [lindex $eco_term($term) 0]]]
}
set cone [mean_place $places]
puts "ECO cone centre $cone"

set hold_n [[$hreadyout_buffer findITerm A] getNet]
if {[lsearch -exact $eco_term(hold_n) [plain [$hold_n getName]]] < 0} {
    error "ECO the ahb_hreadyout buffer is not driven by the hold term"
}
set read_data_0 [[$hrdata_buffer findITerm A] getNet]

# GATES
# Each gate is a spare master, its function, its inputs (a term of the base
# netlist, a net, or another gate's output) and the base pins that its
# output drives. Inputs left out stay on the tie. A mux with its second
# input left on the tie gives A AND NOT S, and one with its select and
# second input on one net gives A OR S.
set gates {}
proc gate {name master function inputs {consumers {}}} {
    lappend ::gates $name
    set ::gate_master($name) $master
    set ::gate_function($name) $function
    set ::gate_inputs($name) $inputs
    set ::gate_consumers($name) $consumers
}

# Unmapped word decode: a word is mapped when its bits 9 to 4 are zero
# and its low nibble is 0, 4 to 6 or 8 to 11. Below 8 that is bits 1 and 0
# both clear with bit 2 clear, or not both set with bit 2 set, which a mux
# on bit 2 selects. The base net of word 0 is wired on Metal5 and can't be
# routed again.
gate low_both_n sg13g2_nand2_2 "word bits 1 and 0 both set inverted" {A {term word_bit_0} B {term word_bit_1}}
gate low_any_n sg13g2_nor2_2 "word bits 1 and 0 both clear" {A {term word_bit_0} B {term word_bit_1}}
gate low_three sg13g2_mux2_1 "low nibble below 8 mapped" {A0 {gate low_any_n} A1 {gate low_both_n} S {term word_bit_2}}
gate low_four sg13g2_mux2_1 "low nibble mapped" {A0 {gate low_three} A1 {term word_3_set_2_clear} S {term word_bit_3}}
gate low_mapped_n sg13g2_nand2_2 "bits 9 and 8 clear and low nibble mapped inverted" \
    {A {term word_9_8_zero} B {gate low_four}}
gate high_set sg13g2_inv_2 "word bits 7 to 4 not all clear" {A {term word_7_4_zero}}
gate mapped sg13g2_nor2_2 "mapped word" {A {gate high_set} B {gate low_mapped_n}}

# Unmapped transfer: valid, out of reset and unmapped
gate fabric_reset sg13g2_inv_2 "internal fabric reset asserted" {A {term reset_n}}
gate valid_released sg13g2_nor2_2 "valid transfer out of reset" {A {term valid_n} B {gate fabric_reset}}
gate valid_released_n sg13g2_inv_2 "valid transfer out of reset inverted" {A {gate valid_released}}
gate unmapped sg13g2_nor2_2 "unmapped transfer" {A {gate valid_released_n} B {gate mapped}}

# Error response, with the second-cycle register
gate error_second sg13g2_sdfrbpq_1 "second ERROR cycle register" {D {gate error_first}}
gate error_first sg13g2_mux2_1 "first ERROR cycle" {A0 {gate unmapped} S {gate error_second}}
gate hresp sg13g2_mux2_1 "ahb_hresp" {A0 {gate unmapped} A1 {gate error_second} S {gate error_second}} \
    [list [$hresp_buffer findITerm A] "ahb_hresp output buffer"]
gate hreadyout sg13g2_mux2_1 "ahb_hreadyout" [list A0 [list net $hold_n] S {gate error_first}] \
    [list [$hreadyout_buffer findITerm A] "ahb_hreadyout output buffer"]

# ID register bit 0: read data bit 0 is zero for word 0 in the base, so
# the read of word 0 is added to it on the output buffer's input.
gate read_data_0_n sg13g2_inv_2 "read data bit 0 inverted" [list A [list net $read_data_0]]
gate read_bit_0 sg13g2_nand2_2 "ID register bit 0" {A {gate read_data_0_n} B {term read_word_zero_n}} \
    [list [$hrdata_buffer findITerm A] "ahb_hrdata bit 0 output buffer"]

# TERMS
# Each term net is chosen once, with room for all the gates that use it.
foreach name $gates {
    foreach {pin source} $gate_inputs($name) {
        if {[lindex $source 0] eq "term"} {
            dict incr term_uses [lindex $source 1]
        }
    }
}
dict for {term uses} $term_uses {
    set term_choice($term) [term_net $term $cone $uses]
    puts "ECO term $term on [$term_choice($term) getName] ([drive_strength $term_choice($term)] drive, $uses loads added)"
}
proc source_net {source} {
    switch [lindex $source 0] {
        term {return $::term_choice([lindex $source 1])}
        net {return [lindex $source 1]}
    }
    return ""
}

# GROUPS
# The change takes five NOR2 gates and five muxes, one of each a group, so
# it draws on the five tiles nearest the cone whose groups are still whole.
set group_count 5
set tiles {}
foreach inst [free_spares sg13g2_nand2_2] {
    set tile [tile_of $inst]
    set whole 1
    foreach master_name {sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_sdfrbpq_1} {
        set found 0
        foreach other [free_spares $master_name] {
            if {[tile_of $other] eq $tile} {
                set found 1
            }
        }
        set whole [expr {$whole && $found}]
    }
    if {$whole} {
        lappend tiles [list [distance [centre $inst] $cone] $tile]
    }
}
set groups {}
foreach entry [lrange [lsort -real -index 0 $tiles] 0 [expr {$group_count - 1}]] {
    lappend groups [lindex $entry 1]
}
puts "ECO groups in tiles $groups"

# REGISTER PINS
# REGISTER CLOCK
# The register's clock comes from the fabric leaf nearest the cone whose
# buffer has fewer than eight sinks. A fabric leaf is a clock net whose
# tree starts at the test clock mux of the fabric clock, as for every AHB
# register. The leaf joins the assignment below with a heavy weight, since
# its 200 ps transition limit is the tightest on the change: a first layout
# with the flop 200 um from a leaf of seven sinks read 204 ps.
proc clock_root {net} {
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return NULL
        }
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] &&
            ![string match "sg13g2_inv_*" [[$inst getMaster] getName]] || $input eq "NULL"} {
            return $inst
        }
        set net [$input getNet]
    }
}

set fabric_root [clock_root [[[[driver [register_output u_ahb.phase_word\[0\]]] getInst] findITerm CLK] getNet]]
puts "ECO fabric clock root [$fabric_root getName]"
set fabric_leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [tie_net [$clock_pin getNet]]} {
        continue
    }
    set net [$clock_pin getNet]
    if {![info exists leaf_root([$net getName])]} {
        set leaf_root([$net getName]) [expr {[clock_root $net] eq $fabric_root}]
        if {$leaf_root([$net getName])} {
            lappend fabric_leaves $net
        }
    }
}
set leaf ""
foreach net $fabric_leaves {
    if {[load_count $net] >= 8 || ![routable $net]} {
        continue
    }
    set length [distance [place_of_net $net] $cone]
    if {$leaf eq "" || $length < $leaf_length} {
        set leaf $net
        set leaf_length $length
    }
}
if {$leaf eq ""} {
    error "ECO no fabric clock leaf with a free load"
}

lappend gate_inputs(error_second) CLK [list net $leaf]
puts "ECO register clock from [$leaf getName] ([load_count $leaf] sinks)"

# ASSIGNMENT
# Gates go to spares of their master in those groups so that the sum over
# the nets they join of the half perimeter, weighted by the inverse of the
# driver's strength, is least. A first assignment by nearest spare is
# improved one master at a time by trying every arrangement.
foreach name $gates {
    lappend gates_of($gate_master($name)) $name
}
foreach master_name [array names gates_of] {
    set cells($master_name) {}
    foreach inst [free_spares $master_name] {
        if {[lsearch -exact $groups [tile_of $inst]] >= 0} {
            lappend cells($master_name) $inst
        }
    }
    if {[llength $cells($master_name)] < [llength $gates_of($master_name)]} {
        error "ECO [llength $gates_of($master_name)] $master_name needed, [llength $cells($master_name)] free in the groups"
    }
}

# Fixed points of each term net: its driver and its present loads
proc fixed_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
    }
    return $points
}
foreach name $gates {
    foreach {pin source} $gate_inputs($name) {
        set net [source_net $source]
        if {$net ne "" && ![info exists net_points([$net getName])]} {
            set net_points([$net getName]) [fixed_points $net]
            set net_weight([$net getName]) [expr {1.0 / [drive_strength $net]}]
        }
    }
}
foreach name $gates {
    regexp {_(\d+)$} $gate_master($name) -> strength
    set gate_weight($name) [expr {1.0 / $strength}]
}
set net_weight([$leaf getName]) 4.0

proc half_perimeter {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc assignment_cost {} {
    array set points [array get ::net_points]
    foreach name $::gates {
        set here [centre $::assigned($name)]
        set output_points($name) [list $here]
        foreach {iterm function} $::gate_consumers($name) {
            lappend output_points($name) [centre [$iterm getInst]]
        }
    }
    foreach name $::gates {
        set here [centre $::assigned($name)]
        foreach {pin source} $::gate_inputs($name) {
            if {[lindex $source 0] eq "gate"} {
                lappend output_points([lindex $source 1]) $here
            } else {
                lappend points([[source_net $source] getName]) $here
            }
        }
    }
    set cost 0.0
    foreach name $::gates {
        set cost [expr {$cost + $::gate_weight($name) * [half_perimeter $output_points($name)]}]
    }
    foreach net_name [array names points] {
        set cost [expr {$cost + $::net_weight($net_name) * [half_perimeter $points($net_name)]}]
    }
    return $cost
}

proc permutations {items count} {
    if {$count == 0} {
        return [list {}]
    }
    set result {}
    foreach item $items {
        set rest [lsearch -all -inline -not -exact $items $item]
        foreach tail [permutations $rest [expr {$count - 1}]] {
            lappend result [concat [list $item] $tail]
        }
    }
    return $result
}

foreach master_name [array names gates_of] {
    foreach name $gates_of($master_name) cell [lrange $cells($master_name) 0 end] {
        if {$name ne ""} {
            set assigned($name) $cell
        }
    }
}
array set current [array get assigned]
set cost [assignment_cost]
puts "ECO assignment cost at the start [format %.0f $cost]"
for {set round 0} {$round < 10} {incr round} {
    set improved 0
    foreach master_name [lsort [array names gates_of]] {
        set best_cost $cost
        set best ""
        foreach arrangement [permutations $cells($master_name) [llength $gates_of($master_name)]] {
            foreach name $gates_of($master_name) cell $arrangement {
                set assigned($name) $cell
            }
            set trial [assignment_cost]
            if {$trial < $best_cost - 1e-6} {
                set best_cost $trial
                set best $arrangement
            }
        }
        if {$best ne ""} {
            set arrangement $best
            set cost $best_cost
            set improved 1
        } else {
            set arrangement [lmap name $gates_of($master_name) {set current($name)}]
        }
        foreach name $gates_of($master_name) cell $arrangement {
            set assigned($name) $cell
            set current($name) $cell
        }
    }
    if {!$improved} {
        break
    }
}
puts "ECO assignment cost after [expr {$round + 1}] rounds [format %.0f $cost]"

# CONNECTIONS
foreach name $gates {
    set inst $assigned($name)
    set ::taken([$inst getName]) 1
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output_name [expr {$name eq "error_second" ? "u_ahb.error_second" : "eco_$name"}]
            set gate_net($name) [new_net $output_name]
            move_pin $iterm $gate_net($name)
        }
    }
}
foreach name $gates {
    set inst $assigned($name)
    set pins {}
    foreach {pin source} $gate_inputs($name) {
        set net [expr {[lindex $source 0] eq "gate" ? $gate_net([lindex $source 1]) : [source_net $source]}]
        move_pin [$inst findITerm $pin] $net
        lappend pins $pin $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [[$iterm getMTerm] getName] $gate_net($name)
        }
    }
    set gate_pins($name) $pins
    foreach {iterm function} $gate_consumers($name) {
        base_pin $iterm $gate_net($name) $function
    }
    puts "ECO [$inst getName] ($gate_function($name)) at [centre $inst] tile [tile_of $inst]"
}
set flop $assigned(error_second)
set flop_place [centre $flop]
set error_first $gate_net(error_first)
set error_second $gate_net(error_second)

# Scan enable from the nearest tree net with a free load
set scan_enable ""
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [tie_net [$pin getNet]]} {
        continue
    }
    set net [$pin getNet]
    if {[load_count $net] >= 8 || ![routable $net]} {
        continue
    }
    set length [distance [place_of_net $net] $flop_place]
    if {$scan_enable eq "" || $length < $scan_enable_length} {
        set scan_enable $net
        set scan_enable_length $length
    }
}

# The chain link nearest the flop between two fabric registers takes it
# in: the earlier register's output feeds its scan input, and its output
# feeds the later register's scan input. Synchronizer stages are passed
# over, so that none of them gains a scan neighbour.
set link ""
foreach net $fabric_leaves {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "*_stage*" [$inst getName]]} {
            continue
        }
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [tie_net [$scan_in getNet]]} {
            continue
        }
        set source [driver [$scan_in getNet]]
        if {$source eq "NULL" || ![routable [$scan_in getNet]]} {
            continue
        }
        if {[string match "*_stage*" [[$source getInst] getName]]} {
            continue
        }
        set source_clock [[$source getInst] findITerm CLK]
        if {$source_clock eq "NULL" || [lsearch -exact $fabric_leaves [$source_clock getNet]] < 0} {
            continue
        }
        set length [distance [centre $inst] $flop_place]
        if {$link eq "" || $length < $link_length} {
            set link $scan_in
            set link_length $length
        }
    }
}
if {$link eq ""} {
    error "ECO no scan link between two fabric registers"
}
set chain_net [$link getNet]

set flop_pins [list RESET_B [term_net reset_n $flop_place] SCE $scan_enable SCD $chain_net]
foreach {pin net} $flop_pins {
    move_pin [$flop findITerm $pin] $net
}
lappend gate_pins(error_second) {*}$flop_pins
foreach name $gates {
    record $assigned($name) spare $gate_function($name) $gate_pins($name)
}
puts "ECO [$flop getName] (second ERROR cycle) at $flop_place tile [tile_of $flop]"
puts "ECO leaf [$leaf getName] scan enable [$scan_enable getName] link [[$link getInst] getName] net [$chain_net getName]"
base_pin $link $error_second "scan chain link after the new register"

# IDCODE VERSION
# The capture term of the one bits moves from bit 28 to bit 29 by trading
# the two bits' AND-OR gates, which needs no spare: each gate takes the
# other bit's register inputs and feeds the other bit's inverter.
set bits {}
foreach bit {28 29 30} {
    dict set bits $bit [register_output "u_tap.dr_shift\[$bit\]"]
}
proc next_state_gate {register} {
    set d_net [[$register findITerm D] getNet]
    set inverter [[driver $d_net] getInst]
    list $inverter [[driver [[$inverter findITerm A] getNet]] getInst]
}
foreach bit {28 29} {
    set register [[driver [dict get $bits $bit]] getInst]
    lassign [next_state_gate $register] inverter($bit) gate($bit)
}
if {[$gate(28) findITerm C1] eq "NULL" || [$gate(29) findITerm C1] ne "NULL"} {
    error "ECO the IDCODE bits 28 and 29 are not built as expected"
}
set swaps {}
foreach iterm [$gate(29) getITerms] {
    if {[$iterm getNet] eq [dict get $bits 29]} {
        lappend swaps $iterm [dict get $bits 28]
    } elseif {[$iterm getNet] eq [dict get $bits 30]} {
        lappend swaps $iterm [dict get $bits 29]
    }
}
foreach iterm [$gate(28) getITerms] {
    if {[$iterm getNet] eq [dict get $bits 28]} {
        lappend swaps $iterm [dict get $bits 29]
    } elseif {[$iterm getNet] eq [dict get $bits 29]} {
        lappend swaps $iterm [dict get $bits 30]
    }
}
if {[llength $swaps] != 8} {
    error "ECO the IDCODE gates have [expr {[llength $swaps] / 2}] register inputs, not 4"
}
set output_28 [[$inverter(28) findITerm A] getNet]
set output_29 [[$inverter(29) findITerm A] getNet]
lappend swaps [$inverter(28) findITerm A] $output_29 [$inverter(29) findITerm A] $output_28
foreach {iterm net} $swaps {
    base_pin $iterm $net "IDCODE bits 28 and 29"
}

# FANOUT AND LAYERS
foreach name $changed_nets {
    set net [$block findNet $name]
    if {![routable $net]} {
        error "ECO net $name is wired on Via4 or above"
    }
    if {[load_count $net] > 8 && [load_count $net] > $base_loads($name)} {
        error "ECO net $name has [load_count $net] loads"
    }
}

# WIRING
# The wiring of every changed net is removed, to be drawn again on Metal1
# to Metal4 by the routing stage.
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# OUTPUTS
write_db $work/edited.odb
write_def $work/edited.def
write_verilog -remove_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} \
    $work/edited.v
set out [open $work/changed_nets.txt w]
puts $out [join $changed_nets "\n"]
close $out
set out [open $work/change_list.csv w]
puts $out "# Generated by the revision B ECO from the release 1.1 final; do not edit"
puts $out "instance,master,kind,tile_column,tile_row,function,connections"
dict for {name row} $change_rows {
    puts $out [join [concat $row [list [join [dict get $change_pins $name] " "]]] ","]
}
close $out
puts "ECO [dict size $change_rows] cells changed, [llength $changed_nets] nets changed"
