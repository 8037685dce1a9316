Whole sign-off at the fixed outline
===================================

The whole sign-off ran on the final of the runs record *Closure at the fixed
outline* (layout built from commit 1c8c02a), with the kit's extra DRC rules,
at eight cores, from a clean clone of that commit with ``build/`` linked to
the built layout. The first run (``--record``) took 47 minutes. Every check
passed except the planted faults:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 907 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  lvs          11 of 11 items passed, 1017 s
   PASS  routing      6 of 6 items passed, 1113 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 2761 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       9 of 10 items passed, 134 s
           fail close_tm2_straps: the command exited with 0 and did not print 'TopMetal2 3.000 um'
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL porrima (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The TopMetal spacing check now reads metal fill too, and on the filled GDS
the fill between the two planted straps joined them into one shape, so the
fault planted nothing that the check could see. The straps are now drawn in
a strap band, which fill keeps clear, and the check fails on them there
(``TopMetal2 3.000 um at (20.00, 323.00)``). The second whole run, on the
same final and with the same rules, took 47 minutes and gave SIGNOFF PASS
in func, shift and mbist at the slow, typical and fast corners, with the
figures of the first run to the digit:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 260 s
   PASS  rtl          7 of 7 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2666 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 129 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func and mbist / shift
     - +0.731 ns / +11.025 ns
   * - hold slack, fast corner, every mode
     - +0.082 ns
   * - setup slack, typical corner, func
     - +2.533 ns
   * - register clock pin slew at typical, clock skew
     - 95.7 ps (at most 150), 0.255 ns
   * - power at the workload, macros included
     - 171.7 mW (macros 109.0 mW, clock 12.5 mW)
   * - static IR drop, worst rail
     - 4.13 mV (0.34%, at most 1.6%) on VDD, 3.71 mV on VSS
   * - DRC (main, extra and density rules), LVS, router
     - 0 markers (862 rules), clean, 0 violations
   * - die, core, utilization
     - 4413.12 x 979.02 um (4,320,533 um2, aspect 4.508), 56.5%
   * - rtl check
     - 603 of 23,630 compare points rest on 20,000 random cycles (858
       before)
   * - mutants
     - 28 of 30, and 15 of 20 in control logic
   * - faults
     - 10 of 10 caught in the second run

The sign-off reads the kit's extraction rules at 1.12 and 0.88 times their
capacitance for the slow and fast corners. The flow's own session on the
same final and the same scaled parasitics reads the slow corner 0.25 to
0.34 ns more pessimistic on the worst paths (launch clock 1.754 against
1.661 ns, data 7.40 against 7.15 ns on the first path below). The cause was
not found; it errs on the safe side.

Worst paths
-----------

The three worst setup paths at the slow corner and hold paths at the fast
corner of each mode, from the sign-off's timing reports. Depth counts the
cells between the launching register and the endpoint. The shares of the
data path (clock-to-output included) come from the flow's session on the
same final, which reports the wire delay at each input pin apart.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 7 16 25

   * - mode, check
     - slack
     - path
     - depth
     - data path, cells / wires / macro
     - what limits it
   * - func, setup
     - +0.731 ns
     - ``u_sample_in.wr_data[6]`` to ``u_pilot.sum_i[1][17]``
     - 30
     - 7.2 ns, 98 / 2 / 0%
     - an ``sg13g2_inv_1`` at the start drives 214 fF with a slew of
       1.35 ns (1.23 ns of delay), then the pilot sum's adder
   * - func, setup
     - +0.736 ns
     - ``u_window.select_half`` to ``u_metric.u_lane_0.offset_q[11]``
     - 26
     - 7.2 ns, 98 / 2 / 0%
     - the half select's fanout to 16 lanes and the lane's offset
       subtraction
   * - func, setup
     - +0.750 ns
     - ``u_window.select_half`` to ``u_metric.u_lane_1.offset_q[11]``
     - 26
     - 7.2 ns, 98 / 2 / 0%
     - as above
   * - func, hold
     - +0.082 ns
     - ``u_tap.u_status_sync.first_stage[4]`` to ``second_stage[4]``
     - 0
     - 0.11 ns, 99 / 1 / 0%
     - a synchronizer's two stages join directly, so the clock-to-output
       of one flop meets 0.05 ns of uncertainty and the tree's skew
   * - func, hold
     - +0.085 ns
     - ``u_tap.u_status_sync.first_stage[5]`` to ``second_stage[5]``
     - 0
     - 0.11 ns, 99 / 1 / 0%
     - as above
   * - func, hold
     - +0.090 ns
     - ``u_tap.u_status_sync.first_stage[10]`` to ``second_stage[10]``
     - 0
     - 0.12 ns, 99 / 1 / 0%
     - as above
   * - shift, setup
     - +11.025 ns
     - ``u_tap.tdo`` to port ``tdo``
     - 2
     - 1.3 ns, 96 / 4 / 0%
     - the JTAG budget of 12.5 ns in a 25 ns half period
   * - shift, setup
     - +11.093 ns
     - port ``tms`` to ``u_tap.state[0]``
     - 4
     - 0.8 ns, 86 / 14 / 0%
     - as above
   * - shift, setup
     - +11.159 ns
     - port ``tdi`` to ``u_tap.dr_shift[13]``
     - 3
     - 0.7 ns, 84 / 16 / 0%
     - as above
   * - shift, hold
     - +0.082 ns to +0.090 ns
     - the same three TAP synchronizer stages
     - 0
     - 0.11 ns
     - as in func
   * - mbist, setup and hold
     - as func
     - the same paths
     -
     -
     - mbist reads the functional constraints with BIST enabled

Next on the worst setup path we would size the inverter that drives the
sample word into the pilot estimator (``rebuffer4097``, an
``sg13g2_inv_1`` into 214 fF), which the repair left because the path met
its margin. The fourth path, the window read address ``u_segment.rd_addr[3]``
to ``A_ADDR[3]`` of ``u_window.u_win_b1_m2`` (+0.766 ns, 7.1 ns of data in
six cells of 0.9 to 1.7 ns each), runs the length of the window row on
single-drive cells. A stronger driver chain, or a copy of the read address
register for each bank, would take about 3 ns off it. The hold paths need no
change, since a delay cell between synchronizer stages would cost settling
time.
