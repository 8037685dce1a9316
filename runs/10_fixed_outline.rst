Closure at the fixed outline
============================

The block was rebuilt from synthesis on the outline of the RTL freeze
(4413.12 x 979.02 um, core 4392.96 x 956.34 um), with a clock-path
transition limit of 200 ps in every mode and the macro clock branches built
again to meet it. Synthesis reads the new limit too. The netlist has 62,708
cells by sign-off's count, as the earlier final, and fills the core to 52.2%. Each layout below was judged by ``signoff run --only
slack,electrical,clocks``, in a folder of its own.

Macro clock branches
--------------------

On the earlier final the clock pins of the three bank 1 table macros saw
296 ps at the slow corner (207 ps at the fast one). Their buffer stood in
the band north of the table rows, and its 1,300 um wire ran round the rows
to pins on their south edge. A chain of buffers every 200 um, placed along
the shortest path round the macros, then showed that each buffer costs
0.15 to 0.2 ns. With one tap per macro the early taps were soon used up, so
leads fell to 0.13 ns. The branches now use ``sg13g2_buf_8`` at most 400 um
apart, begin beside their tap, may share a tap up to its fanout limit, and
take as many buffers as the lead needs. The rounds that move a branch now
read the constraints and parasitics again first. Leads at the slow corner
came to 0.40 to 0.65 ns, with every macro clock pin at 58 to 61 ps (the
table below).

The worst clock pin was then 190 ps at ``clkbuf_7_48__f_core_clk/A``, a
register tree buffer in the south strip fed by an 880 um wire from the band.
Tree buffers over 400 um of path from their driver and over 0.14 ns at
placement now get a repeater halfway. Five were placed, and the worst clock
pin of the final is 189 ps, on ``clkbuf_7_65__f_core_clk/A``, whose wire is
short and whose slew comes from its fanout.

Macro clock pins of the final
-----------------------------

Arrival at ``A_CLK``, lead ahead of the register mean and pin slew, by the
own skew and clock-slew checks on the final (their own extraction of the
final DEF; register mean 1.732 ns at the slow corner and 0.795 ns at the
fast one, mode func).

.. list-table::
   :header-rows: 1

   * - macro
     - arrival, slow
     - lead, slow
     - slew, slow
     - arrival, fast
     - lead, fast
     - slew, fast
   * - ``u_window.u_win_b0_m0``
     - 1.180 ns
     - 0.552 ns
     - 58 ps
     - 0.514 ns
     - 0.281 ns
     - 26 ps
   * - ``u_window.u_win_b0_m1``
     - 1.129 ns
     - 0.603 ns
     - 59 ps
     - 0.512 ns
     - 0.283 ns
     - 26 ps
   * - ``u_window.u_win_b0_m2``
     - 1.081 ns
     - 0.651 ns
     - 58 ps
     - 0.490 ns
     - 0.305 ns
     - 25 ps
   * - ``u_window.u_win_b1_m0``
     - 1.337 ns
     - 0.395 ns
     - 60 ps
     - 0.600 ns
     - 0.195 ns
     - 26 ps
   * - ``u_window.u_win_b1_m1``
     - 1.116 ns
     - 0.616 ns
     - 61 ps
     - 0.520 ns
     - 0.275 ns
     - 27 ps
   * - ``u_window.u_win_b1_m2``
     - 1.165 ns
     - 0.567 ns
     - 60 ps
     - 0.512 ns
     - 0.283 ns
     - 27 ps
   * - ``u_table.u_tab_b0_m0``
     - 1.127 ns
     - 0.605 ns
     - 58 ps
     - 0.513 ns
     - 0.282 ns
     - 25 ps
   * - ``u_table.u_tab_b0_m1``
     - 1.202 ns
     - 0.530 ns
     - 59 ps
     - 0.544 ns
     - 0.251 ns
     - 26 ps
   * - ``u_table.u_tab_b0_m2``
     - 1.143 ns
     - 0.589 ns
     - 58 ps
     - 0.520 ns
     - 0.275 ns
     - 25 ps
   * - ``u_table.u_tab_b1_m0``
     - 1.224 ns
     - 0.508 ns
     - 58 ps
     - 0.539 ns
     - 0.256 ns
     - 26 ps
   * - ``u_table.u_tab_b1_m1``
     - 1.246 ns
     - 0.486 ns
     - 61 ps
     - 0.552 ns
     - 0.243 ns
     - 27 ps
   * - ``u_table.u_tab_b1_m2``
     - 1.224 ns
     - 0.508 ns
     - 59 ps
     - 0.540 ns
     - 0.255 ns
     - 26 ps

Extraction and fill
-------------------

The first layout with the new tree read +0.587 ns of setup in the flow's
final report, and sign-off read +0.074 ns:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 162 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer5987/A 2.747 ns (at most 2.507), _060861_/Y 2.742 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4662/X 308.5 fF (at most 300)
   PASS  slack        60 of 60 items passed, 162 s
   figures: period_ns=8.333 setup_slack_ns=0.074158 hold_slack_ns=0.039786

The worst path ran from ``u_segment.rd_addr[3]`` to ``A_ADDR[3]`` of
``u_window.u_win_b1_m2``, through ``rebuffer4415`` (``sg13g2_buf_1`` into
187 fF) with slews of 0.8 to 1.6 ns. The flow timed every corner on the
kit's typical extraction and repaired before fill, while sign-off extracts
after fill and scales the capacitance by 1.12 at the slow corner and 0.88 at
the fast one, with the LEF's cut resistances. Nets with such slews are the
most sensitive to that difference.

Fill now comes straight after the detailed route, and the ECO stage reads
the filled layout with sign-off's scaling. It found -0.259 ns after fill,
repaired on the filled layout (413 nets routed again, fill redrawn), and
left +0.462 ns. Sign-off then read +0.466 ns, electrical clean, and a hold
slack of +0.057 ns in shift, from ``scan_in[1]`` to the SCD pin of
``u_ahb.status_copy[29]``. The ECO now repairs hold below 0.07 ns in every
mode, to a margin of 0.08 ns.

Strap bands on TopMetal2
------------------------

Metal fill had covered TopMetal2 over the whole block (40,560 shapes), so
the abstract obstructed the layer that the chip's supply straps must use.
TopMetal2 fill now keeps 5 um clear of two 30 um bands centred at a third
and two thirds of the die height (3,380 shapes left out), and the abstract
obstructs TopMetal2 only outside that clearance.

A first whole run
-----------------

The first whole sign-off on this layout stopped in seven checks:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 20 s
           error run: yosys exited with 1: .../layout/final.v:256683: ERROR: Cannot add cell `\clock_repeater_0' because a signal with the same name was already created at .../layout/final.v:53786.7-53786.23!
   FAIL  parasitics   0 of 3 items passed, 359 s
           fail slow_1p08V_125C: 41 of 72315 loaded nets have no or partial parasitics (unrouted or open?): clock_repeater_0, clock_repeater_1, clock_repeater_2, clock_repeater_3, clock_repeater_4 and 36 more

The repeaters and the chain buffers had nets of their own names, which the
netlist reader refuses and the parasitics lose. The nets are now named apart
(``clock_repeater_0_out``, ``..._u_macro_clock_1``). The layout is otherwise
the same, to the slack.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier final (ac66d48)
     - first layout
     - final
   * - die
     - 4416.48 x 982.80 um
     - 4413.12 x 979.02 um
     - 4413.12 x 979.02 um
   * - setup slack, slow, flow / sign-off
     - +0.583 / +0.363 ns
     - +0.587 / +0.074 ns
     - +0.458 / +0.466 ns
   * - hold slack, fast, sign-off
     - +0.071 ns
     - +0.040 ns
     - +0.072 ns (func), +0.088 ns in the flow's shift report
   * - worst macro clock pin, slow
     - 296 ps
     - 60 ps
     - 61 ps
   * - worst clock pin, slow
     - 296 ps
     - 190 ps
     - 189 ps
   * - electrical
     - clean
     - 2 slews, 1 load over
     - clean
   * - global route overflow before repair
     - not recorded
     - 1,896
     - 1,896
   * - utilization (own check)
     - 56.2%
     - 56.5%
     - 56.5%

The sign-off figures of the final are those of the runs record *Whole
sign-off at the fixed outline*, where the shift hold is given too.
