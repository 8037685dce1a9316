Release 1.1
===========

Release 1.1 is the final of run F of the runs record *Closure at 135 MHz*
(layout built by commit 2e313be), signed off in both grades.

Whole runs on the final
-----------------------

Both configurations first ran whole and side by side, with ``--record`` and
the kit's extra DRC rules, from clean clones linked to the built final. The
120 MHz run was killed out of memory after 22 minutes, while its DRC decks
and the other run's checks ran together (each sign-off process held about
10 GB, each DRC deck 4 to 5 GB, on 47 GB). ``make signoff`` now runs the
grades one after the other. The 135 MHz run went on for 64 minutes and
failed only in one planted fault:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1166 s
           note: not a full proof: 603 of 23717 compare points rest on 20000 random cycles (...)
   PASS  lvs          11 of 11 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 2001 s
   PASS  mutants      2 of 2 items passed, 2698 s
   PASS  drc          3 of 3 items passed, 3711 s
   ERROR faults       10 of 11 items passed, 133 s
           error weak_clock_root: the fault's build failed, which is no catch (...): FAULT not planted: the port core_clk drives 3 buffers, not one root
   SIGNOFF FAIL porrima_135 (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

Macro branches now start at the clock port too, so the port drives three
buffers. The fault now takes the buffer with the most loads on the port
(``clock_repeater_0``, which feeds the root buffer) and the clock-slew check
fails on it (18 pins over, worst 372 ps at ``clkbuf_0_core_clk/A``). A run
of both configurations with ``--record`` on the checks that give the
recorded figures, and the faults, then passed in 17 minutes each:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 245 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL porrima_135 (not signed off): 10 passed; not applicable: record; not run: ...

Worst paths
-----------

Sign-off's worst path of each mode, on the same final in both grades (slow
corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - mode, check
     - path
     - 120 MHz
     - 135 MHz
   * - func and mbist, setup
     - ``u_lane_5.metric[0]`` to ``u_search.even_residual[27]``
     - +1.165 ns
     - +0.239 ns
   * - func and mbist, hold
     - ``u_tap.u_status_sync.first_stage[0]`` to its second stage (``tck``)
     - +0.097 ns
     - +0.097 ns
   * - shift, setup
     - ``u_tap.tdo`` to ``tdo`` (``tck``)
     - +10.579 ns
     - +10.579 ns
   * - shift, hold
     - ``u_pilot.step_w[0][0]`` to ``u_ahb.send_a[5]`` (scan path)
     - +0.062 ns
     - +0.062 ns

The release run
---------------

Release 1.1 is commit d2d25bb. From a clean clone with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the layout from
synthesis to the GDS in 4 minutes, wrote the views, ran the 120 MHz
sign-off (30 minutes) and the 135 MHz sign-off (28 minutes) one after the
other, and then the own checks, in 63 minutes in all, and exited 0:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 912 s
           note: not a full proof: 603 of 23717 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1696 s
   PASS  faults       11 of 11 items passed, 101 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels
   ...
   PASS  rtl          7 of 7 items passed, 776 s
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  faults       11 of 11 items passed, 109 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porrima_135: 32 passed; not applicable: frozen, levels
   PASS signoff-own: 8 checks

The rebuilt views equal the committed ones in both runs (rebuilt 9 of 9),
and the rebuilt GDS is byte for byte the final of the whole runs above.
Sizes and SHA-256 of the build products, from ``build/views/SHA256SUMS``:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``porrima.gds``
     - 155,575,566
     - 26ec474ef32c4d35da5400de78d12664514f96f10b923429aed49b4c9bf7719a
   * - ``porrima.v``
     - 8,953,882
     - 2568e77d9154e2d45a52c93073f155d763a86c37d6e43a004da5aa59c664161f
   * - ``porrima_supplies.v``
     - 20,688,385
     - 26889be3d0d5c885ed78bd185123da4973c331fd57f9ecf42765034ef6451bfb
   * - ``porrima.spef``
     - 119,191,071
     - 1b9e3671830cc34da6c13283278b8be989dd7f2aa031ee735c4f5ffe556b963b

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz
     - 135 MHz
   * - setup slack, slow corner, func and mbist / shift
     - +1.165 / +10.579 ns
     - +0.239 / +10.579 ns
   * - hold slack, fast corner, func and mbist / shift
     - +0.097 / +0.062 ns
     - +0.097 / +0.062 ns
   * - power at the workload, macros
     - 172.9 mW, 109.0 mW
     - 194.3 mW, 122.6 mW
   * - static IR drop, worst rail
     - 0.38% (4.62 mV)
     - 0.43% (5.19 mV)
   * - current per rail, per tap (west to east, ``VDD``)
     - 144.0 mA; 17.1, 32.4, 34.4, 40.5, 19.5 mA
     - 161.9 mA; 19.2, 36.5, 38.7, 45.5, 21.9 mA
   * - DRC, LVS
     - 0 markers of 862 rules, LVS clean
     - 0 markers of 862 rules, LVS clean
   * - mutants caught, all / control
     - 93.3% / 75.0%
     - 93.3% / 75.0%
   * - rtl compare points on random cycles
     - 603 of 23,717
     - 603 of 23,717

The timing is that of one layout: the grades share every path, and the
135 MHz setup slack is the 120 MHz one less the 0.926 ns of period. Memory
BIST runs at the grade's period in mode ``mbist``, which is timed with the
functional constraints of that grade, and scan shift at 25 MHz in both.
What was not run: stuck-at coverage (no ATPG), and a whole 120 MHz run
apart from the release, since the first one was killed out of memory; its
figures were recorded from a run of the checks that give them, and the
release run of that grade is whole.
