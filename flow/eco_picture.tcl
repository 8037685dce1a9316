set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $::env(ECO_FINAL_DIR)/porrima.def

# ECO REGION
# The west end of the block with the spares that revision B uses and the
# nets it routed again highlighted, from the change list. Highlights need
# the graphical session, which runs off screen.
set block [ord::get_db_block]
set channel [open $::env(ECO_WORK_DIR)/changed_nets.txt]
set nets [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(ECO_FINAL_DIR)/change_list.csv]
set cells {}
foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    if {[lindex $fields 2] eq "spare"} {
        lappend cells [[$block findInst [lindex $fields 0]] getName]
    }
}
close $channel
foreach name $nets {
    gui::highlight_net $name 0
}
foreach name $cells {
    gui::highlight_inst $name 1
}

save_image -width 1600 -area {0 200 700 620} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Reset false} \
    -display_option {{Nets/Tie off} false} \
    -display_option {Nets/Scan false} \
    doc/porrima_eco.png
exit
