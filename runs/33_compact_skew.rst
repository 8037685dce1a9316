Compact register skew
=====================

The compact outline's final of release 2.5 spread the core clock's
register arrivals over 0.374 ns at the slow corner in the own skew check,
against the 0.35 ns limit. The three skew faults of its sign-off
configuration (``late_macro_clock``, ``short_table_lead``,
``slow_register_leaf``) run ``make check-skew OUTLINE=compact``, which
then failed on the clean copy, so the faults check could not judge them
and ``make signoff`` failed on those three items.

Both finals were first rebuilt from commit 4e5bca5 in a fresh build: the
released GDS came out byte for byte as released (SHA-256 8dc23050...43bd),
and the compact final read 0.374 ns again.

Where the spread comes from
---------------------------

The own skew check's report of the slow corner in ``func`` (6,652
registers, 2.194 to 2.568 ns) read by clock gate and place:

.. list-table::
   :header-rows: 1

   * - registers
     - arrival (ns)
     - where
   * - ``u_tracker_a.u_gain_gate`` (12)
     - 2.194 to 2.220
     - west end of the band
   * - ``u_noise.sum_high`` (ungated)
     - 2.199 to 2.200
     - south strip, x = 2319 to 2402 um
   * - ``u_table`` bank 1 interface, ``u_mbist`` seen bits (ungated)
     - 2.212
     - south strip, x = 1950 to 2022 um
   * - ``u_pilot.u_status_gate`` (32)
     - 2.217 to 2.226
     - west end of the band
   * - ``u_table.u_tab_b0_m1.u_capture_gate`` (64)
     - 2.509 to 2.546
     - band, north of the table rows
   * - ``u_candidate.u_scale_gate`` (94)
     - 2.390 to 2.568
     - band, x = 1594 to 2690 um

No single group makes the spread: 153 registers arrive more than 0.32 ns
before the latest. The latest are the candidate scale gate's registers at
the ends of a subtree that spans 1.1 mm. The ECO session, which reads the
same routed wires at sign-off's capacitance scale (1.12 at the slow corner,
the technology LEF's cut resistances), read 2.269 to 2.694 ns, a spread of
0.425 ns: 0.05 ns wider than the skew check, whose extraction has no such
scale.

Trim in the ECO stage
---------------------

``flow/eco.tcl`` now measures the spread on the filled layout before its
timing repair. Over 0.32 ns, each clock net that drives registers more than
0.32 ns before the latest gets a buffer in front of those registers
(``insert_buffer -load_pins``), the round is routed like the ECO's other
repair rounds (incremental global route, the touched nets' wires destroyed,
detailed route, fill, extraction), and the spread is measured again, for
up to two rounds. The functional and shift repair rounds follow as before.

.. list-table::
   :header-rows: 1

   * - trial, compact outline
     - buffers
     - ECO session spread (ns)
     - own skew check (ns)
     - own clock slew check
   * - release 2.5 final, no trim
     - 0
     - 0.425
     - 0.374
     - 192 ps
   * - ``sg13g2_buf_4``, one round
     - 169
     - 0.359
     - 0.322
     - not run
   * - ``sg13g2_buf_4``, two rounds
     - 169 + 6
     - 0.320
     - 0.289
     - FAIL, 206 ps
   * - as strong as the net's driver, two rounds
     - 169 + 6
     - 0.320
     - 0.290
     - 192 ps

After one round the loads left on a trimmed net arrived a little earlier,
since their driver had lost the trimmed loads, and 24 registers were still
early; the second round took them. With ``sg13g2_buf_4`` on every net the
clock slew check failed on one south leaf net, whose buffer drove
``u_noise.sum_high[6]`` at x = 2404 um and seven ``u_search.run_a``
registers at x = 2973 to 2988 um:

.. code-block:: text

   slow func core_clk skew_trim30678/X slew 0.2036 limit 0.2
   slow func core_clk u_noise.sum_high[6]$_DFF_P_/CLK slew 0.2065 limit 0.2
   FAIL clock_slew: 27 of 93780 clock pin slews over the clock-path limit; worst clock pin slew 206 ps at u_noise.sum_high[6]$_DFF_P_/CLK (slow, func)

The buffer is therefore as strong as the net's driver where that is a
buffer, and at least ``sg13g2_buf_4``: 160 ``sg13g2_buf_4``, 14
``sg13g2_buf_8`` and one ``sg13g2_buf_16``. The ECO log of the kept run:

.. code-block:: text

   ECO skew round 1: 6652 registers 2.269 to 2.694 ns, spread 0.425 ns
   ECO skew: 169 buffers before 1135 registers under 2.374 ns
   ECO skew round 2: 6652 registers 2.335 to 2.694 ns, spread 0.359 ns
   ECO skew: 6 buffers before 24 registers under 2.374 ns
   ECO skew round 3: 6652 registers 2.374 to 2.694 ns, spread 0.320 ns
   ECO skew: the register spread is within 0.32 ns

The 175 buffers hold back 1,155 registers: 469 in ``u_metric``, 143 in
``u_pilot``, 130 in ``u_search``, 105 in ``u_tracker_a``, 90 in
``u_noise``, 87 in ``u_table`` and the rest in six other units. Holding
registers back costs hold on the paths into them: the fast corner's hold
fell from +0.065 to +0.055 ns in the ECO session, and the functional
repair round that follows, which ran before as well, put in 941 hold
buffers (975 without the trim) and left +0.092 ns.

The released outline reads 0.289 ns in the same session and is not
touched: its ECO database, DEF (SHA-256 883c6209...3e15) and GDS rebuild
byte for byte.

Results on the compact final
----------------------------

Own checks, 8 of 8 (``make signoff-own OUTLINE=compact``):

.. code-block:: text

   PASS clock_slew: 93780 clock pin slews within the clock-path limits (core_clk 200 ps, fabric_clk 200 ps, tck 200 ps); worst clock pin slew 192 ps at clkbuf_leaf_77_core_clk/A (slow, func), 18 s
   PASS skew: 21 clock figures in build/compact/checks/skew/skew.txt; largest register skew at the slow corner 0.290 ns (core_clk, func), within 0.350 ns; macro clock pins at least 0.113 ns ahead of the register leaves (core_clk, fast, func); pair-table clock pins at least 0.571 ns ahead of their earliest own capture register at the slow corner (u_table.u_tab_b1_m0.u_macro/A_CLK, core_clk, func), 26 s
   PASS signoff-own: 8 checks

The slow corner now spans 2.282 to 2.573 ns (0.290 ns), the typical corner
0.210 ns and the fast corner 0.148 ns. ``signoff run
signoff/porrima_compact.toml --only bench,size,placement,routing,power,
slack,constrained,exceptions,goals --record``: setup +0.926 ns, hold
+0.091 ns, logic power 40.95 mW (40.44 mW before, the new clock buffers),
cell area 1,050,850 um2 (1,048,320 before); 9 checks passed.

The compact views name new reference registers
(``u_sample_in.ahead_one[11]`` for ``core_clk``, ``u_ahb.status_copy[53]``
for ``fabric_clk``), so the integration notes' compact clock tables were
written again with ``checks/notes_clocks.py``; ``make check-timing-abstract
OUTLINE=compact`` then passes (2 cases, 12 clock rows), and ``make
check-abstract OUTLINE=compact`` finds 0 differences from the pin table.
The LEF's antenna figures changed on 9 pins.

Each of the three skew faults, planted by its own edit script in a copy of
the compact final outside the build and judged by ``make check-skew`` there,
fails the check with the text that its entry expects:

.. code-block:: text

   FAULT clkbuf_leaf_7__000794_ on clknet_leaf_7__000794_ (8 flops): sg13g2_buf_8 replaced by sg13g2_dlygate4sd3_1
   FAIL skew: register skew over 0.350 ns in 2 cases
   FAULT u_table.u_tab_b0_m0.u_capture_gate.u_cell clock moved from clknet_leaf_6_core_clk to clknet_4_0_0_core_clk, ahead of clkbuf_leaf_6_core_clk, clkbuf_leaf_4_core_clk, clkbuf_6_0__f_core_clk, clkbuf_5_0_0_core_clk
   FAIL skew: register skew over 0.350 ns in 2 cases, macro clock lead short in 6 cases, pair-table lead under 0.450 ns in 2 cases
   FAULT u_window.u_win_b0_m0.u_macro clock pins moved from u_window.u_win_b0_m0.u_macro_clock to clknet_leaf_5__000736_ of core_clk, 507 um away
   FAIL skew: macro clock lead short in 6 cases

Sign-off's faults check judges them in the release run (runs record
*Release 2.6*).

Not done here
-------------

- The ECO session, at sign-off's capacitance scale, reads the compact
  spread at 0.320 ns, 30 ps wider than the own check, which judges the
  limit on the register skew across the block.
- The tree builder's own balance is unchanged: the trim corrects the
  routed tree after the fact, and the candidate scale gate's subtree stays
  the latest.
