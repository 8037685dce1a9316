Release 1.0
===========

Release 1.0 is commit c8e78d6. It was cloned into a fresh folder with an
empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--release`` rebuilt it
from synthesis to the GDS and the views, ran the release sign-off and then
the own checks. The whole command took 34 minutes 26 seconds of wall time,
the layout stages about two minutes of it, and exited 0.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0.5 s
   PASS  slack        60 of 60 items passed, 198 s
   PASS  drc          3 of 3 items passed, 1646 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 137 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels
   PASS signoff-own: 8 checks

Nothing was open: ``signoff/pending`` is empty. The committed views equal
the ones just built, every planted fault made its check fail, and the record
check held the figures within 2% of ``runs/signoff.csv``. They are the same
as those of the whole runs of the runs record *Whole sign-off at the fixed
outline* to the digit, since the rebuilt layout is byte for byte the one
signed off there (the same SHA-256 of the GDS). The extra DRC rules, which a
release of this size leaves out, passed on this layout in those runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack, slow corner (func, mbist / shift)
     - +0.731 ns / +11.025 ns
   * - hold slack, fast corner, every mode
     - +0.082 ns
   * - power, static IR drop
     - 171.7 mW, 0.34% (4.13 mV)
   * - die, utilization
     - 4413.12 x 979.02 um (4,320,533 um2), 56.5%
   * - synthesized cells
     - 62,708
   * - DRC markers, router violations
     - 0, 0
   * - mutants
     - 28 of 30, 15 of 20 in control logic

The build products that are not committed (``build/views/SHA256SUMS``):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/final/porrima.gds``
     - 151,520,688
     - ``c61e808a51c8a50c8d3e37a7d8381741d409a6b95008ea8d9b433132b089595f``
   * - ``build/views/porrima.v``
     - 8,756,416
     - ``ef7649391410dba792f00eaad02453b4a2e6ff50cc002e3035a8914d9a502874``
   * - ``build/views/porrima_supplies.v``
     - 20,481,747
     - ``0b7b7cc7362fc7be042a5503dba1eca9fcb2d1e545353ac092b23053e2618b8e``
   * - ``build/views/porrima.spef``
     - 117,192,140
     - ``464ca1c21e1b54bc7cdaf44d4b300ed3ea4f8b8b406574846aafc0f7a3595f83``

CI (``make test``) ran on the same commit in a clean clone with an empty
``HOME`` and passed in 11 minutes 21 seconds.
