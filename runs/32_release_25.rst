Release 2.5
===========

Release 2.5 is commit 9d9146d: the BIST status order (runs record *BIST
status order*), the south-side rule for gated groups held under the table
rows, the views, notes and sign-off record of the new layouts of both
outlines. ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of
9d9146d with an empty ``build/`` and gave SIGNOFF PASS for both grades on
the released outline. The compact outline stays open on its register skew.

Earlier run
-----------

A release run of 8e570b6 (the RTL, flow and views of this release, before
the notes and the record were brought up to the new layouts) rebuilt both
finals with the same GDS and stopped after its first sign-off run:

.. code-block:: text

   ERROR faults       25 of 27 items passed, 410 s
        error fast_llr_output_arc: the command fails without the fault: ... check-timing-abstract] Error 1
        error shifted_notes_latency: the command fails without the fault: ... check-timing-abstract] Error 1
   FAIL  record       15 of 18 items passed, 0 s
        fail cell_area_um2: 1.0698e+06, recorded as 1.0461e+06 (within 2.09e+04)
        fail excepted_endpoints: 8822, recorded as 8844 (within 0.02)
        fail wire_length_um: 4.6342e+06, recorded as 4.4743e+06 (within 8.95e+04)
   SIGNOFF FAIL porrima (not signed off): 29 passed; failed: faults, record; not applicable: lock, frozen, levels

The integration notes still named release 2.4's reference registers, so
the timing abstract check failed without any fault, and the record held
release 2.4's figures. Its lock check read N/A because the clone had no
locked limits beside it; the clones of the later runs had them. The run
was stopped by its process group id during the 135 MHz sign-off. The
notes' clock tables are now written by ``checks/notes_clocks.py`` (commit
461b8af), and the figures were recorded with ``--record`` on each
configuration's final in the working build, whose GDS and DEF equal the
release clone's byte for byte (commit 555d490).

The run
-------

The run of 9d9146d took 2 h 31 min 59 s and ended with exit 2, for the
compact outline's sign-off verdict and its own skew check. It ran the three
sign-off runs one after the other, with the two MY trials below beside the
first of them, and nothing ran out of memory.

.. code-block:: text

   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS porrima_135: 32 passed; not applicable: frozen, levels
   ERROR faults       24 of 27 items passed, 454 s
        error late_macro_clock: the command fails without the fault: make[2]: *** [checks/checks.mk:61: check-skew] Error 1
        error short_table_lead: the command fails without the fault: ...
        error slow_register_leaf: the command fails without the fault: ...
   SIGNOFF FAIL porrima_compact (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

Both finals were built as in the working build (GDS SHA-256 8dc23050...43bd
released and 1c7c89df...0ce7 compact, the DEF equal too), and every
committed view was rebuilt byte for byte (``rebuilt`` 9 of 9 in every
configuration). The compact outline passed every check of its layout,
electrical included (worst data slew 0.645 ns against 0.75 ns), and failed
only the three skew faults, which cannot be judged while its clean final
fails the own skew check (0.374 ns, ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``porrima`` (120 MHz)
     - ``porrima_135``
     - ``porrima_compact``
   * - setup slack
     - +1.197 ns
     - +0.271 ns
     - +0.923 ns
   * - hold slack
     - +0.084 ns
     - +0.084 ns
     - +0.091 ns
   * - power, logic power
     - 147.8, 40.1 mW
     - 166.2, 45.0 mW
     - 148.2, 40.4 mW
   * - static drop, VDD
     - 0.32% (3.79 mV)
     - 0.36% (4.26 mV)
     - 0.34% (4.04 mV)
   * - worst data slew
     - 0.621 ns
     - 0.621 ns
     - 0.645 ns
   * - rtl check, compare points on random cycles
     - 607 of 23,756
     - 607 of 23,756
     - 609 of 23,756
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Own checks: 8 of 8 on the released final (skew 0.241 ns, clock slew
178 ps, lead 0.533 ns), 7 of 8 on the compact one (skew 0.374 ns, clock
slew 192 ps).

The hand-off checks passed on both outlines in R0:

.. code-block:: text

   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 36842 TopMetal2 shapes against 2 bands (released, 3 s)
   PASS timing_abstract: 3 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 34:44.13, largest process 6.3 GB)
   PASS handoff-checks (released): 3 checks
   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 30086 TopMetal2 shapes against 2 bands (compact, 3 s)
   PASS timing_abstract: 2 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 29:39.20, largest process 5.0 GB)
   PASS handoff-checks (compact): 3 checks

Runs beside it
--------------

- ``make placement-trial TRIAL_ORIENT=MY`` on both outlines of the working
  build (the same GDS and views), started beside the release run:

  .. code-block:: text

     PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 38:53.14, largest process 6.4 GB)
     PASS placement-trial (released, MY): 6 steps
     PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 34:17.59, largest process 5.0 GB)
     PASS placement-trial (compact, MY): 6 steps

- CI rehearsal (``.ci/run`` with ``env -i``, the path and an empty
  ``HOME``) of 8e570b6 in a clone: passed in 684 s. A rehearsal of 70c9a46,
  which records this run, passed in 780 s. A first try in a clone
  without the locked limits beside it failed, because sign-off's lock
  check then judges nothing in the compact outline's RTL run.
- The kit's extra rules were not run: sign-off leaves them out of a
  release of over 10,000 cells, and no trial ran them.
