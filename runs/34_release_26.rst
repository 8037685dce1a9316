Release 2.6
===========

Release 2.6 is commit 199d7b1: the ECO stage's trim of the early registers
(runs record *Compact register skew*), the compact outline's views, notes
and sign-off record, and ``signoff/pending`` removed. ``make signoff
SIGNOFF_FLAGS=--release`` ran in a clean clone of 199d7b1 with an empty
``build/``, with the locked limits beside the clone, and gave SIGNOFF PASS
for all three configurations.

The run
-------

The run took 3 h 19 min 54 s and ended with exit 0. It ran the three sign-off runs
one after the other, with the compact outline's MY trial and a CI
rehearsal beside the first of them, and nothing ran out of memory.

.. code-block:: text

   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS porrima_135: 32 passed; not applicable: frozen, levels
   PASS  faults       27 of 27 items passed, 709 s
   SIGNOFF PASS porrima_compact: 32 passed; not applicable: frozen, levels

The compact outline's faults check now judges its three skew faults:

.. code-block:: text

   pass late_macro_clock the command exited with 2 and printed 'latest macro clock pin'
   pass short_table_lead the command exited with 2 and printed 'leads its earliest own capture register by'
   pass slow_register_leaf the command exited with 2 and printed 'register skew over 0.350 ns'

Both finals were built as in the working build: the released GDS is
release 2.5's (SHA-256 8dc23050...43bd), the compact one is new
(672fdcf2...dbdc), and every committed view was rebuilt byte for byte
(``rebuilt`` 9 of 9 in every configuration).

.. list-table::
   :header-rows: 1

   * - figure
     - ``porrima`` (120 MHz)
     - ``porrima_135``
     - ``porrima_compact``
   * - setup slack
     - +1.197 ns
     - +0.271 ns
     - +0.926 ns
   * - hold slack
     - +0.084 ns
     - +0.084 ns
     - +0.091 ns
   * - power, logic power
     - 147.8, 40.1 mW
     - 166.2, 45.0 mW
     - 148.7, 40.9 mW
   * - static drop, VDD
     - 0.32% (3.79 mV)
     - 0.36% (4.26 mV)
     - 0.34% (4.06 mV)
   * - worst data slew
     - 0.621 ns
     - 0.621 ns
     - 0.645 ns
   * - rtl check, compare points on random cycles
     - 607 of 23,756
     - 607 of 23,756
     - 608 of 23,756
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - sign-off's ``clock_skew_ns`` figure (no limit)
     - 0.290 ns
     - 0.290 ns
     - 0.365 ns

Own checks: 8 of 8 on both finals (released: skew 0.241 ns, clock slew
178 ps, lead 0.533 ns; compact: skew 0.290 ns, clock slew 192 ps, lead
0.571 ns).

The hand-off checks passed on both outlines in R0:

.. code-block:: text

   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 36842 TopMetal2 shapes against 2 bands (released, 4 s)
   PASS timing_abstract: 3 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 52:11.50, largest process 6.4 GB)
   PASS handoff-checks (released): 3 checks
   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 30086 TopMetal2 shapes against 2 bands (compact, 4 s)
   PASS timing_abstract: 2 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 45:59.11, largest process 5.0 GB)
   PASS handoff-checks (compact): 3 checks

The run was 48 minutes longer than that of release 2.5, with the MY trial
and the CI rehearsal sharing the machine during its first hour and the two
trial DRC runs taking 46 and 52 minutes against 30 and 35.

Runs beside it
--------------

- ``make placement-trial OUTLINE=compact TRIAL_ORIENT=MY`` in the working
  build (the same GDS and views), started beside the release run; the
  released outline's MY trial of release 2.5 stands, its GDS and views
  being unchanged:

  .. code-block:: text

     PASS trial-connectivity: 194 of 194 top pins reach their block pin alone, 2 straps on all 10 taps of their rails through 300 TopVia2, no other TopMetal2 touched
     PASS trial-drc: 597 rules in 38 tables, no marker of the trial or the block, 6912 inside the kit's macros as on their own layouts (wall 40:48.46, largest process 5.0 GB)
     PASS placement-trial (compact, MY): 6 steps

- CI rehearsal (``.ci/run`` with ``env -i``, the path and an empty
  ``HOME``) of 2512832 in a clone, beside the release run: passed in
  1,050 s. A rehearsal of 15ef817, which records this run, passed in
  1,053 s on its own.
- The kit's extra rules were not run: sign-off leaves them out of a
  release of over 10,000 cells, and no trial ran them.
- Sign-off's ``clock_skew_ns`` figure is recorded in its report with no
  limit on it; its definition is sign-off's and was not read. The own skew
  check, which the limit is judged by, reads the register spread at the
  slow corner.
