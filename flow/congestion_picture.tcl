set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
# The routed stage's DEF, or the placed one of a trial (CONGESTION_DEF)
set def $::env(ROUTE_DIR)/groute.def
if {[info exists ::env(CONGESTION_DEF)] && $::env(CONGESTION_DEF) ne ""} {
    set def $::env(CONGESTION_DEF)
}
read_def $def
set_thread_count 4
source flow/routing_layers.tcl

# The DEF holds no routes, so the global route is run again with the flow's
# own layer settings. It runs inside the viewer, because the congestion map
# takes its data only from a route made there.
gui::show {
    global_route -allow_congestion
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing rebuild
    gui::fit
    save_image -width 1600 $::env(PICTURE_FILE)
} false
