Table rows apart
================

Release 2.3's placement trial ran the kit's deck on the block's GDS as
built and found M2.b where the two table rows stand back to back (runs
record *Hand-off trials*). This record covers the new layout of both
outlines from the same netlist and constraints: the slit between the rows,
the pins held at their release 2.3 rectangles, and the clock tree built
again. All layouts below were built with ``make`` from synthesis, four
threads a stage, and read at the slow corner.

Slit
----

The kit's 512x64 layout draws NWell and 2.81 um wide Metal4 up to its
north edge and Metal2 0.025 um from it. Across the slit the rules are NW.b
(0.62 um, both wells on VDD), the wide Metal4 spacing (0.24 um) and M2.b
less the two margins (0.16 um). The floorplan takes the least multiple of
the 0.42 um Metal3 and Metal5 pitch above 0.62 um, 0.84 um. Before any
layout, two 512x64 layouts facing each other as the rows do (bank 1 in R0,
bank 0 mirrored above it) went through the kit's main rule set with
density, 130 s each:

.. list-table::
   :header-rows: 1

   * - slit
     - rules broken
   * - 0 um (release 2.3)
     - M2.b, ``metal1_pin_Offgrid``, TM1.c, TM2.c, M5.j
   * - 0.84 um
     - ``metal1_pin_Offgrid``, TM1.c, TM2.c, M5.j

The density rules fail because the pair has no fill, and the off-grid pin
points are the kit's own. The floorplan check now requires the slit. On
release 2.3's placed design it fails with three slits of 0.000 um.

Pins
----

``flow/pin_table.py`` wrote ``flow/pins/released.txt`` and
``flow/pins/compact.txt`` from the release 2.3 LEFs (commit 351ed00). The
floorplan places all 194 signal pins from the table, so the pin placer no
longer moves the west pins (it moved 67 and 73 of them in the release 2.3
gap trial). On both finals the abstract check finds 0 differences between
the reissued LEF and the table, and it fails on a pin moved by one track
(fault ``pin_off_table``).

Three layouts
-------------

Each outline was built three times through the clock tree and global
route, each build adding one change:

- gap: the slit and the held pins, nothing else;
- fences: every clock gate whose registers the placer spread north and
  south of the rows gets a fence on the side that holds most of them, and
  the placer runs again;
- south root: the sinks under the rows hang on a root of their own.

The table gives, per outline (released / compact), the builder's tree nets
that have a driver or loads on both sides of the rows, the register spread
on the trial route once the tree wires are sized (tree stage log,
``CTS sized``), and the register arrivals on a fresh global route of the
global-route stage's database, a reading of our own that counts every
core clock register, as the skew check does but on global-route
parasitics. Release 2.3 is read the same way.

.. list-table::
   :header-rows: 1

   * - layout
     - nets crossing the rows
     - trial route, sized: skew, clock slew (ns)
     - global route: register spread (ns)
     - final own skew check (ns)
   * - release 2.3, rows abutted
     - 19 / 16
     - 0.482, 0.295 / 0.411, 0.177
     - 0.427 / 0.491
     - 0.349 / 0.309
   * - gap
     - 22 / 18
     - 1.204, 0.712 / 0.542, 0.209
     - 0.686 / 0.866
     - not built
   * - fences
     - 10 / 6
     - 0.351, 0.197 / 1.390, 1.632
     - 0.380 / 1.210
     - not built
   * - south root
     - 1 / 1
     - 0.294, 0.169 / 0.363, 0.202
     - 0.311 / 0.298
     - 0.277 / 0.294

On the gap layouts the late registers were in the south strip (released:
south 2.510 to 3.196 ns, west 2.512 to 2.809 ns) and behind gates whose
registers lie on both sides. The placer had spread 13 gated groups across
the rows on each outline: the eight LLR output buffer entries (32 north and
17 south on the released outline), the LLR product, word, output and
``llr`` gates, the table's write gate, and on the compact outline the
search's decision gate instead of the LLR output gate.

Fences
~~~~~~

``flow/place.tcl`` finds these groups after global placement and fences
each on its side, at the centre of the registers already there, sized for
60% density. Overlapping fences merge (the eight entries share one). A
first try moved the minority registers onto the nearest register of the
group without a fence and ran the placer again: a third of them went back
across in each round, and 12 and 2 groups still spanned the rows after
three rounds. With fences no group spans the rows after one round on the
released outline and two on the compact one (the table's write gate spread
in the second). The floorplan check fails where a group spans the rows:
13 gates on release 2.3's placed design, and one on a placed design with
one LLR entry register moved under the rows
(``tests/faults/span_table_rows.tcl``):

.. code-block:: text

   FAIL clock gate u_llr.g_entry\[0\].u_entry_gate.u_cell clocks 48 registers north and 1 south of the table rows
   CHECK 1 gated groups across the table rows
   CHECK FLOORPLAN FAIL: 1 faults

The fences halved the crossing nets, but the compact outline got worse on
the trial route (1.390 ns, one leaf net hanging a bank 0 capture gate
1,280 um away at 1.6 ns of slew) and on the global route (1.210 ns).

Crossing nets
~~~~~~~~~~~~~

The builder joins its clusters with straight wires. No vertical routing
layer passes over a table macro, so each tree net that joins the two sides
runs through a 60 um (80 um compact) table gap, which bank 1's buses
already fill, or round the rows' ends, up to 1.3 mm further than the
builder counted. Which nets cross, and at which level of the tree, changes
with every placement. The worst one on the released fence layout was a
single branch from (2251, 474) north to (2222, 40) south, 0.940 ns of slew
on the trial route.

``flow/cts.tcl`` therefore gives the sinks under the rows a south root
before the builder runs: an ``sg13g2_buf_16`` in the strip below the table
gap nearest their centre (x = 2629 um for 26 sinks released, 2441 um for
135 sinks compact), fed from the core clock net and kept by the builder.
The builder balances its tree against the rest, and the only net that
crosses the rows is its feed, which runs down that gap. The rest of the
tree method (gates at their registers' centre, wire sizing on the trial
route, macro branches) is unchanged.

The gap trial of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same count on the databases kept from that trial (3.78 um slit, pins
from the pin placer) explains its three open results:

- Compact at 0.408 ns with every cross-row load moved to its own side: the
  two rules moved leaf loads and lone far drivers, but 10 of the builder's
  own branch nets still crossed, 8 of them at level 11. The lateness came
  from the subtrees under those ten nets, so no single group was late.
- Pins put back from the LEF: the pin step changed the placement, and 20
  tree nets crossed on the released outline. The clock slew failure of
  the kept run was at such a branch (246 ps at ``clkbuf_12_11_0_core_clk``).
  The 0.451 ns and the spare tile came from a run whose database was not
  kept, and were not traced.
- Slit blockage: the obstruction was drawn in the tree stage and changed
  the builder's estimate of the ways round the rows, and with it the tree.
  20 and 13 nets crossed, against 17 and 10 without it, and skew rose to
  0.460 and 0.558 ns. No blockage is drawn now, since the rows already
  stop 10 um short of every macro.

Finals
------

Both outlines were then built to the GDS and views with ``make finals``,
and judged by the own checks and by ``signoff run --only
slack,electrical`` on each configuration's final:

.. code-block:: text

   PASS skew: ... largest register skew at the slow corner 0.277 ns (core_clk, func), within 0.350 ns; ... pair-table clock pins at least 0.554 ns ahead of their earliest own capture register at the slow corner (u_table.u_tab_b0_m2.u_macro/A_CLK, core_clk, func)
   PASS clock_slew: 89595 clock pin slews within the clock-path limits ...; worst clock pin slew 176 ps at u_noise.u_low_gate.u_cell/GCLK (slow, func)
   PASS skew: ... 0.294 ns (core_clk, func), within 0.350 ns; ... at least 0.595 ns ahead of their earliest own capture register ... (u_table.u_tab_b1_m0.u_macro/A_CLK, core_clk, func)     [compact]
   PASS clock_slew: 89703 clock pin slews ...; worst clock pin slew 183 ps at clkbuf_0_core_clk/A (slow, func)     [compact]
   figures: period_ns=8.333 setup_slack_ns=1.2125 hold_slack_ns=0.083218       [porrima]
   figures: period_ns=7.407 setup_slack_ns=0.28653 hold_slack_ns=0.083218      [porrima_135]
   figures: period_ns=8.333 setup_slack_ns=0.38223 hold_slack_ns=0.10873       [porrima_compact]

.. list-table::
   :header-rows: 1

   * - slow corner unless named
     - released, release 2.3
     - released, these finals
     - compact, release 2.3
     - compact, these finals
   * - register skew (own check)
     - 0.349 ns
     - 0.277 ns
     - 0.309 ns
     - 0.294 ns
   * - least table lead to its own captures
     - 0.587 ns
     - 0.554 ns
     - 0.617 ns
     - 0.595 ns
   * - worst clock pin slew
     - 172 ps
     - 176 ps
     - 190 ps
     - 183 ps
   * - setup, sign-off, 120 MHz
     - +1.107 ns
     - +1.213 ns
     - +0.942 ns
     - +0.382 ns
   * - setup, sign-off, 135 MHz
     - +0.181 ns
     - +0.287 ns
     -
     -
   * - hold, fast corner, sign-off
     - +0.087 ns
     - +0.083 ns
     - +0.107 ns
     - +0.109 ns

The compact outline lost 0.56 ns of setup at 120 MHz. Its worst path runs
from the LLR word registers to the product registers, which now stand in
two neighbouring fences, with the logic between them outside both
(flow report: +0.096 ns, ``u_llr.word_gap[12]`` to
``u_llr.product_high[33]``). Own checks pass 8 of 8 on both finals, with
every spare tile served (98 of 110 tiles with free rows released, 70 of
100 compact).

Not done here: the whole sign-off, the placement trial's deck and the MY
trials, which the release run and its record cover (runs record *Release
2.4*).
