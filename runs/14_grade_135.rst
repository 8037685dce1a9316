Closure at 135 MHz
==================

From commit 7786451 on, every stage of the flow is closed at the 135 MHz
grade (7.407 ns), and the 120 MHz grade is judged on the same layout. The
constraints of both grades now hold data nets to 0.75 ns of transition,
placement models the macro clock lead as a -0.5 ns latency on the SRAM
clock pins, and the pair-table branches of the clock tree aim at a 0.55 ns
lead. Each run below went from synthesis to the filled GDS in 4 to 5
minutes. The slack figures are the flow's own reading of the slow corner
(the pessimistic one, runs record *Flow and sign-off timing on one
layout*) unless they are marked as sign-off's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, placed
     - setup, final
     - what failed
   * - A
     - release 1.0 RTL under the grade's constraints
     - +0.300 ns, pair-table reads worst
     - +0.139 ns
     - reference for the RTL changes
   * - B
     - table capture behind a clock gate, select copies (f89c052)
     - +0.547 ns
     - +0.150 ns; sign-off +0.284 ns, hold +0.079 ns
     - sign-off electrical: 258 pins over 0.75 ns, up to 1.487 ns
   * - B2
     - macro branches may start at the clock port
     - same as B
     - +0.136 ns
     - one ``tck`` tree pin at 0.20 ns against 0.20 ns
   * - C
     - pilot estimator's own copy of the write word (873f0a8), repeaters on
       all three clocks
     - not read
     - +0.175 ns
     - six core clock pins over 0.2 ns, up to 0.54 ns
   * - D
     - a tie cell per load, repeaters by length, weak tree buffers upsized
       (6ddc494)
     - not read
     - +0.136 ns; sign-off +0.327 ns (135 MHz), +1.253 ns (120 MHz), hold
       +0.085 ns
     - sign-off electrical: 4 pins of the scan enable tree at 1.44 ns
   * - E
     - the scan enable tree repaired in shift mode (984334f)
     - not read
     - +0.160 ns, hold +0.087 ns; sign-off +0.289 ns, hold +0.085 ns
     - sign-off slack, electrical, clocks and parasitics pass, and the own
       checks pass; the whole runs of both grades failed crossings
   * - F
     - every chain ends on a core clock flop (2e313be)
     - +0.493 ns
     - +0.114 ns, hold +0.098 ns
     - nothing (runs record *Release 1.1*)

The slews that sign-off found in B and D were all on constant nets, which
the layout tool never times and so never repairs. In B the placer had
buffered the tie net that holds the reset pins of the 4,128 registers
without a reset, and its buffers reached 1.5 ns:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 258 pins over; worst rebuffer380/A 1.487 ns (at most 0.75), rebuffer378/A 1.487 ns (at most 0.75)

Each tie output now gets its own tie cell at the floorplan (4,128
``sg13g2_tiehi`` and 53 ``sg13g2_tielo``). In D the rest were on the scan
enable tree, which the functional constraints hold low:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst load_slew26792/A 1.438 ns (at most 0.75), scan_en_tree_4_0_buffer/A 1.433 ns (at most 0.75)

The shift-mode sessions of the clock tree, global route and ECO stages now
repair slews and loads too, with scan enable free. On E the ECO found the
scan enable pins of the new capture gates at 0.81 to 0.87 ns in shift mode
and repaired them (147 nets routed again).

The whole runs on E stopped at one crossing in func and mbist in both
grades. The stitch had ended chain 2 on the fabric reset synchronizer's
second stage, and the scan outputs are timed on the core clock:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_fabric_rst.second_stage (fabric_clk) to scan_out[2] (core_clk).

A chain now ends on the last flop of its order that the core clock port
reaches through buffers, inverters and clock gates alone and that is no
synchronizer stage (``u_ahb.status_snapshot[27]`` for chain 2 of F). Both
whole runs on E were stopped once that was found, in their DRC.

The clock slews of B2 and C came from tree wires that placement reads far
shorter than they route. One buffer of C fed a tree buffer 420 um away
across the table rows through 0.40 pF of routed wire, where the placed
estimate was about 0.1 pF. Repeaters are now placed by the length of the
path round the macros alone, one every 400 um, and a tree buffer whose
loads see over 0.12 ns at placement takes the next larger size. The tree is
built to about 0.17 ns once routed, 30 ps under the 0.2 ns limit. E's
worst clock pin is 166 ps at the slow corner and F's 167 ps (189 ps at
release 1.0), at a cost in register skew: 0.476 ns on E and 0.657 ns on F
at the slow corner, against 0.238 ns at release 1.0.

Table reads
-----------

The 512x64 macro's clock-to-output is 6.43 to 6.46 ns at the slow corner.
With the enable multiplexer in front of the capture registers, the table
reads were the worst endpoints at placement in A (``u_tab_b0_m2.q[53]``
from ``A_DOUT[53]``, +0.300 ns with the modelled lead). Behind a clock gate
on the read strobe the same reads read +0.547 ns at placement in B, and
+0.287 against +0.528 ns on the routed layouts of A and B. The pair-table
leads lie between 0.545 and 0.729 ns at the slow corner on E and between
0.526 and 0.684 ns on F (own skew check, func and shift), against the 0.45 ns floor that
the check now enforces.

Select copies
-------------

``select_half`` to the lane inputs (``u_lane_*.offset_q``), A against B,
same flow:

.. list-table::
   :header-rows: 1

   * - stage
     - A, one select register
     - B, a copy per window macro
     - gained
   * - detailed placement, ideal clocks
     - +0.77 ns
     - +0.84 ns
     - 0.07 ns
   * - final, flow's extraction
     - +0.509 ns
     - +0.702 ns
     - 0.19 ns

The copies cut the select's own part of the path at placement from 1.36 to
0.87 ns (select register to the half multiplexer), but the multiplexer
output then crosses the window row to the OR of the six macros, which the
single register's path had done on the far side of the multiplexer. The
path's arrival is set by the data from the far macro's capture register,
which no copy shortens, so the gain at placement is 0.07 ns, short of the
0.5 ns that was set as the condition for going ahead. The grade went ahead
because this path is not the limit at 7.407 ns: A reads +0.509 ns on it
with no copy, and E +0.670 ns (+0.897 ns at sign-off). The loop stays at
17 cycles, as the RTL assertion checks on every symbol of the bench.

Worst paths before and after
----------------------------

Worst slack of each group of release 1.0's worst paths, on release 1.0's
final and on E, at the slow corner, read with the flow's and with
sign-off's parasitics (``flow/slack_histogram.tcl``; sign-off's parasitics
of E from the partial run on E). "Over 2" means that no endpoint of the
group is below 2 ns.

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 at 8.333, flow / sign-off
     - 1.0 at 7.407, flow / sign-off
     - E at 8.333, flow / sign-off
     - E at 7.407, flow / sign-off
   * - pilot sums
     - +0.490 / +0.730
     - -0.436 / -0.196
     - +1.827 / over 2
     - +0.901 / +1.091
   * - lane inputs from the select
     - +0.480 / +0.736
     - -0.446 / -0.190
     - +1.596 / +1.823
     - +0.670 / +0.897
   * - window read address
     - +0.458 / +0.766
     - -0.468 / -0.160
     - over 2
     - over 2
   * - pair-table reads
     - +0.968 / +0.967
     - +0.042 / +0.041
     - +1.384 / +1.364
     - +0.458 / +0.438
   * - lane metrics
     - +0.838 / +1.028
     - -0.088 / +0.102
     - +1.087 / +1.321
     - +0.161 / +0.395
   * - pair search
     - +0.811 / +0.956
     - -0.115 / +0.030
     - +1.088 / +1.214
     - +0.162 / +0.288
   * - trackers
     - +0.788 / +0.952
     - -0.138 / +0.026
     - +1.086 / +1.241
     - +0.160 / +0.315
   * - noise estimator
     - +0.907 / +1.045
     - -0.019 / +0.119
     - +1.978 / over 2
     - +1.052 / +1.256
   * - LLR output
     - +1.125 / +1.268
     - +0.199 / +0.342
     - +1.119 / +1.288
     - +0.193 / +0.362

The window read address needed no change of its own: its release 1.0 path
ran on single-drive cells with slews of 0.8 to 1.6 ns, and the 0.75 ns
transition limit now keeps such a net buffered. E's worst core endpoints
are the lane metrics into the pair search and the tracker rotation terms,
arithmetic that timing repair sized, with +0.288 ns at sign-off.
