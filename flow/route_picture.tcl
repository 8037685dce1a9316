set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $::env(ROUTE_DIR)/eco.def

# The routed layout before metal fill, at 0.3626 pixels per um (1600 across
# the released die), so that the outlines' pictures share one scale. Supply
# straps hide the signal wires at this scale.
set die [[ord::get_db_block] getDieArea]
set width [expr {round([$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) * 0.3626)}]
save_image -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
