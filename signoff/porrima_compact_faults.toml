# OWN CHECKS ON THE COMPACT OUTLINE
# Each fault damages the copied final netlist, layout or GDS of the compact
# outline, and the own check must fail on it with the text given.

[[fault]]
name = "broken_scan_link"
build = "python3 tests/faults/break_scan_link.py build/compact/final/porrima.v"
command = "make check-scan-shift OUTLINE=compact"
says = "chain faults"
needs = ["build/compact/final/porrima.v"]

[[fault]]
name = "stuck_bist_write_bit"
build = "python3 tests/faults/tie_bist_data_bit.py build/compact/final/porrima.v"
command = "make check-bist-netlist OUTLINE=compact"
says = "BIST on the clean netlist: BIST done 1 running 0 fail"
needs = ["build/compact/final/porrima.v"]

[[fault]]
name = "unreset_tlast"
build = "python3 tests/faults/cut_flop_reset.py build/compact/final/porrima.v"
command = "make check-x-after-reset OUTLINE=compact"
says = "XCHECK m_axis_tlast is x"
needs = ["build/compact/final/porrima.v"]

[[fault]]
name = "missing_spare_group"
build = "python3 tests/faults/remove_spare_group.py build/compact/final/porrima.def"
command = "make check-tiles OUTLINE=compact"
says = "tiles with free rows lack a spare group or decap"
needs = ["build/compact/final/porrima.def"]

[[fault]]
name = "close_tm2_straps"
build = "python3 tests/faults/draw_close_tm2_pair.py build/compact/final/porrima.gds"
command = "make check-tm2-spacing OUTLINE=compact"
says = "TopMetal2 3.000 um"
needs = ["build/compact/final/porrima.gds"]

[[fault]]
name = "added_cells"
build = "python3 tests/faults/add_cells.py build/compact/final/porrima.def"
command = "make check-utilization OUTLINE=compact"
says = "outside 60% to 72%"
needs = ["build/compact/final/porrima.def"]

[[fault]]
name = "weak_clock_root"
build = "make fault-edit-weaken_clock_root OUTLINE=compact"
command = "make check-clock-slew OUTLINE=compact"
says = "clock pin slews over the clock-path limit"
needs = ["build/compact/final/porrima.odb", "build/compact/final/porrima.def"]

[[fault]]
name = "late_macro_clock"
build = "FAULT_MASTER=RM_IHPSG13_1P_256x48 make fault-edit-move_macro_clock OUTLINE=compact"
command = "make check-skew OUTLINE=compact"
says = "latest macro clock pin"
needs = ["build/compact/final/porrima.odb", "build/compact/final/porrima.def"]

[[fault]]
name = "short_table_lead"
build = "make fault-edit-early_table_capture OUTLINE=compact"
command = "make check-skew OUTLINE=compact"
says = "leads its earliest own capture register by"
needs = ["build/compact/final/porrima.odb", "build/compact/final/porrima.def"]

[[fault]]
name = "slow_register_leaf"
build = "make fault-edit-delay_register_leaf OUTLINE=compact"
command = "make check-skew OUTLINE=compact"
says = "register skew over 0.350 ns"
needs = ["build/compact/final/porrima.odb", "build/compact/final/porrima.def"]

# HAND-OFF TRIALS
# Each fault damages the copy's committed views, notes or pin table, or the
# trial top's layout, and the check that reads them as a chip top does must fail.

[[fault]]
name = "moved_lef_pin"
build = "python3 tests/faults/move_lef_pin.py views/compact/porrima.lef"
command = "make check-abstract OUTLINE=compact"
says = "ahb_hwdata[5]: no GDS pin shape of its net on Metal3"
needs = ["build/compact/final/porrima.gds", "build/compact/final/porrima.def"]

[[fault]]
name = "pin_off_table"
build = "python3 tests/faults/move_table_pin.py flow/pins/compact.txt"
command = "make check-abstract OUTLINE=compact"
says = "s_axis_tdata[0]: the table's Metal2 rectangle"
needs = ["build/compact/final/porrima.gds", "build/compact/final/porrima.def"]

[[fault]]
name = "trial_pin_under_obstruction"
build = '''sed -i '/^  PIN tdo$/,/^  END tdo$/s/LAYER Metal3 ;/LAYER Metal1 ;/' views/compact/porrima.lef'''
command = "make trial-route OUTLINE=compact"
says = "detailed routing stopped"

[[fault]]
name = "trial_strap_bands_lost"
build = '''sed -i '/^    LAYER TopMetal2 ;$/,/^  END$/{/RECT/d}' views/compact/porrima.lef'''
command = "make trial-route OUTLINE=compact"
says = "TopMetal2 gap of the abstract gives a band of"

[[fault]]
name = "trial_tap_short"
build = '''sed -i '/^  PIN VDD$/,/^  END VDD$/s/ 14.49 / 400 /' views/compact/porrima.lef'''
command = "make trial-route OUTLINE=compact"
says = "does not cross its strap"

[[fault]]
name = "trial_antenna_gate"
build = '''sed -i '/^  PIN tdi$/,/^  END tdi$/s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 0.0001/' views/compact/porrima.lef'''
command = "make trial-route OUTLINE=compact"
says = "antennas 1"

[[fault]]
name = "fast_llr_output_arc"
build = "python3 tests/faults/fast_llr_output_arc.py views/compact/porrima_slow.lib"
command = "make check-timing-abstract OUTLINE=compact"
says = "ns more optimistic than flat"
needs = ["build/compact/final/porrima.odb", "build/compact/final/porrima_slow.spef", "build/compact/final/porrima_typ.spef", "build/compact/final/porrima_fast.spef", "build/compact/final/porrima_early_slow.spef", "build/compact/final/porrima_early_typ.spef", "build/compact/final/porrima_early_fast.spef"]

[[fault]]
name = "shifted_notes_latency"
build = "python3 tests/faults/shift_notes_latency.py doc/integration.rst compact"
command = "make check-timing-abstract OUTLINE=compact"
says = "notes figure out of bound"
needs = ["build/compact/final/porrima.odb", "build/compact/final/porrima_slow.spef", "build/compact/final/porrima_typ.spef", "build/compact/final/porrima_fast.spef", "build/compact/final/porrima_early_slow.spef", "build/compact/final/porrima_early_typ.spef", "build/compact/final/porrima_early_fast.spef"]

[[fault]]
name = "trial_strap_out_of_band"
build = "python3 tests/faults/move_trial_strap.py build/compact/trial/trial.gds"
command = "make trial-connectivity OUTLINE=compact"
says = "overlaps the abstract's TopMetal2 obstruction"
needs = ["build/compact/trial/trial.def", "build/compact/trial/trial.gds", "build/compact/trial/merge.log", "build/compact/final/porrima.gds"]

[[fault]]
name = "trial_pin_under_block"
build = "python3 tests/faults/move_trial_pin.py build/compact/trial/trial.def views/compact/porrima.lef"
command = "make trial-connectivity OUTLINE=compact"
says = "does not reach the block pin"
needs = ["build/compact/trial/trial.def", "build/compact/trial/trial.gds", "build/compact/trial/merge.log", "build/compact/final/porrima.gds"]

[[fault]]
name = "trial_block_not_as_built"
build = "python3 tests/faults/alter_trial_block.py build/compact/trial/trial.gds"
command = "make trial-merge OUTLINE=compact"
says = "differs from build/compact/final/porrima.gds in its shapes"
needs = ["build/compact/trial/trial.def", "build/compact/trial/trial.gds", "build/compact/trial/merge.log", "build/compact/final/porrima.gds"]

[[fault]]
name = "trial_close_tm2_pair"
build = "python3 tests/faults/draw_trial_tm2_pair.py build/compact/trial/trial.gds"
command = "make trial-tm2-spacing OUTLINE=compact"
says = "TopMetal2 3.000 um"
needs = ["build/compact/trial/trial.def", "build/compact/trial/trial.gds", "build/compact/trial/merge.log", "build/compact/final/porrima.gds"]

[[fault]]
name = "trial_tm2_gap"
build = "python3 tests/faults/draw_trial_tm2_gap.py build/compact/trial/trial.gds"
command = "make trial-drc TRIAL_DRC_TABLES=topmetal2 TRIAL_DRC_PARTS=1 OUTLINE=compact"
says = "TM2.b: 1 markers"
needs = ["build/compact/trial/trial.def", "build/compact/trial/trial.gds", "build/compact/trial/merge.log", "build/compact/final/porrima.gds"]

[[fault]]
name = "trial_picture_without_topvia2"
build = "python3 tests/faults/remove_trial_topvia2.py build/compact/trial/trial.gds"
command = "make trial-picture OUTLINE=compact"
says = "no TopVia2 in porrima_trial"
needs = ["build/compact/trial/trial.def", "build/compact/trial/trial.gds", "build/compact/trial/merge.log", "build/compact/final/porrima.gds"]

# The RTL with done set on the edge of the last compare, as before the
# BIST status order: the status order check must fail.
[[fault]]
name = "early_bist_done"
build = "patch -p1 -i tests/faults/early_bist_done.patch"
command = "make check-bist-status"
says = "changes of fail and done closer than 2 core edges"

# BENCH
# A patch of the RTL that the bench's own assertions must catch.

[[fault]]
patch = "tests/faults/tracker_loop_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/segment_boundary_stall.patch"
fails = "bench"
