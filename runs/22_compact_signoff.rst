Compact outline: sign-off
=========================

The compact final of the runs record *Compact outline: topology and
floorplan* (commit e405899 for the layout, GDS SHA-256 8e49cca9...2eac) was
judged by the whole sign-off run of ``signoff/porrima_compact.toml``, which
includes the compact slot's locked limits, the port budgets in shift mode
and the planted faults of the compact outline. The drc check ran the kit's
extra rules inside this run::

    signoff run signoff/porrima_compact.toml

.. code-block:: text

   PASS  slack        60 of 60 items passed, 199 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  lvs          11 of 11 items passed, 926 s
   PASS  drc          3 of 3 items passed, 2794 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 332 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS porrima_compact: 32 passed; not applicable: frozen, levels

The drc deck ran 862 KLayout rules and density with no marker, and no shape
of the database was missing from the GDS. The record came from a run of the
figure checks with ``--record`` on the same final beside it (bench, size,
placement, routing, power, slack, constrained, exceptions, goals, 9 passed),
which wrote the compact rows of ``runs/signoff.csv`` before the whole run
compared them. The whole run took 52 minutes, 47 of them in drc.

.. list-table::
   :header-rows: 1

   * - figure
     - compact outline, 120 MHz
     - release 2.0, 120 MHz
   * - die
     - 4018.08 x 895.86 um, 3,599,637 um2, aspect 4.485
     - 4413.12 x 979.02 um, 4,320,533 um2, aspect 4.508
   * - setup WNS, slow corner
     - +0.942 ns
     - +1.107 ns
   * - hold WNS, fast corner
     - +0.107 ns
     - +0.087 ns
   * - power, of it logic
     - 147.6 mW, 39.8 mW
     - 147.7 mW, 40.0 mW
   * - worst static drop
     - 5.86 mV (0.49%, ``VSS``), ``VDD`` 4.06 mV (0.34%)
     - 4.27 mV (0.36%)
   * - cell area, wire length
     - 1,037,940 um2, 4.38 m
     - 1,046,069 um2
   * - register skew, slow corner (own check)
     - 0.309 ns
     - 0.349 ns
   * - table lead to own capture registers (own check)
     - at least 0.617 ns
     - at least 0.587 ns
   * - worst clock pin slew (own check)
     - 190 ps
     - 172 ps
   * - utilization (own check)
     - 67.7%
     - 56.5%

The own checks passed on the compact final (``make signoff-own
OUTLINE=compact``, 8 of 8 in 47 s): six chains of 1,134 and 1,135 flops
shifted back in order, March C- on all 12 macros, no control output
unknown after reset, 70 of 100 tiles with free rows each holding a spare
group and decap, no wide TopMetal lines side by side, and the figures
above. The views of the compact final are committed in ``views/compact/``
and the rebuilt check compared all nine. The products that stay in the
build (``make views OUTLINE=compact``):

.. code-block:: text

   # sha256 bytes file
   8e49cca9e16c221d09dc60171eaaf6143e2e1164dd8edc45d60c3dd3772f2eac  128974840  porrima.gds
   d1801dcadf9673b1960f348260f6ab9b538db6df088aa39f84ad2868134c1473  8334081  porrima.v
   42071b9fe70159f31425b5d6ad6caab75147a274740d9a58703593644ef246de  16488177  porrima_supplies.v
   0dcba81988a727d2c97ed9c91584d7f95a774b443c08f7869f6f3e61d413e130  111223147  porrima.spef

Setup is 0.165 ns lower than on the released outline, on the same
constraints. Not analysed further: the margin is large, and the compact
layout is closed at 120 MHz only.
