set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $::env(FINAL_DIR)/porrima.def

# CORE CLOCK TREE
# Every net of the core clock tree down to the register clock pins in one
# colour, and the clock gates in another, on the final layout. Highlights
# need the graphical session, which runs off screen.
set block [ord::get_db_block]
set queue [list [[$block findBTerm core_clk] getNet]]
set seen {}
set gates 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    gui::highlight_net [$net getName] 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^sg13g2_buf_} $master]} {
            set output X
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set output Y
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            set output GCLK
            gui::highlight_inst [$inst getName] 1
            incr gates
        }
        if {$output ne ""} {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
}
puts "PICTURE [dict size $seen] clock nets, $gates clock gates"

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1600 -area [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Reset false} \
    -display_option {{Nets/Tie off} false} \
    -display_option {Nets/Scan false} \
    $::env(PICTURE_FILE)
exit
