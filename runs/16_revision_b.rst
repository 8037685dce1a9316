Revision B
==========

Revision B is made on the release 1.1 final by ``make eco-gds``: the term
lookup, the netlist edit, the routing of the changed nets with every other
net held, the fill around them and the final database, in about 65 seconds.
Each run below changed the netlist edit; the route, fill and final stages
stayed as written. Partial sign-off runs were made at 7.407 ns, the tighter
grade, in their own folders.

First edit: nets on Metal5
--------------------------

The first edit reused the term nets nearest the cone. Four of them were
wired on Metal5 and Via4 in the base (``_022986_``, word 0 of the read
decode; the clock leaf ``clknet_leaf_2__000721_``; ``net15665`` of the read
data bit 0; ``net22027`` of the internal reset). Routed again, they would
have changed the Metal5 mask. The term lookup now lists every net wired on
Via4 or above (8,819 of them) and the edit never takes one; the route stage
stops if a changed net has such wiring. Word 0 was built again from two
spares, and the ID bit moved onto the output buffer's input.

The edit, written as a netlist, was proved equal to the patched RTL by the
equivalence tool (scan enable held low) before any routing.

First routed layout: slew
-------------------------

``--only frozen,goals,structure,slack,electrical,clocks,parasitics,corners``
on the first routed ECO layout:

.. code-block:: text

   FAIL  frozen       12 of 14 items passed, 107 s
           fail clock_tree: 1 changes: spare_0_2_flop (was on spare_0_2_tie.L_LO, is on clkbuf_leaf_1__000721_.X)
   FAIL  electrical   19 of 28 items passed, 214 s
           fail slew/func/slow_1p08V_125C: 14 pins over; worst spare_2_1_mux/A0 3.217 ns (at most 0.75), spare_0_1_nand2/A 3.217 ns (at most 0.75)
   PASS  slack        60 of 60 items passed, 216 s
           fail nets_rerouted: 45 (at most 40)

The 3.2 ns slew was on ``_022420_``, a NOR4 of drive 1 whose only load had
been a buffer beside it, now with spares 200 and 450 um away. The gates had
been placed one at a time on the nearest free spare, so the chain crossed
between the tile rows several times. Two changes followed. A term is now
taken from the net with the strongest driver that carries it
(``net11546``, the buffer behind that NOR4), and the gates are assigned to
the spares of five groups so that the half perimeter of their nets,
weighted by the inverse of each driver's strength, is least. The assignment
cost fell from 7,601 to 5,351. The ``except`` of the frozen table names the
register, and ``nets_rerouted`` counted one more than the 44 DEF entries
that differ, as it did on a three-net test edit (4 for 3).

Second layout: word 0
---------------------

``--only slack,electrical``:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 205 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_1_1_nand2/A 0.9171 ns (at most 0.75), _078097_/B 0.9171 ns (at most 0.75)

The rebuilt word 0 took its input from ``_022967_``, another NOR4 of drive
1, whose loads lie within 12 um of it, through a 78 um wire to the nearest
spare NAND2. No spare lies nearer. The decode was written again without
word 0: bits 1 and 0 both clear or not both set, a mux on bit 2 between
them, a mux on bit 3 with the base term for words 8 to 11, and the AND with
bits 9 to 4 clear. The ID bit takes the base term for a read of word 0,
inverted, which the read data of bit 8 already uses.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 198 s
   PASS  slack        60 of 60 items passed, 198 s
   figures: period_ns=7.407 setup_slack_ns=0.23906 hold_slack_ns=0.062059

First whole run
---------------

The whole 135 MHz ECO configuration, with the kit's extra DRC rules, on
that layout (before the planted faults and the views were listed):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  frozen       14 of 14 items passed, 296 s
   PASS  rtl          7 of 7 items passed, 1049 s
           note: not a full proof: 605 of 23720 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 2598 s
   N/A   faults       no [[fault]] is listed for this run
           error run: runs/signoff.csv has no row for porrima_135_eco1: run once with --record, and commit it
   SIGNOFF FAIL porrima_135_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The own checks on the same layout failed only the clock slew: the new
register's leaf, ``clknet_leaf_1__000721_`` with seven sinks, reached 204 ps
at ``spare_0_1_flop/CLK`` (slow corner), over the 200 ps limit, since that
flop lay 200 um from the leaf. A leaf of at most six sinks nearest the flop
was tried next and took a leaf 530 um away (383 ps). The leaf is now chosen
first, nearest the cone with a free load, and joins the assignment as a net
of weight 4, since its limit is the tightest of the change. The register
then went to tile 0,2, beside the same leaf, and the check passes with the
worst clock pin unchanged at 167 ps.

Changed paths
-------------

``make eco-paths``, the flow's extraction (slow corner for setup, fast for
hold), on the release 1.1 final and the ECO'd final. The endpoints lie on
the fabric clock and TCK, so both grades read the same.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, release 1.1
     - setup, revision B
     - hold, release 1.1
     - hold, revision B
   * - ``ahb_hreadyout``
     - 4.925
     - 3.394
     - 0.302
     - 0.375
   * - ``ahb_hresp``
     - untimed (tie)
     - 3.818
     - untimed
     - 0.348
   * - ``ahb_hrdata[0]``
     - 3.736
     - 3.117
     - 0.364
     - 0.425
   * - ``u_tap.dr_shift[28]`` D
     - 47.538
     - 47.585
     - 0.173
     - 0.152
   * - ``u_tap.dr_shift[29]`` D
     - 47.594
     - 47.537
     - 0.150
     - 0.178
   * - new register D
     - spare
     - 9.643
     - spare
     - 0.463
   * - new register SCD
     - spare
     - 11.982
     - spare
     - 0.241
   * - ``u_ahb.status_copy[31]`` SCD (after the new register)
     - 12.039
     - 11.702
     - 0.229
     - 0.309

Slack in ns, functional constraints. Shift-mode hold on the changed scan
link is judged by sign-off's slack in mode shift.

The ECO'd layout
----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - spare cells used
     - 17 (16 gates and the flop) in tiles (0,1), (0,2), (1,1), (1,2) and
       (2,1); 571 spare cells left free
   * - base cells with a pin moved
     - 8 (three output buffers, one chain register, four IDCODE cells)
   * - nets routed again
     - 44 (17 new, 27 base)
   * - fill redrawn
     - Metal2 188 removed, 210 drawn; Metal3 579 and 697; Metal4 399 and
       480; none on Metal1
   * - masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 (wiring of the
       changed nets, Metal1 only at their pins; fill on Metal2 to Metal4);
       Via4, Metal5 and above unchanged (frozen layer items)
