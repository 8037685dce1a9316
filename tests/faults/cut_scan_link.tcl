source tests/faults/route_again.tcl
read_db $fault_odb
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan input of the first spare flop by name with a live scan enable,
# the register that an ECO put into a chain, is left open. Without such a
# flop the first scan flop by name is cut.
set chosen ""
set names [lsort [lmap inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
foreach name $names {
    set inst [$block findInst $name]
    set enable [[$inst findITerm SCE] getNet]
    if {![string match spare_* $name] || $enable eq "NULL"} {
        continue
    }
    set driver [driver_of $enable]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    set chosen [$block findInst [lindex $names 0]]
}
if {$chosen eq "NULL" || [[$chosen findITerm SCD] getNet] eq "NULL"} {
    error "FAULT not planted: no scan flop with a connected SCD"
}
set scan_in [[$chosen findITerm SCD] getNet]
$chosen setDoNotTouch 0
[$chosen findITerm SCD] disconnect
puts "FAULT [$chosen getName]: SCD taken off [$scan_in getName]"
write_db $fault_odb
