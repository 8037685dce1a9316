run,netlist_cells,stage,core_wns_ns,core_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
01_first_placement,63872,detailed placement,-1.82,-151.66,-0.65,,,1019284,56,no setup repair after stitching
02_setup_repair,63872,detailed placement,0.617,0.0,-0.650,,,1010459,55,setup repair before the final legalization
03_strip_and_gaps,62429,detailed placement,0.660,0.0,-0.587,4466,,981690,55,south strip 41.58 um and table gaps 20 um
03_strip_and_gaps,62429,detailed placement,0.684,0.0,-0.637,104,,980153,55,south strip 60.48 um and table gaps 60 um
04_ci_flow,62429,detailed placement,0.688,0.0,-0.634,111,,980683,55,clean run of the CI flow with the scan enable tree
05_first_route,62429,detailed route,0.604,0.0,0.069,1571,1500,,57,Metal5 core straps 0.18 um from the rail via stacks
05_first_route,62560,detailed route,0.543,0.0,0.049,1578,0,1016958,56,Metal5 core straps midway between rails
06_routed_final,62496,final,0.671,0.0,0.069,2247,0,1048298,57,extracted after fill with table rows 1 um apart; macro taps 0.44 to 0.64 ns early
06_routed_final,62496,final,0.198,0.0,0.062,3038,0,1051757,57,extracted after fill with table rows abutted; macro taps 0.28 to 0.81 ns early
07_rtl_freeze,62496,synthesis,,,,,,862847,52.1,RTL frozen at f6991e3
08_first_signoff,62708,signoff,0.382,0.0,0.075,,0,1047680,56.2,whole sign-off: crossings entry and fabric_rst_n port buffer failed
09_second_signoff,62708,signoff,0.363,0.0,0.071,,0,1047961,56.2,SIGNOFF PASS; extra DRC rules left out
10_fixed_outline,62708,signoff (slack electrical clocks),0.074,0.0,0.040,1896,,,,fixed outline and new macro branches; ECO before fill; two slews and one load over
10_fixed_outline,62708,signoff (slack electrical clocks),0.466,0.0,0.057,1896,,,56.5,fill before the ECO; routed stages extract as sign-off does
10_fixed_outline,62708,final,0.458,0.0,0.088,1896,0,,56.5,flow's report; ECO repairs hold below 0.07 ns
11_whole_signoff,62708,signoff,0.731,0.0,0.082,,0,1049240,56.5,whole run with the extra DRC rules; the TopMetal2 spacing fault failed to plant
11_whole_signoff,62708,signoff,0.731,0.0,0.082,,0,1049240,56.5,second whole run with the extra DRC rules: SIGNOFF PASS
12_release,62708,release,0.731,0.0,0.082,,0,1049240,56.5,make signoff --release from a clean clone at c8e78d6: SIGNOFF PASS, GDS identical
13_correlation,62708,signoff and flow extraction on the release 1.0 final,0.490,0.0,,,,,,the layout tool's extraction reads 0.24 ns below sign-off's on the pilot sum; timers agree within 2 ps
14_grade_135,63121,final,0.139,0.0,0.088,,0,,58,run A: release 1.0 RTL under the 135 MHz constraints (flow reading at 7.407 ns)
14_grade_135,62073,signoff (slack electrical),0.284,0.0,0.079,,,,57,run B: table capture gate and select copies; electrical failed on the reset tie tree (258 pins over 0.75 ns)
14_grade_135,62073,final,0.136,0.0,0.096,,0,,57,run B2: macro branches may start at the clock port; one tck pin at the 0.2 ns limit
14_grade_135,62073,final,0.175,0.0,0.090,,0,,57,run C: pilot estimator's copy of the write word; six clock pins over 0.2 ns
14_grade_135,62073,signoff (slack electrical clocks),0.327,0.0,0.085,,,,57,run D: a tie cell per load and repeaters by length; electrical failed on four scan enable pins
14_grade_135,62073,signoff (slack electrical clocks),0.289,0.0,0.085,,,,57,run E: scan enable tree repaired in shift mode; the first whole runs then failed crossings on a chain end
14_grade_135,62073,final,0.114,0.0,0.098,5267,0,,57.5,run F: chains end on core clock flops (flow reading at 7.407 ns)
15_release_11,62061,signoff (135 MHz),0.239,0.0,0.062,,0,1088350,57.5,whole run with the extra DRC rules: all passed but the clock-root fault's query
15_release_11,62061,release (120 MHz),1.165,0.0,0.062,,0,1088350,57.5,make signoff --release from a clean clone at d2d25bb: SIGNOFF PASS
15_release_11,62061,release (135 MHz),0.239,0.0,0.062,,0,1088350,57.5,the same run: SIGNOFF PASS; GDS identical to the whole runs' final
16_revision_b,62061,ECO routed (135 MHz partial),0.239,0.0,0.062,,,1088350,57.5,first ECO layout: 14 data pins over the 0.75 ns slew limit (a NOR4 of drive 1 on far spares)
16_revision_b,62061,ECO routed (135 MHz partial),0.239,0.0,0.062,,,1088350,57.5,weighted spare assignment: 5 pins over (0.917 ns on the rebuilt word 0 input)
16_revision_b,62061,ECO routed (135 MHz partial),0.239,0.0,0.062,,,1088350,57.5,decode without word 0: electrical and slack pass
16_revision_b,62061,signoff (135 MHz ECO),0.239,0.0,0.062,,0,1088350,57.5,whole run: 30 passed; record had no row; own clock slew 204 ps on the new register's leaf
16_revision_b,62061,ECO final,0.114,0.0,0.098,,0,1088350,57.5,register clock leaf weighted in the assignment: flop in tile 0,2; own clock slew 167 ps; flow reading at 7.407 ns
17_release_12,62223,release (120 MHz ECO),1.165,0.0,0.062,,0,1088350,57.5,make signoff --release from a clean clone at 8237e9f: SIGNOFF PASS; base GDS identical to release 1.1
17_release_12,62223,release (135 MHz ECO),0.239,0.0,0.062,,0,1088350,57.5,the same run failed only faults on a full disk; rerun whole with --release in the same build: SIGNOFF PASS
18_power_analysis,62061,signoff power (release 1.1 final),,,,,,,,logic power 63.92 mW at 120 MHz and 71.75 at 135 MHz; clock tree 13.56 sequential 33.79 combinational 16.57 at 120
19_revision_c,56221,final,0.203,0.0,0.091,,0,,,C2: gated RTL with buffers-only tree; skew 0.376 ns and 15 clock pins over 200 ps; sign-off logic power 39.71 mW at 120 MHz
19_revision_c,56221,final,0.247,0.0,0.091,,0,,,C4: gates held off the macros and moved once; skew 0.358 ns; clock slew 240 ps
19_revision_c,56221,final,-0.214,-0.849,0.092,,0,,,C8: repeaters every 300 um; skew 0.309 ns but the m_axis_tready gate budget 0.21 ns short
19_revision_c,56209,final,0.093,0.0,0.089,,0,1046069,56.5,C9: repeaters every 600 um; skew 0.349 ns; clock slew 172 ps (flow reading at 7.407 ns)
19_revision_c,56209,signoff (120 and 135 MHz record),1.107,0.0,0.087,,,1046069,56.5,logic power 39.97 and 44.86 mW; setup +1.107 and +0.181 ns; drc with the extra rules 0 markers
20_release_20,56209,release (120 MHz),1.107,0.0,0.087,,0,1046069,56.5,make signoff --release from a clean clone at b7ac37e: SIGNOFF PASS; GDS identical to the recorded final
20_release_20,56209,release (135 MHz),0.181,0.0,0.087,,0,1046069,56.5,the same run: SIGNOFF PASS; own checks 8 of 8; 55 min in all
21_compact_topology,56209,global route (compact outline),1.040,0.0,0.077,5059,,,,window row with the released strip of 16 rows and 60 um gaps: 60 edges short of tracks
21_compact_topology,56209,global route (compact outline),0.727,0.0,0.067,7981,,,,three window macros stacked in each end bay: 374 edges short of tracks
21_compact_topology,56209,global route (compact outline),1.100,0.0,0.064,4555,,,,window row with a strip of 20 rows and 80 um gaps: no edge short of tracks; goes on
22_compact_signoff,56209,signoff (compact outline at 120 MHz),0.942,0.0,0.107,,0,1037940,67.7,whole run with the kit's extra drc rules: SIGNOFF PASS; register skew 0.309 ns; logic power 39.82 mW
24_release_21,56209,release (120 MHz),1.107,0.0,0.087,,0,1046069,56.5,make signoff --release from a clean clone at 0da2f7e: SIGNOFF PASS; GDS identical to release 2.0's
24_release_21,56209,release (135 MHz),0.181,0.0,0.087,,0,1046069,56.5,the same run: SIGNOFF PASS
24_release_21,56209,release (compact outline at 120 MHz),0.942,0.0,0.107,,0,1037944,67.7,the same run: SIGNOFF PASS; own checks 8 of 8 on both finals; 88 min in all
26_release_22,56209,release (120 MHz),1.107,0.0,0.087,,0,1046069,56.5,make signoff --release from a clean clone at 90c6a9f with the status refresh run: SIGNOFF PASS; GDS identical to release 2.1's
26_release_22,56209,release (135 MHz),0.181,0.0,0.087,,0,1046069,56.5,the same run: SIGNOFF PASS
26_release_22,56209,release (compact outline at 120 MHz),0.942,0.0,0.107,,0,1037944,67.7,the same run: SIGNOFF PASS; own checks 8 of 8 on both finals; 95 min in all
27_handoff_trials,56209,hand-off trials (released),1.107,0.0,0.087,0,14,1046069,56.5,abstract and timing abstracts pass; trial top routed clean in R0 and MY; kit deck on the merged layout: M2.b 14 markers between the table rows (open) and 6912 pin markers inside the kit's SRAMs
27_handoff_trials,56209,hand-off trials (compact),0.942,0.0,0.107,0,14,1037944,67.7,the same checks and the same markers; the kit's extra rules add none
27_handoff_trials,56209,table rows one row apart (released),,,,,,,,skew 0.394 ns and clock slew 280 ps; 0.334 ns and 197 ps with two tree rules; not landed
27_handoff_trials,56209,table rows one row apart (compact),,,,,,,,skew 0.433 ns; 0.408 ns with two tree rules; not landed
28_release_23,56209,release (120 MHz),1.107,0.0,0.087,,0,1046069,56.5,make signoff --release from a clean clone at 351ed00: SIGNOFF PASS; GDS streamed again (bc5504ee); DEF as release 2.2
28_release_23,56209,release (135 MHz),0.181,0.0,0.087,,0,1046069,56.5,the same run: SIGNOFF PASS
28_release_23,56209,release (compact outline at 120 MHz),0.942,0.0,0.107,,0,1037944,67.7,the same run: SIGNOFF PASS; own checks 8 of 8 on both finals; hand-off checks pass but the trial DRC (M2.b open); exit 2 after 166 min
29_table_rows_apart,56209,tree stage (gap and held pins; released),,,,,,,,0.84 um slit and pins from the table; 22 tree nets cross the rows; skew 1.204 ns and clock slew 712 ps on the trial route
29_table_rows_apart,56209,tree stage (gap and held pins; compact),,,,,,,,18 tree nets cross the rows; 0.542 ns and 209 ps on the trial route
29_table_rows_apart,56209,tree stage (fences; released),,,,,,,,13 gated groups fenced to one side; 10 nets cross; 0.351 ns and 197 ps
29_table_rows_apart,56209,tree stage (fences; compact),,,,,,,,13 gated groups fenced; 6 nets cross; 1.390 ns and 1632 ps
29_table_rows_apart,56209,final (120 MHz),1.213,0.0,0.083,,,1044445,56.4,south root: one net crosses the rows; own skew 0.277 ns and clock slew 176 ps; sign-off slack and electrical only
29_table_rows_apart,56209,final (135 MHz),0.287,0.0,0.083,,,1044445,56.4,the same final
29_table_rows_apart,56209,final (compact outline at 120 MHz),0.382,0.0,0.109,,,1048059,68.0,own skew 0.294 ns and clock slew 183 ps
30_release_24,56209,release run (120 MHz),1.181,0.0,0.087,,0,1057300,56.7,make signoff --release from a clean clone at ce5a87b: sign-off killed for memory; run again by hand: SIGNOFF FAIL on faults only (3 faults of our own fixed in 71ba836)
30_release_24,56209,release run (135 MHz),0.295,0.0,0.087,,0,1057300,56.7,the same run: SIGNOFF FAIL on faults only; own checks 8 of 8 (skew 0.299 ns); hand-off checks pass in R0
30_release_24,56209,release run (compact outline at 120 MHz),0.407,0.0,0.108,,,,68.1,the same run: sign-off killed for memory after electrical failed (6 pins, 1.03 ns); own skew 0.390 ns; hand-off checks pass in R0; exit 2 after 120 min
31_bist_status_order,56175,detailed route (majority rule),,,,497,742,,,"released outline: global route 497 gcell edges short around the noise divider's fence in the strip under the table rows; 742 violations left, extraction refused the layout"
31_bist_status_order,56175,final (135 MHz),0.138,0.0,0.087,0,0,,57.0,"south rule; flow's own extraction; own skew 0.241 ns, clock slew 178 ps"
31_bist_status_order,56175,final (compact outline at 120 MHz),0.640,0.0,0.092,14,0,,68.0,"south rule; flow's own extraction; own skew 0.374 ns (over 0.35), clock slew 192 ps"
32_release_25,56175,release run (120 MHz),1.197,0.0,0.084,0,0,1069750,57.0,make signoff --release from a clean clone at 9d9146d: SIGNOFF PASS (32 checks); own checks 8 of 8 (skew 0.241 ns); hand-off checks pass in R0
32_release_25,56175,release run (135 MHz),0.271,0.0,0.084,0,0,1069750,57.0,the same run: SIGNOFF PASS (32 checks)
32_release_25,56175,release run (compact outline at 120 MHz),0.923,0.0,0.091,14,0,1048320,68.0,the same run: SIGNOFF FAIL on faults only (three skew faults not judged while the final fails own skew 0.374 ns); electrical passes; hand-off checks pass in R0; exit 2 after 152 min
33_compact_skew,56175,final (compact outline at 120 MHz),0.638,0.0,0.092,14,0,,68.1,"skew trim in the ECO stage, 175 buffers; flow's own extraction; own skew 0.290 ns, clock slew 192 ps"
34_release_26,56175,release run (120 MHz),1.197,0.0,0.084,0,0,1069750,57.0,make signoff --release from a clean clone at 199d7b1: SIGNOFF PASS (32 checks); own checks 8 of 8 (skew 0.241 ns); hand-off checks pass in R0; released GDS as release 2.5
34_release_26,56175,release run (135 MHz),0.271,0.0,0.084,0,0,1069750,57.0,the same run: SIGNOFF PASS (32 checks)
34_release_26,56175,release run (compact outline at 120 MHz),0.926,0.0,0.091,14,0,1050850,68.1,the same run: SIGNOFF PASS (32 checks; faults 27 of 27); own checks 8 of 8 (skew 0.290 ns); hand-off checks pass in R0; exit 0 after 200 min
