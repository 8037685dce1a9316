source [file join [file dirname [info script]] common.tcl]
package require csv

set option [options {def build/final/porrima.def out build/checks/tiles tile_um 200 spare_prefix spare_ change_list {}}]
set def [dict get $option def]
set out [dict get $option out]
set prefix [dict get $option spare_prefix]
require_file $def
file mkdir $out
foreach name {tiles.txt spare_map.csv summary.txt spare_pins.txt spares.txt base_cells.txt} {
    file delete $out/$name
}

# CHANGE LIST
# Rows by instance, with the pins that the change moved. Without a change
# list every spare cell must still be free.
set change_list [dict get $option change_list]
set changes {}
if {$change_list ne ""} {
    require_file $change_list
    set header {instance master kind tile_column tile_row function connections}
    set header_seen 0
    foreach line [split [read_text $change_list] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set fields [csv::split $line]
        if {!$header_seen} {
            if {$fields ne $header} {
                fail "$change_list: the header '$line' is not '[join $header ,]'"
            }
            set header_seen 1
            continue
        }
        if {[llength $fields] != [llength $header]} {
            fail "$change_list: can't read the row '$line'"
        }
        lassign $fields instance master kind column row function connections
        if {[dict exists $changes $instance]} {
            fail "$change_list lists $instance twice"
        }
        if {$kind ni {spare base}} {
            fail "$change_list: $instance is of kind '$kind', neither spare nor base"
        }
        set pins {}
        foreach connection [regexp -all -inline {\S+} $connections] {
            if {![regexp {^(\w+)=(\S+)$} $connection -> pin net] || [dict exists $pins $pin]} {
                fail "$change_list: can't read the connection '$connection' of $instance"
            }
            dict set pins $pin $net
        }
        dict set changes $instance [dict create master $master kind $kind tile "$column,$row" function $function pins $pins]
    }
    if {!$header_seen} {
        fail "$change_list has no header line"
    }
}
set handle [open $out/base_cells.txt w]
dict for {instance change} $changes {
    if {[dict get $change kind] eq "base"} {
        puts $handle $instance
    }
}
close $handle

# LAYOUT
set env(CHECK_DEF) $def
set env(CHECK_OUT) $out
set env(CHECK_TILE_UM) [dict get $option tile_um]
set env(CHECK_SPARE_PREFIX) $prefix
set env(CHECK_BASE_CELLS) $out/base_cells.txt
set error [run_tool [list {*}[tool_command LAYOUT_SHELL] checks/tile_counts.tcl] $out/tiles.log 900]
if {$error ne ""} {
    fail "tile count $error"
}
foreach name {tiles.txt spare_map.csv summary.txt spare_pins.txt} {
    require_file $out/$name
}

# GROUPS
set summary [string trim [read_text $out/summary.txt]]
if {![regexp {^tiles (\d+) with_rows (\d+) faults (\d+) spares (\d+) group_um2 (\S+)$} $summary -> tiles with_rows faults spares group]} {
    fail "can't read the tile summary '$summary'"
}
if {$faults > 0} {
    set shown 0
    foreach line [split [read_text $out/tiles.txt] \n] {
        if {[regexp {no spare group|no decap} $line] && [incr shown] <= 20} {
            puts $line
        }
    }
    fail "$faults of $with_rows tiles with free rows lack a spare group or decap (table $out/tiles.txt)"
}

# SPARE USE
# A spare cell is in use once a pin has left the tile's tie-low net, or its
# output drives a net. Its row in the change list must give exactly those
# pins. A base cell in the change list must have each listed pin on the
# listed net.
set cells {}
foreach line [split [string trim [read_text $out/spare_pins.txt]] \n] {
    if {[regexp {^cell (\S+) (\S+) (spare|base)$} $line -> name master kind]} {
        dict set cells $name [dict create master $master kind $kind pins {} directions {}]
    } elseif {[regexp {^pin (\S+) (\w+) (input|output) (\S+)$} $line -> name pin direction net] && [dict exists $cells $name]} {
        dict set cells $name pins $pin $net
        dict set cells $name directions $pin $direction
    } else {
        fail "can't read the line '$line' of $out/spare_pins.txt"
    }
}

proc connection_text {pins} {
    join [lmap {pin net} [lsort -stride 2 -index 0 $pins] {string cat $pin = $net}] " "
}

set problems {}
set used_roles {}
set free_cells {}
set used_count 0
set free_count 0
dict for {name cell} $cells {
    if {[dict get $cell kind] ne "spare"} {
        continue
    }
    if {![regexp "^[string map {. \\.} $prefix](\\d+)_(\\d+)_(\\w+)\$" $name -> column row role]} {
        lappend problems "spare cell $name names no tile"
        continue
    }
    set tie $prefix${column}_${row}_low
    set moved {}
    dict for {pin net} [dict get $cell pins] {
        set direction [dict get $cell directions $pin]
        if {($direction eq "input" || $role eq "tie") && $net ne $tie} {
            dict set moved $pin $net
        } elseif {$direction eq "output" && $role ne "tie" && $net ne "-"} {
            dict set moved $pin $net
        }
    }
    if {[dict exists $changes $name]} {
        set change [dict get $changes $name]
        if {[dict get $change kind] ne "spare"} {
            lappend problems "$name is a spare cell, listed as [dict get $change kind]"
        } elseif {[dict get $change master] ne [dict get $cell master]} {
            lappend problems "$name is a [dict get $cell master], listed as [dict get $change master]"
        } elseif {[dict get $change tile] ne "$column,$row"} {
            lappend problems "$name lies in tile $column,$row, listed in tile [dict get $change tile]"
        } elseif {[dict size $moved] == 0} {
            lappend problems "$name is listed, but every input is still on $tie"
        } elseif {[connection_text $moved] ne [connection_text [dict get $change pins]]} {
            lappend problems "$name connects [connection_text $moved], the change list gives [connection_text [dict get $change pins]]"
        }
    } elseif {[dict size $moved] > 0} {
        lappend problems "spare $name has left its tie net ([connection_text $moved]) but is not in the change list"
    }
    if {$role eq "tie"} {
        continue
    }
    set key "$column,$row"
    dict lappend used_roles $key
    dict incr free_cells $key 0
    if {[dict exists $changes $name]} {
        dict lappend used_roles $key $role
        incr used_count
    } else {
        dict incr free_cells $key
        incr free_count
    }
}

set base_count 0
dict for {name change} $changes {
    if {![dict exists $cells $name]} {
        lappend problems "$name of the change list is not in the layout"
        continue
    }
    if {[dict get $change kind] ne "base"} {
        continue
    }
    set cell [dict get $cells $name]
    if {[dict get $change master] ne [dict get $cell master]} {
        lappend problems "$name is a [dict get $cell master], listed as [dict get $change master]"
        continue
    }
    dict for {pin net} [dict get $change pins] {
        if {![dict exists $cell pins $pin]} {
            lappend problems "$name has no pin $pin"
        } elseif {[dict get $cell pins $pin] ne $net} {
            lappend problems "$name pin $pin is on [dict get $cell pins $pin], the change list gives $net"
        }
    }
    incr base_count
}

# REPORT
set table [open $out/spares.txt w]
puts $table [format "%-7s %4s %4s  %s" tile used free in_use]
foreach key [lsort -dictionary [dict keys $free_cells]] {
    set roles [lsort [dict get $used_roles $key]]
    puts $table [format "%-7s %4d %4d  %s" $key [llength $roles] [dict get $free_cells $key] [expr {[llength $roles] ? [join $roles ,] : "-"}]]
}
close $table

if {$change_list ne ""} {
    set rows [split [string trim [read_text $out/spare_map.csv]] \n]
    set handle [open $out/spare_map.csv w]
    puts $handle "[lindex $rows 0],use,function"
    foreach line [lrange $rows 1 end] {
        set instance [lindex [split $line ,] 2]
        if {[dict exists $changes $instance]} {
            puts $handle "$line,used,[csv::join [list [dict get $changes $instance function]]]"
        } else {
            puts $handle "$line,free,"
        }
    }
    close $handle
}

if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 19] {
        puts $problem
    }
    if {$change_list eq ""} {
        fail "[llength $problems] spare cells have left their tie nets, and no change list is given"
    }
    fail "[llength $problems] spare or listed cells disagree with the change list $change_list"
}

set text "$with_rows of $tiles tiles have free rows, each with a spare group and decap; $spares spare cells mapped in $out/spare_map.csv"
if {$change_list ne ""} {
    set tiles_in_use [llength [dict keys [dict filter $used_roles script {key roles} {expr {[llength $roles] > 0}}]]]
    append text "; $used_count spare cells in use ($tiles_in_use tiles) and $free_count free, $base_count base cells with their pins as listed (table $out/spares.txt)"
}
pass $text
