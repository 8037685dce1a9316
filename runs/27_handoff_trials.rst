Hand-off trials
===============

Until now only the sign-off command judged the block's GDS, and
``[[rebuilt]]`` compared each view with a fresh build of itself. Nothing
showed that the LEF is true of the GDS, that a top can reach every pin and
land its straps on the taps, or that the Liberty views time the ports as
flat timing does. Three own checks now do that on both outlines, and
``make signoff`` runs them after the sign-off runs and the own checks. All
figures below are from the release 2.2 finals (DEF byte for byte
``ec909c51...`` released and ``837a0b00...`` compact), the GDS streamed
again after the fix of the second section.

Abstract against layout
-----------------------

``make check-abstract`` reads the committed LEF, the final GDS and DEF and
the integration notes (bands and tap tables). It found nothing wrong in
either outline:

.. code-block:: text

   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 36842 TopMetal2 shapes against 2 bands (released, 4 s)
   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 30086 TopMetal2 shapes against 2 bands (compact, 3 s)

The nearest TopMetal2 fill lies 5.37 um (released) and 5.93 um (compact)
from a band. The notes said that the abstract obstructs TopMetal2 outside
the bands, while it leaves each band and its 5 um clearance open (40 um).
The notes now say so. Fault ``moved_lef_pin`` (``ahb_hwdata[5]`` moved
10 um) fails it with six problems on both outlines. A tap moved 2 um, a
fill square drawn in a band and a cut Metal2 obstruction were each seen
failing by hand.

Timing abstracts against flat timing
------------------------------------

``make check-timing-abstract`` times a top of the Liberty view with the
block's budgets, ``sg13g2_buf_4`` drivers, 20 fF loads and derates, and
compares each port group and each port with flat timing of the final (the
flow's extraction). The tolerance is 20 ps of optimism: about 10 ps for the
clock port's driver, which sees the view's lumped pin capacitance in place
of the routed net, up to 8 ps of table interpolation, and 1% of an output
arc. Worst differences, abstract minus flat slack (ns):

.. list-table::
   :header-rows: 1

   * - case
     - ports
     - most optimistic
     - most pessimistic
   * - released, 120 MHz, slow
     - 313
     - +0.0079 (``scan_in[0]`` setup)
     - -0.1287 (``ahb_hrdata[6]`` hold)
   * - released, 120 MHz, fast
     - 313
     - +0.0069 (``scan_in[0]`` setup)
     - -0.0536 (``m_axis_tdata[39]`` setup)
   * - released, 135 MHz, slow
     - 313
     - +0.0079 (``scan_in[0]`` setup)
     - -0.1287 (``ahb_hrdata[6]`` hold)
   * - compact, 120 MHz, slow
     - 311
     - +0.0174 (``s_axis_tdata[14]`` hold)
     - -0.1372 (``ahb_hrdata[24]`` setup)
   * - compact, 120 MHz, fast
     - 311
     - +0.0102 (``scan_in[4]`` setup)
     - -0.0528 (``ahb_hreadyout`` hold)

The pessimism is on outputs, where the view gets no clock reconvergence
credit between the launch register and the reference register. Each run
took 13 s. What failed first, and what changed:

- A first top held the block instance at derate 1.0. AHB setup came out
  0.142 ns optimistic and scan hold 0.131 ns. On ``ahb_hrdata[8]`` the
  view's clock-to-output is the flat path divided by 1.05, so the delay
  arcs carry no derate, while the setup and hold arcs do. The view is
  right for a top that derates the block as its own cells (a cell-delay
  derate leaves check arcs alone), and the notes now say so.
- The budgets count from one reference register per clock, which the top
  does not have. The notes gave a register mean instead, described once as
  without derate and once as with it, and its fast ``core_clk`` figure
  (1.204 ns) lay above the late arrival at the reference register
  (1.128 ns). The notes now give the early and late arrival at each
  reference register at every corner, counted from the clock's arrival at
  the block's pin as the view gives it, and the check takes them from
  there and fails where one is more than 1.5 ps from flat.
- At the fast corner a session picks its own reference register, up to
  32 ps from the committed SDC's on the compact outline (ahb setup 0.033 ns
  optimistic against it). The flat side now counts from the committed
  SDC's registers, and the session's own pick is reported.
- Not compared, and printed as such: the reset bounds that end on the
  reset bypass muxes (unclocked, no arc in the view), and on the compact
  outline the path from ``scan_in[1]`` to a ``fabric_clk`` flop's scan
  input, which the SDC bounds with ``-ignore_clock_latency`` and no arc can
  carry (scan is held off in ``func``).

Sign-off's own per-endpoint figures are printed beside them where a run
folder exists. They come from sign-off's extraction and its own reference
registers, so they are not compared, and the 0.5 ns between sign-off and
flat on AHB setup was not traced. Faults ``fast_llr_output_arc`` (one
``m_axis_tdata[0]`` arc halved, 2.28 ns optimistic) and
``shifted_notes_latency`` (one notes figure 20 ps off) fail it.

Placement trial
---------------

``make placement-trial`` places the block from its committed LEF in a die
with a 40.32 um margin (12 times 3.36 um, a common multiple of the 0.48 and
0.42 um track pitches), puts one top pin across the margin from each of
the 194 signal pins, routes them on Metal2 to Metal5, draws a 30 um
TopMetal2 strap in each band (``VDD`` lower, ``VSS`` upper) with a 2 x 15
TopVia2 array on each same-rail tap, fills the margin, merges the top with
the block's final GDS and checks the result.

.. list-table::
   :header-rows: 1

   * - step
     - released, R0
     - compact, R0
   * - die
     - 4493.76 x 1059.66 um
     - 4098.72 x 976.50 um
   * - pins north, south, west
     - 37, 51, 106
     - 37, 51, 106
   * - route: overflow, DRC, antenna, open nets
     - 0, 0, 0, 0 (1 s)
     - 0, 0, 0, 0 (1 s)
   * - margin fill
     - 147,831 shapes
     - 134,821 shapes
   * - merge: Activ, GatPoly fill
     - 15,330 (3.72%), 16,221 (2.38%), 19 s
     - 14,000 (4.04%), 14,430 (2.52%), 15 s
   * - connectivity
     - 194 of 194 pins; each strap 5 taps, 150 TopVia2
     - 194 of 194 pins; each strap 5 taps, 150 TopVia2
   * - TM2.bR
     - no wide lines side by side
     - no wide lines side by side
   * - kit deck with density
     - M2.b 14, and 6,912 inside the kit's SRAMs; 38 min 45 s, 6.0 GB
     - M2.b 14, and 6,912 inside the kit's SRAMs; 34 min 57 s, 5.0 GB

The same route, connectivity, TM2.bR and picture passed with the block
placed in MY on both outlines (pins on the east edge, block at
x = 4453.44 and 4058.40 um). The deck on the released MY layout (two
parts, 57 min 38 s) gave the same markers as R0: M2.b 14, and 6,912 inside
the kit's SRAMs. It was not run on the compact MY layout.
Only ``s_axis_tdata[3]`` needed an antenna repair (one layer jumper on its
stub): it reaches 163.7 of the 200 ratio inside the block. Both routers
reach every pin in plane from outside the outline, since the abstract
obstructs the whole outline, pins included. A pin moved to Metal1 stops the
router with no access point (fault ``trial_pin_under_obstruction``).

.. image:: ../doc/porrima_trial_west.png
   :width: 300

The west end of the released trial (``make trial-picture``): the west pins
and their stubs, the two straps with the TopVia2 arrays on the first
``VDD`` and ``VSS`` taps, and the block's TopMetal1 taps and grid.

The deck found two rules broken, both in the kit's SRAMs:

.. code-block:: text

   trial-drc: 38 tables, 597 rules in build/trial/drc/trial_porrima_trial_full.lyrdb
     metal1_pin_Offgrid: 768 markers inside the kit's RM_IHPSG13_1P_256x48_c2_bm_bist, which the deck gives on that layout alone
     metal1_pin_Offgrid: 6144 markers inside the kit's RM_IHPSG13_1P_512x64_c2_bm_bist, which the deck gives on that layout alone
     M2.b: 14 markers
   FAIL trial-drc: 14 markers on 1 of 597 rules (wall 38:45.34, largest process 6.0 GB)

- ``metal1_pin_Offgrid``: the kit's SRAM layouts put Metal1 pin shapes off
  the 5 nm grid, and the deck reports the same rule on each SRAM layout
  alone (768 and 1,024 points, 81 and 102 s a run). The check runs the deck
  on each kit SRAM alone and counts a marker as the kit's only for a rule
  found there, a place inside a copy of that SRAM and no more than that
  layout's count per copy. Density rules never count as the kit's.
- M2.b: the 14 markers lie in the 512x64 sub-cells and stand for 3,864
  places where the two table rows meet (y = 263.16 um released, 278.28 um
  compact). The kit draws Metal2 0.025 um from that edge, so abutted rows
  leave 0.05 um against 0.21 um. Sign-off takes the kit's macros as black
  boxes and did not see it. This is a fault of the floorplan, and it stays
  open (next section).

Table rows one row apart
------------------------

A gap of 3.78 um between the rows clears M2.b and NWell spacing (NW.b,
0.62 um), since the kit draws NWell and Metal4 up to the edge as well. The
floorplan and its check took the gap, and both outlines were built again
from synthesis in 6 min 29 s. The tree did not survive it:

.. list-table::
   :header-rows: 1

   * - slow corner
     - released skew, clock slew
     - compact skew, clock slew
   * - rows abutted (release 2.2)
     - 0.349 ns, 172 ps
     - 0.309 ns, 190 ps
   * - one row apart
     - 0.394 ns, 280 ps
     - 0.433 ns, 194 ps
   * - one row apart, two tree rules
     - 0.334 ns, 197 ps
     - 0.408 ns, 189 ps

The tree builder was no worse (0.120 and 0.140 ns on the placement
estimate). The flow's tree wire rules then hung capture gates of both
banks, 0.43 mm apart across the rows, on one leaf net and moved its driver
into a table gap (``clknet_leaf_12`` 1,929 um, 280 ps at the
``u_tab_b1_m0`` capture gate). A blockage over the slit made it worse
(0.460 and 0.558 ns). Two rules (move a driver toward a lone far load only
if it drives nothing else, and move a load that sits across the rows from
its driver to a near tree net on its own side) closed the released outline
with setup +0.254 ns at 135 MHz in the flow's report but left the compact one at 0.408 ns, with
no single late group. The pin placer also moved 67 and 73 west pins, by up
to 71 um. Pins placed back from the committed LEF kept them, but on that
placement the released outline failed skew (0.451 ns), clock slew and a
spare tile. None of this landed: the rows stay abutted, and the M2.b
markers stand in ``signoff/pending`` and in the README until the tree is
closed with the gap.

GDS stream
----------

The merge check compares the block cell of the merged layout with the
final GDS, and a look at its sub-cells showed that the block's GDS drew
121 of the 125 sub-cells that the two SRAM layouts share twice: the
stream read both kit files into one library, which merges cells of the
same name, and their contents are equal. The stream now keeps the first
copy (``SkipNewCell``). The DEF, netlists, parasitics and views are
unchanged, and the GDS files shrink:

.. list-table::
   :header-rows: 1

   * - GDS
     - release 2.2
     - now
   * - released
     - 152,220,800 bytes, ``442e5902...``
     - 151,674,652 bytes, ``bc5504ee...``
   * - compact
     - 128,974,840 bytes, ``8e49cca9...``
     - 128,428,692 bytes, ``1d7a3b85...``

Sign-off lvs passed on the new compact GDS (11 of 11, 666 s), and the
release run judges both.

Faults and make
---------------

Each check was seen failing on a planted fault, as entries in
``signoff/porrima_faults.toml`` and ``signoff/porrima_compact_faults.toml``
(13 more per outline): a moved LEF pin, a pin moved to Metal1, the strap
bands lost from the LEF, a short tap, an input without antenna gate area,
a halved output arc, a notes latency 20 ps off, a strap moved out of its
band, a top pin moved under the block, a block cell not as built, a close
TopMetal2 pair, a TopMetal2 gap of 1 um (the deck's topmetal2 table alone,
about a minute) and a picture without TopVia2. A faults run of the compact
configuration with all 25 (``--only faults``, four jobs, 417 s) caught 24
and refused ``fast_llr_output_arc``, whose ``says`` text the clean report
holds too, in its tolerance line. With the failure line's own words
(``ns more optimistic than flat``) the released configuration's faults run
caught 25 of 25 (485 s).

``make signoff`` builds the trial's route and merged layout of both outlines
before the sign-off runs, whose faults read them, and runs
``handoff-checks`` (abstract, timing, placement trial) of both outlines side
by side at the end: 44 min, nearly all of it the deck.

Not run or open
---------------

- M2.b between the table rows (above), open.
- The deck on the compact MY layout. The kit's extra rules ran once, on
  the compact R0 layout (runs record *Release 2.3*).
- The y spans of the released tap table are not parsed by the abstract
  check.
