Flow and sign-off timing on one layout
======================================

The flow's routed session read the slow corner of release 1.0 (final of
commit c8e78d6) 0.25 to 0.34 ns more pessimistically than the whole sign-off
on the same paths. We took the final database, its DEF and both sets of
parasitics (the flow's ``porrima_slow.spef`` and sign-off's
``parasitics/slow_1p08V_125C.spef`` from the whole run) and timed two paths
in four sessions, each with the slow libraries only and the 120 MHz
functional constraints:

.. list-table::
   :header-rows: 1

   * - timer
     - database
     - parasitics
     - pilot sum ``u_pilot.sum_i[1][17]``
     - lane input ``u_lane_0.offset_q[11]``
   * - layout tool
     - flow's final
     - flow's extraction
     - +0.490 ns
     - +0.480 ns
   * - layout tool
     - flow's final
     - sign-off's extraction
     - +0.730 ns
     - +0.736 ns
   * - OpenROAD
     - sign-off's copy from the DEF
     - sign-off's extraction
     - +0.731 ns
     - +0.736 ns
   * - OpenROAD
     - sign-off's copy from the DEF
     - flow's extraction
     - +0.492 ns
     - +0.480 ns

The timers agree within 2 ps once they read the same parasitics, so the
difference is the extraction. Both sessions run the kit's extraction rules
with the LEF's cut resistances and scale the capacitance by 1.12 at the slow
corner. On the same DEF, the layout tool's extractor writes 2.86 million
capacitance entries against 1.77 million for OpenROAD's (which sign-off
runs), and 9.9% more total capacitance on the 72,315 nets that both hold
(median 10.2% on nets over 5 fF). Removing the metal fill before extraction
changes the layout tool's result by less than 0.1%. OpenROAD's extractor
run on the flow's DEF gives sign-off's file to the byte.

The partial sign-off that read +0.466 ns was not of the same layout. Its
layout has 149 fewer cells and 231 fewer nets than the whole run's, and its
worst path was the window read address (``u_segment.rd_addr[3]`` to
``A_ADDR[3]`` of ``u_win_b1_m2``) with slews of 0.8 to 1.4 ns. On the whole
run's layout the same path reads +0.458 ns in the flow and +0.766 ns at
sign-off, in line with the other paths.

We keep the layout tool's extraction in the flow. It is the pessimistic one,
so a layout that the flow closes carries about 0.25 ns more at sign-off, and
the closure is sized for the flow's reading, as if the difference were
unexplained.

Endpoint slack of release 1.0
-----------------------------

Every core clock setup endpoint below 2 ns at the slow corner, on the
release 1.0 final, read by ``flow/slack_histogram.tcl`` (``make
slack-histogram`` with ``SDC`` and ``HISTOGRAM_SPEF``) with either set of
parasitics and either grade's functional constraints. The port budgets stay
in ns, so the 7.407 ns reading is not the 8.333 ns one moved by 0.926 ns.

.. list-table::
   :header-rows: 1

   * - slack bin, ns
     - 8.333 ns, flow
     - 8.333 ns, sign-off
     - 7.407 ns, flow
     - 7.407 ns, sign-off
   * - -0.5 to -0.1
     -
     -
     - 48
     - 9
   * - -0.1 to 0.0
     -
     -
     - 101
     - 11
   * - 0.0 to +0.2
     -
     -
     - 433
     - 198
   * - +0.2 to +0.4
     -
     -
     - 641
     - 737
   * - +0.4 to +0.8
     - 35
     - 8
     - 526
     - 600
   * - +0.8 to +1.2
     - 732
     - 452
     - 519
     - 501
   * - +1.2 to +2.0
     - 1,342
     - 1,441
     - 1,386
     - 1,238
   * - endpoints under +1.2 ns
     - 767
     - 460
     - 2,268
     - 2,056

At 7.407 ns, 149 endpoints fail in the flow's reading and 20 in sign-off's.
The 767 endpoints under +1.2 ns at 8.333 ns in the flow's reading fall into
these groups (end registers and their start, count):

- the lane difference to the lane metric, inside each lane (189)
- the lane metrics into the pair search (``group_min_b``, ``even_residual``,
  ``odd_residual``, 166)
- the half and macro select into the lane inputs (114)
- the pair-table reads, macro output to capture register (111)
- the tracker gains and residuals into ``w``, ``i_sin`` and the other
  rotation terms (89)
- the pilot products and sums from the sample word (42)
- the noise remainder from the bit index (28)
- the search's gap and run registers, candidate points, LLR products and
  the window read address (28)
