Release 2.4
===========

Release 2.4 is commit ce5a87b: the layouts of both outlines with the table
rows 2.1 um apart, the pins of release 2.3 and the rebuilt clock tree (runs
record *Table rows apart*). ``make signoff SIGNOFF_FLAGS=--release`` ran
in a clean clone of ce5a87b with an empty ``build/`` (a link to an empty
folder) and did not give a release: two of its three sign-off runs were
killed for memory, and the third failed its faults check on three faults
of our own. What it did give is below, with the runs made afterwards on the
same build.

Earlier runs
------------

Three earlier release runs of this job stopped before the end:

- d4bc647: after 7 min, since the views' spare map was written before the
  views' folder existed in an empty build (fixed in 8bc9d43, review V7).
- 8bc9d43: stopped by its process group id after sign-off's drc on the
  released outline found NW.b1 along the 0.84 um slit (review V8); the
  slit became 2.1 um.
- 6d30781: stopped by its process group id after a CI rehearsal of the
  same layout failed the floorplan check on a capture register that setup
  repair had taken across the rows (review V9).

The run
-------

The run of ce5a87b took 2 h 0 min 11 s and ended with exit 2 (largest
process 10.6 GB). It
rebuilt both finals byte for byte as they had been built in the working
build (GDS SHA-256 71af2f9a... released, 8a04ba94... compact), then ran
the two outlines' sign-off runs side by side (commit 2b984b4). With two
trial DRC runs of our own beside them, the machine ran out of memory 35 to
40 minutes in, and the kernel killed both sign-off processes:

.. code-block:: text

   Out of memory: Killed process 22210 (python3) total-vm:15720348kB, anon-rss:9650516kB, ...
   Out of memory: Killed process 22215 (python3) total-vm:14610312kB, anon-rss:8616544kB, ...

``porrima`` had by then passed lock, rebuilt, design, size, structure,
antenna, grid, equiv, placement, macros, bench, crossings, coverage,
parasitics, electrical, slack, corners, constrained, exceptions, gatesim,
clocks, sdc and power. ``porrima_compact`` had passed the same but
electrical, which failed at the slow and typical corners in every mode:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 626 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew29328/A 1.03 ns (at most 0.75), rebuffer9549/A 0.9 ns (at most 0.75)

Those six pins lie at the south mouth of the compact outline's west table
gap. Their nets start at repair buffers at the gap's north mouth, 430 um
away, but the router took them round the rows' end (2.3 to 3.0 mm of wire),
since the gaps are full (111 gcell edges short of tracks, runs record
*Table rows apart*). The flow's own final report lists the same pins
(1.15 ns).

``porrima_135`` then ran alone to its end:

.. code-block:: text

   ERROR faults       23 of 26 items passed, 409 s
        error fast_llr_output_arc: the command fails without the fault: ... check-timing-abstract] Error 1
        error shifted_notes_latency: the command fails without the fault: ... check-timing-abstract] Error 1
        error weak_clock_root: the fault's build failed, which is no catch ...: FAULT not planted: no single root buffer among the 1 buffers on core_clk
   SIGNOFF FAIL porrima_135 (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

Every sign-off check of the layout passed, and three of our own faults
could not be judged: the copies that the two timing abstract faults run in
lacked the early parasitics that the views now read, and the weakened
clock root looked for a root buffer with two loads, where the rebuilt tree
has one. Both were fixed in 71ba836 (faults only, no design file changed).

The own checks passed 8 of 8 on the released final and 7 of 8 on the
compact one (skew 0.390 ns). The hand-off checks passed on both outlines:

.. code-block:: text

   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 36842 TopMetal2 shapes against 2 bands (released, 4 s)
   PASS timing_abstract: 3 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 32:29.90, largest process 6.0 GB)
   PASS handoff-checks (released): 3 checks
   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 30086 TopMetal2 shapes against 2 bands (compact, 3 s)
   PASS timing_abstract: 2 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 28:18.51, largest process 5.0 GB)
   PASS handoff-checks (compact): 3 checks

The kit's deck finds no M2.b and no NW.b marker in either trial top in
R0, and the only markers are the kit's off-grid pin points inside the
SRAM copies, as at release 2.3.

Runs after it
-------------

On the same build, in the same clone:

- ``make placement-trial TRIAL_ORIENT=MY`` on both outlines of the working
  build, whose GDS and views equal the run's, after the run:

  .. code-block:: text

     PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 33:05.46, largest process 6.0 GB)
     PASS placement-trial (released, MY): 6 steps
     PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 28:25.35, largest process 5.0 GB)
     PASS placement-trial (compact, MY): 6 steps

- ``signoff run signoff/porrima.toml --release`` in the release clone, by
  hand after the kill, alone beside the release run's later steps: 34 min
  50 s, the same result as ``porrima_135``:

  .. code-block:: text

     SIGNOFF FAIL porrima (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

- ``signoff run ... --only faults`` with the faults fixed in 71ba836, in a
  clone of afd21d3 whose ``build/`` is the release build: ``porrima_135``
  26 of 26 in 5 min 10 s, ``porrima`` 26 of 26 in 4 min 31 s, and
  ``porrima_compact`` 23 of 26: its three skew faults cannot be judged,
  since the compact final already fails the skew check without them. A
  first try of the last two side by side filled the disk with the faults'
  copies of the project and was run again one after the other. These are
  partial runs and sign nothing off.
- The compact outline's sign-off was not run again, for lack of time. Its
  electrical failure stands whatever the other checks give.

Figures
-------

Sign-off figures from the release run (``porrima_135``) and the run by
hand (``porrima``); the compact figures come from the items that passed
before its run was killed, read from its folder, and were not judged as a
whole run. Own checks from the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - porrima, 120 MHz
     - porrima_135
     - porrima_compact, 120 MHz
   * - setup, slow corner
     - +1.107 / +0.181 / +0.942 ns
     - +1.181 ns
     - +0.295 ns
     - +0.407 ns
   * - hold, fast corner
     - +0.087 / +0.087 / +0.107 ns
     - +0.087 ns
     - +0.087 ns
     - +0.108 ns
   * - power, logic power
     - 147.7 / 166.1 / 147.6 mW, 40.0 / 44.9 / 39.8 mW
     - 147.6 mW, 39.9 mW
     - 166.0 mW, 44.8 mW
     - not judged, 40.4 mW
   * - static IR drop, VDD
     - 0.36 / 0.40 / 0.49% (worst rail)
     - 0.32% (3.78 mV)
     - 0.35% (4.25 mV)
     - not judged
   * - register skew (own)
     - 0.349 / 0.309 ns
     - 0.299 ns
     - the same tree
     - 0.390 ns
   * - least table lead (own)
     - 0.587 / 0.617 ns
     - 0.514 ns
     - the same tree
     - 0.566 ns
   * - worst clock pin slew (own)
     - 172 / 190 ps
     - 188 ps
     - the same tree
     - 188 ps
   * - data slew (sign-off electrical)
     - met
     - met
     - met
     - 6 pins over, 1.03 ns
   * - trial DRC markers (kit's deck, R0)
     - 14 M2.b, 6,912 kit
     - 0, 6,912 kit
     - the same GDS
     - 0, 6,912 kit

Products
--------

SHA-256 of the products of the run (equal to the working build's):

.. list-table::
   :header-rows: 1

   * - product
     - released
     - compact
   * - GDS
     - 71af2f9a...21a2
     - 8a04ba94...ee88
   * - DEF
     - 97051fd8...f05b
     - 6ac7884e...eae1
   * - netlist
     - ef34ce72...2709
     - 81238da1...813a
   * - SPEF
     - 3ae0e6f5...1d49
     - 354e89b3...015e
   * - LEF (committed)
     - f54a82a7...0252
     - 676923e9...09af
   * - slow Liberty (committed)
     - b256d4a3...3a80
     - cbb95074...bd07

The committed views equal the run's (sign-off's rebuilt check passed in
both configurations that ran to the end).

CI
--

A rehearsal of ``.ci/run`` in a clean clone of ce5a87b, with ``env -i``
(the path and an empty ``HOME`` only), passed in 15 min 5 s beside the
release run's sign-off, and one of 3b7435f (the records above, the fault
fixes and the sequential sign-off again) in 11 min 57 s beside two
placement trials.

Not run
-------

- A release: no configuration has SIGNOFF PASS. The released outline's
  two configurations passed every check but faults in whole runs, and the
  fixed faults in partial runs. The compact outline's whole run was killed.
- The kit's extra rules on the trial tops: started beside the release run
  and stopped by their process group ids when the machine ran out of
  memory; they were not run on any layout of this release.
- The kit's well tables, which sign-off runs, were run by us on the final
  GDS of the 0.84 um layout and gave no marker where sign-off gave 2,328
  on its own copy of the layout, so that run is no stand-in.
