Power analysis of release 1.1
=============================

Revision C has to bring the logic power, the sign-off power less its macro
power, from 63.9 to at most 54.3 mW at 120 MHz and from 71.7 to at most
60.9 mW at 135 MHz. Before any RTL change we broke down sign-off's
per-instance power of the release 1.1 final (``power/instances.tsv`` of
the release 1.1 whole runs, commit d2d25bb, full-rate workload, typical
corner) with ``flow/power_breakdown.py``. The tables it wrote are
``runs/power_release_11_120.txt`` and ``runs/power_release_11_135.txt``.

By group
--------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - 120 MHz (mW)
     - 135 MHz (mW)
   * - clock tree (buffers, repeaters, clock gates)
     - 1,311
     - 13.56
     - 15.21
   * - sequential (flops)
     - 6,971
     - 33.79
     - 37.93
   * - combinational
     - 65,506
     - 16.48
     - 18.51
   * - logic in all (sign-off, ``power_mw - macro_power_mw``)
     -
     - 63.92
     - 71.75
   * - macros (sign-off, every macro active, set by the limits)
     - 12
     - 108.96
     - 122.59

The clock-tree cells sum to sign-off's ``clock_power_mw`` within 3 uW, so
the split by cell name is the one sign-off makes. At the clock pins the
Liberty tables of ``sg13g2_sdfrbpq_1`` give 21.3 fJ a cycle for a flop
whose data holds (a rise and a fall of about 10.7 fJ each at 0.1 ns of
slew), which is 17.8 mW for all flops at 120 MHz, as the plan estimates
(about 18 mW). Sign-off's per-instance power of such a flop is twice that.
The BIST controller's registers, which hold in the whole workload with
their clock running, read 5.14 to 5.29 uW each, 43 fJ a cycle; the same
reading holds for the fabric gain words at 75 MHz (3.22 uW, 43 fJ). The
cause of the difference between the Liberty reading and sign-off's was not
found. For gating it means that a flop whose clock is stopped saves about
5.1 uW at 120 MHz for each cycle that it would have held, not the 2.6 uW
that the plan counts.

By unit
-------

Cells without a unit in their name (the flat netlist's logic and tree
cells) are counted to the unit whose flops they feed, found by walking
back from each flop's inputs.

.. code-block:: text

   unit                  flops    clock      seq     comb    total
   u_metric               1671    2.939   10.853    8.181   21.973
   u_search                547    0.841    3.497    3.149    7.486
   u_pilot                1013    1.803    4.631    0.154    6.587
   u_llr                   785    1.845    3.622    0.590    6.058
   u_candidate             512    1.724    2.209    0.481    4.414
   u_tracker_a             317    0.312    1.526    0.845    2.682
   u_tracker_b             317    0.360    1.518    0.787    2.665
   u_window                313    0.681    1.361    0.077    2.120
   u_sample_in             204    0.403    1.158    0.379    1.940
   u_ahb                   265    0.811    0.996    0.030    1.837
   u_table                 492    1.158    0.636    0.043    1.836
   top                      99    0.000    0.005    1.633    1.732
   u_noise                 184    0.345    0.826    0.069    1.240
   u_mbist                  81    0.095    0.409    0.034    0.539
   u_segment                90    0.000    0.439    0.019    0.458
   u_tap                    75    0.078    0.080    0.000    0.158

The metric array takes a third of the logic power, and its 16 lanes are
already behind their gates, which the workload opens in 75% of the cycles
(the lane gate's output toggles at 1.79e8 a second). The pilot estimator,
the candidate generator, the trackers, the noise estimator and the BIST
controller hold in most cycles: their flops read 4.2 to 5.2 uW, the cost of
a running clock, and their logic little.

Against the plan
----------------

- The clock tree takes 13.56 mW at 120 MHz, as the plan has it (13.6 mW).
- The flops' clock pins take about 18 mW by the Liberty tables, as the plan
  estimates, but a holding flop costs 43 fJ a cycle in sign-off's reading,
  so the saving per gated flop-cycle is about twice the plan's 21 fJ.
- With that reading, the strobed groups of the plan (about 2,300 flops at
  a load fraction of a quarter or less) give about 8.8 mW at the flops
  alone, before the tree leaves behind the gates and the hold
  multiplexers, against the 9.6 mW needed. The plan's margin of nothing
  becomes about 3 mW if the tree leaves save what the plan expects.

Candidate groups
----------------

The groups, their load conditions in the release RTL, the load fraction
measured on the workload and the expected saving are in the specification,
*Clock gating*. They were fixed from this table before the RTL changed.
