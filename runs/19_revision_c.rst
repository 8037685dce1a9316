Revision C
==========

Revision C is the power respin: revision B folded into the RTL, 67 new
clock gates over the groups of the specification's *Clock gating* table
(89 gates in all), and a clock tree rebuilt for skew. Each run below was
made with ``make gds`` (synthesis to the GDS, about two minutes) and the
own clock checks, or with sign-off on the final in a folder of its own.

The gated RTL
-------------

The locked bench passes at both periods on the gated RTL (17 of 17 items,
``bench_symbol_cycles`` 4), and coverage and mutants pass on it:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 439 s
           note: survivor 17 (all): rtl/clock_gate.sv:9: u_llr.g_entry[0].u_entry_gate.test_enable stuck at 1 at pin SCE of u_table.u_tab_b0_m1.u_capture_gate.u_cell
           note: survivor 93 (control): rtl/noise_estimator.sv:70: u_llr.clear stuck at 0 in 'clear || seed_load', in the logic of u_noise.count
           note: survivor 100 (control): rtl/ahb_regs.sv:324: u_ahb.status_req inverted in 'status_req & status_ack_fabric', in the logic of u_ahb.status_copy_enable

Three survivors lie in changed lines. The bench is locked, so they stand,
with their reasons in the review table (P5). Synthesis gives 56,221 cells
(62,061 at release 1.1) with 6,881 registers, since the gated groups lose
their hold multiplexers.

The four-state reset check first failed on the new RTL: eleven hold
assertions of the pilot and noise estimators compared registers without a
reset, unknown until their first load, with ``==``. They compare with
``===`` now, which keeps their meaning in a two-state simulator, and the
check passes.

Every assertion of the new groups was seen failing on a wrong enable in a
copy of the RTL (one term dropped, or the enable narrowed or shifted by a
cycle where it has one term), on the bench run that exercises the group.
Each run stopped on its own assertion first:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - assertion
     - wrong enable
     - run, first failure (ns)
   * - ``u_candidate`` ``table_holds``
     - ``seed_load`` dropped; ``sym_next`` dropped
     - workload, 50,997; 51,064
   * - ``scale_holds``, ``candidates_hold``, ``u_metric.held_holds``
     - enable tied low
     - workload, 51,005, 51,022, 51,030
   * - tracker ``lane_estimate_holds``, ``search_estimate_holds``,
       ``products_hold``, ``gains_hold``
     - enable tied low
     - workload (gains: ``gains,unmapped``), 51,047 to 55,297
   * - tracker ``errors_hold``, ``state_holds``
     - ``sym_next`` dropped; ``seed_load`` dropped
     - workload, 51,114; 50,980
   * - pilot ``sums_hold``, ``bank_holds``, ``status_holds``
     - enable tied low
     - workload, 426; 50,964; 50,980
   * - pilot ``sequence_holds``, ``rotation_holds``, ``leads_hold``
     - ``running`` or ``rotating`` dropped; the estimate term dropped
     - workload, 1,610; 1,610; 1,743
   * - pilot ``amplitudes_fresh``, ``steps_fresh``
     - ``seed_step1`` dropped
     - workload, 50,964
   * - noise ``count_holds``, ``low_holds``, ``divide_holds``
     - ``dec_valid`` dropped; ``dividing`` dropped
     - workload, 51,097; 99,084
   * - noise ``start_holds``, ``result_holds``, ``bank_holds``
     - enable tied low
     - workload, 99,076 to 99,351
   * - window ``capture_holds``
     - BIST read term dropped
     - bist, 129,603
   * - sample input ``input_fresh``, ``write_fresh``
     - ``s_axis_tvalid & !s_axis_tuser``; lock restart dropped
     - workload, 418; 426
   * - search ``decision_holds``, table ``write_fresh``
     - a cycle early; a cycle late
     - workload, 51,122; 51,105
   * - LLR ``symbol_holds``, ``index_holds``, ``word_holds``,
       ``scale_fresh``
     - start term dropped; issue only; ``fetch[3]`` dropped; ``fetch[2]``
       dropped
     - workload, 148,563; 148,571; 111,393; 99,401
   * - LLR ``product_fresh``, ``llr_fresh``, ``entry_holds``,
       ``output_holds``
     - the last stage left out; pop's ``!m_axis_tvalid`` term dropped
     - workload, 111,402 to 111,410; stalls, 99,426
   * - BIST ``controller_holds``
     - start term dropped; state term dropped
     - bist, 125,186; 125,194
   * - AHB ``gain_a_holds``, ``gain_b_holds``, ``send_holds``,
       ``take_holds``
     - address-phase decode; ``gain_write`` for ``gain_start``;
       ``gain_take & resend``
     - ``gains,unmapped``, 257 to 293
   * - AHB ``snapshot_holds``, ``copy_holds``
     - falling request; a cycle late
     - workload, 426; 457
   * - segment ``symbol_holds``, ``start_holds``, ``address_holds``,
       ``count_holds``
     - start term dropped; ``start & next_table``; issue only; a bank term
       added
     - workload, 100,176; 50,972; 100,184; 148,171

A hold assertion catches an enable that misses a load. An enable that
opens too often loads early or stale data, which the bench's bit-true
comparison with the model judges.

Clock tree before the gates
---------------------------

The release 1.1 tree rebuilt on the folded RTL measured 0.485 ns of
register skew at the slow corner (0.657 ns on the release layout) and
164 ps of clock slew. Built by the tool alone, with no repeaters by length
and no blanket upsizing, the tree had 0.174 ns of skew, but the port was
overloaded by the macro branches and the long wires in the south strip
reached 219 ps. The attempts that followed, on the RTL without the new
gates:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - repeaters for far loads
     - a stage on the far loads of a net
     - skew 0.27 to 0.53 ns on the trial route, table leads 0.28 to
       0.34 ns: a stage on part of a net's loads puts their registers late
   * - separate tree for the south strip
     - its own root
     - 0.42 ns late on the trial route
   * - never add a stage
     - size and move only
     - skew 0.217 ns, slews pass, south table leads 0.357 to 0.397 ns
   * - taps chosen by slew room
     - macro branches from taps with room
     - skew 0.156 ns, table leads 0.524 to 0.588 ns, window leads fragile
   * - macro root
     - a buffer beside the root feeds every macro branch
     - skew 0.202 ns, slew 175 ps, table leads 0.627 to 0.679 ns to their
       own captures, setup +0.230 ns

With the gates
--------------

On the gated RTL the tree builder made its root an inverter, which the
script does not size or walk, and the stage stopped. It is held to buffers
now (``-root_buf``, ``-buf_list``). The runs that followed, in the flow's
reading at 7.407 ns and the own clock checks on each final:

.. list-table::
   :header-rows: 1

   * - run
     - change and cause
     - register skew (slow)
     - worst clock slew
     - setup / hold
   * - C2
     - buffers only, ``sg13g2_buf_1`` to ``_16``
     - 0.376 ns
     - 217 ps (15 pins over 200)
     - +0.203 / +0.091 ns
   * - C3
     - without ``sg13g2_buf_1``, trial slew target 0.145 ns
     - 0.8 ns
     - 669 ps
     - +0.190 / +0.087 ns
   * - C4
     - gates whose registers lie on both sides of the table rows landed on
       a macro and were moved back by the builder: each gate goes to the
       nearest free square, FIRM through the tree; a buffer moves once at
       most and never away from its gate (the sizing step had moved the
       buffer behind a gate there and back, skew 1.48 ns on the trial
       route); test mode net repaired
     - 0.358 ns
     - 240 ps (15), the root net's 2 mm to its three loads
     - +0.247 / +0.091 ns
   * - C5
     - each far load of a net whose largest driver still fails gets a copy
       of the driver beside it, inside the sizing rounds
     - over 0.35 ns
     - 446 ps (54), the copies interacting with the moves
     - +0.149 / +0.090 ns
   * - C6
     - the same copies once, after the sizing rounds
     - over 0.35 ns, two macro leads short
     - 222 ps (9), at the copies' input on the port net
     - +0.159 / +0.088 ns
   * - C7
     - the builder's own repeaters every 150 um
     - 0.398 ns
     - 186 ps
     - +0.106 / +0.096 ns
   * - C8
     - repeaters every 300 um
     - 0.309 ns
     - 187 ps
     - -0.214 / +0.092 ns
   * - C9
     - repeaters every 600 um
     - 0.349 ns
     - 172 ps
     - +0.093 / +0.089 ns

C8 failed on the port budget of a clock gate: with the tree 3.5 ns deep,
``m_axis_tready`` is budgeted against the registers' mean latency (3.68 ns)
while the LLR output gate is clocked at 1.98 ns, early in the tree:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by core_clk)
   Endpoint: u_llr.u_output_gate.u_cell
      3.75    7.43 v input external delay
      0.08    9.14 v u_llr.u_output_gate.u_cell/GATE (sg13g2_slgcp_1)
      0.03    9.39 ^ u_llr.u_output_gate.u_cell/CLK (sg13g2_slgcp_1)
     -0.21    slack (VIOLATED)

C9 is the tree of revision C: registers 2.41 to 2.69 ns on the trial route,
1,581 tree buffers, table leads at least 0.587 ns to their own capture
registers, every macro at least 0.069 ns ahead of the earliest register at
the fast corner. Its skew keeps 1 ps to the limit.

On C2 sign-off's power at 120 MHz reads 39.7 mW of logic
power against the goal of 54.3 mW:

.. code-block:: text

   PASS  power        5 of 5 items passed, 209 s
   figures: power_mw=147.44 logic_power_mw=39.708

.. list-table::
   :header-rows: 1

   * - 120 MHz, mW
     - release 1.1
     - C2
   * - clock tree
     - 13.56
     - 7.35
   * - sequential
     - 33.79
     - 18.18
   * - combinational
     - 16.57
     - 14.18
   * - logic
     - 63.92
     - 39.71

The whole run on C2
-------------------

A whole sign-off run of the 120 MHz grade on C2 (55 min, views not yet
committed) found one fault outside the clock tree: the test mode net from
the TAP to the fabric clock mux and the reset bypass had 0.81 ns of slew at
the slow corner against the 0.75 ns limit. The net is constant in every
mode, so the flow never timed it. Its slews are now repaired with the case
analysis lifted, and electrical passed 28 of 28 on the rebuilt final. The
rest of that run:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    12 of 12 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 1133 s
   PASS  rtl          7 of 7 items passed, 1277 s
           note: not a full proof: 612 of 23753 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3119 s
   ERROR faults       11 of 12 items passed, 188 s
           error weak_clock_root: the command fails without the fault: ... check-clock-slew
   figures: power_mw=147.44 logic_power_mw=39.708 setup_slack_ns=1.1599 hold_slack_ns=0.089955

The faults check runs each planted fault's command on the clean final
first, so it fails for as long as an own clock check fails. The drc check
there ran the kit's extra rules on the C2 layout (862 rules and density,
0 markers, 52 min).
