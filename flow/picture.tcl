set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $::env(BUILD_DIR)/dplace.def

# Supply straps hide the cells at this scale, so their layers are left out.
save_image -width 2400 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Metal1 false} \
    $::env(PICTURE_FILE)
