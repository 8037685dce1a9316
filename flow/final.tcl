source flow/corners.tcl
read_checkpoint_with_tree $build/eco.odb

# FINAL DATABASE
# The DEF is written ahead of extraction, which drops the router's patches.
# The plain netlist leaves out decap and filler, which have no function.
file mkdir $final
write_db $final/porrima.odb
write_def $final/porrima.def
write_verilog -remove_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} \
    $final/porrima.v

# PARASITICS AND TIMING
# porrima.spef holds the kit's typical extraction, and porrima_CORNER.spef
# the same at each corner's capacitance scale.
extract_corners $final/porrima.spef
report_corners final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $final/porrima_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $final/porrima_hold.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $final/porrima_limits.rpt
report_clock_skew
report_design_area
detailed_route -check_only -output_drc $final/porrima_drc.rpt
