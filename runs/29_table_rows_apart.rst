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
north edge and Metal2 0.025 um from it. The plan counted NW.b between
wells of one net (0.62 um, both wells on VDD), the wide Metal4 spacing
(0.24 um) and M2.b less the two margins (0.16 um), and the floorplan first
took the least multiple of the 0.42 um Metal3 and Metal5 pitch above
0.62 um, 0.84 um. Before any layout, two 512x64 layouts facing each other
as the rows do (bank 1 in R0, bank 0 mirrored above it) went through the
kit's main rule set with density, 130 s each:

.. list-table::
   :header-rows: 1

   * - slit
     - rules broken
   * - 0 um (release 2.3)
     - M2.b, ``metal1_pin_Offgrid``, TM1.c, TM2.c, M5.j
   * - 0.84 um
     - ``metal1_pin_Offgrid``, TM1.c, TM2.c, M5.j

The density rules fail because the pair has no fill, and the off-grid pin
points are the kit's own. The layouts with the 0.84 um slit below passed
the trial's deck in R0 and MY on both outlines, but the first release run
stopped at sign-off's drc on the released outline:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1465 s
        fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2825.03, 263.58) in porrima, ...

Sign-off runs the kit's well tables with connectivity on the block alone,
where the two macros' edge wells come out as different nets (the same
tables find 1,548 more places inside the macros, which sign-off leaves to
the kit, and found 774 there at release 2.3). The trial's main rule set
does not run them. The slit is therefore 2.1 um, the least multiple of
0.42 um over NW.b1's 1.8 um, and the floorplan check requires at least
1.8 um. On release 2.3's placed design it fails with three slits of
0.000 um, and on the 0.84 um layout with three of 0.840 um. The three
layouts below were built with the 0.84 um slit, and the finals with 2.1 um.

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

With the 0.84 um slit both outlines were built to the GDS and views and
judged by the own checks and by ``signoff run --only slack,electrical``:
register skew 0.277 ns (released) and 0.294 ns (compact), clock slew 176
and 183 ps, sign-off setup +1.213 / +0.287 / +0.382 ns and hold +0.083 /
+0.083 / +0.109 ns for ``porrima``, ``porrima_135`` and
``porrima_compact``. The release run on that layout then failed sign-off's
NW.b1 (first section).

With the 2.1 um slit the same scripts gave 0.386 ns (released) and
0.350 ns (compact), both over the limit. On the released final the south
strip's registers came 0.25 ns after the rest (mean 2.835 against 2.57 to
2.60 ns in the other regions), so the builder had balanced the south root
against a feed far shorter than the one routed down the table gap. The
feed is now hung again on the trial route, as a macro branch is, from the
tap and stages that bring the south registers' mean to the others' (taps
under the south root left out), once after the wires are sized and once
after the macro branches, whose bank 1 branches load the south side:

.. code-block:: text

   CTS south root registers round 1: its registers +0.138 ns from the others
   CTS south root fed from clknet_1_0_0_core_clk at 0.563 for 0.985, 540 um, 3 stages
   CTS south root registers round 2: its registers +0.015 ns from the others

.. list-table::
   :header-rows: 1

   * - slow corner (own checks, flow report)
     - released, release 2.3
     - released, 2.1 um slit
     - compact, release 2.3
     - compact, 2.1 um slit
   * - register skew
     - 0.349 ns
     - 0.245 ns
     - 0.309 ns
     - 0.390 ns
   * - least table lead to its own captures
     - 0.587 ns
     - 0.530 ns
     - 0.617 ns
     - 0.566 ns
   * - worst clock pin slew
     - 172 ps
     - 179 ps
     - 190 ps
     - 188 ps
   * - setup, flow report (135 MHz released, 120 MHz compact)
     - +0.093 ns
     - +0.141 ns
     - +0.785 ns
     - +0.175 ns
   * - hold, fast corner, flow report
     - +0.089 ns
     - +0.088 ns
     - +0.109 ns
     - +0.110 ns

The released outline meets every target with 105 ps of skew margin. The
compact outline misses the skew limit by 40 ps: its south registers came
out early (mean 2.497 ns) and the band late (2.623 ns, 0.365 ns apart
within the band), its latest registers behind bank 0's capture gates and
other gated groups in the band. The feed balance moved the compact
outline's south root three times after the branches without settling
(+0.069, +0.050, +0.053 ns), and its skew rose from 0.350 to 0.390 ns. This
stays open in ``signoff/pending``, with three changes tried on the tree's
cause: the south root, its feed balanced after sizing, and again after the
branches.

The compact outline also lost setup margin (+0.785 to +0.175 ns in the
flow report at 120 MHz): its worst path runs from the LLR word registers
to the product registers, which stand in neighbouring fences with the logic
between them outside both. Its global route ends with 9,350 tracks of
overflow on 4,169 gcell edges, 111 of them short of tracks (release 2.3:
4,555 tracks, none short), in the two table gaps: the table's write gate
is held north on this outline (23 registers north, 22 south after the
first fence round), so bank 1's write nets cross the rows through the
gaps. Detailed routing ends with no violation. The released outline's
global route ends with 4,280 tracks on 1,502 edges, none short.

A CI rehearsal of that commit failed the floorplan check on the released
outline: setup repair at detailed placement, after the fences had gone,
had taken one of bank 0's capture registers (``u_table.u_tab_b0_m2.q[6]``)
under the rows, 62 north and 1 south. The detailed placement step now puts
such a register back beside the nearest register of its group, and the
released layout was built again with that (the compact one moved no
register and is unchanged):

.. code-block:: text

   DPLACE u_table.u_tab_b0_m2.q\[6\]$_DFF_P_ of u_table.u_tab_b0_m2.u_capture_gate.u_cell back beside u_table.u_tab_b0_m2.q\[5\]$_DFF_P_
   DPLACE 1 registers back on their group's side, 0 gated groups left across the table rows

Own checks on the 2.1 um finals: 8 of 8 on the released outline, 7 of 8
on the compact one (skew). The release record gives the released figures
after the fix. Not done here: the whole sign-off, the placement
trial's deck and the MY trials, which the release run and its record cover
(runs record *Release 2.4*).
