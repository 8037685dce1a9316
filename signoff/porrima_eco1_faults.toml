# OWN CHECKS ON THE ECO'D FINAL
# Each fault damages the copied ECO'd netlist, layout, GDS or change list,
# and the own check of revision B must fail on it with the text given.

[[fault]]
name = "broken_scan_link"
build = "python3 tests/faults/break_scan_link.py build/eco/final/porrima.v"
command = "make eco-check-scan-shift"
says = "chain faults"
needs = ["build/eco/final/porrima.v"]

[[fault]]
name = "unchained_eco_register"
build = "python3 tests/faults/unchain_spare_flop.py build/eco/final/porrima.v"
command = "make eco-check-scan-shift"
says = "unchained spare_"
needs = ["build/eco/final/porrima.v"]

[[fault]]
name = "cut_eco_register_link"
build = "make eco-fault-edit-cut_scan_link"
command = "make eco-scan-description"
says = "is cut at an unconnected pin of spare_"
needs = ["build/eco/final/porrima.odb"]

[[fault]]
name = "stuck_bist_write_bit"
build = "python3 tests/faults/tie_bist_data_bit.py build/eco/final/porrima.v"
command = "make eco-check-bist-netlist"
says = "BIST on the clean netlist: BIST done 1 running 0 fail"
needs = ["build/eco/final/porrima.v"]

[[fault]]
name = "unreset_tlast"
build = "python3 tests/faults/cut_flop_reset.py build/eco/final/porrima.v"
command = "make eco-check-x-after-reset"
says = "XCHECK m_axis_tlast is x"
needs = ["build/eco/final/porrima.v"]

[[fault]]
name = "missing_spare_group"
build = "python3 tests/faults/remove_spare_group.py build/eco/final/porrima.def"
command = "make eco-check-tiles"
says = "tiles with free rows lack a spare group or decap"
needs = ["build/eco/final/porrima.def", "build/eco/final/change_list.csv"]

[[fault]]
name = "unlisted_spare"
build = "python3 tests/faults/connect_free_spare.py build/eco/final/porrima.def"
command = "make eco-check-tiles"
says = "_inverter_a has left its tie net"
needs = ["build/eco/final/porrima.def", "build/eco/final/change_list.csv"]

[[fault]]
name = "dropped_change_row"
build = "python3 tests/faults/drop_change_row.py build/eco/final/change_list.csv"
command = "make eco-check-tiles"
says = "but is not in the change list"
needs = ["build/eco/final/porrima.def", "build/eco/final/change_list.csv"]

[[fault]]
name = "renamed_change_net"
build = "python3 tests/faults/rename_change_net.py build/eco/final/change_list.csv"
command = "make eco-check-tiles"
says = "the change list gives"
needs = ["build/eco/final/porrima.def", "build/eco/final/change_list.csv"]

[[fault]]
name = "close_tm2_straps"
build = "python3 tests/faults/draw_close_tm2_pair.py build/eco/final/porrima.gds"
command = "make eco-check-tm2-spacing"
says = "TopMetal2 3.000 um"
needs = ["build/eco/final/porrima.gds"]

[[fault]]
name = "added_cells"
build = "python3 tests/faults/add_cells.py build/eco/final/porrima.def"
command = "make eco-check-utilization"
says = "outside 52% to 60%"
needs = ["build/eco/final/porrima.def"]

[[fault]]
name = "weak_clock_root"
build = "make eco-fault-edit-weaken_clock_root"
command = "make eco-check-clock-slew"
says = "clock pin slews over the clock-path limit"
needs = ["build/eco/final/porrima.odb", "build/eco/final/porrima.def"]

[[fault]]
name = "late_macro_clock"
build = "make eco-fault-edit-move_macro_clock"
command = "make eco-check-skew"
says = "latest macro clock pin"
needs = ["build/eco/final/porrima.odb", "build/eco/final/porrima.def"]

[[fault]]
name = "short_table_lead"
build = "FAULT_MASTER=RM_IHPSG13_1P_512x64 make eco-fault-edit-move_macro_clock"
command = "make eco-check-skew"
says = "leads the register mean by"
needs = ["build/eco/final/porrima.odb", "build/eco/final/porrima.def"]
