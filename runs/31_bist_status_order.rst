BIST status order
=================

MBIST_STATUS could read done = 1 with a failing macro's fail bit still 0.
The fail bits, done and running enter the TCK domain through one two-flop
synchronizer each, and the constraints bound each bit's path by one core
period but set no bound between the bits. The BIST controller set the last
fail bit, cleared running and set done on one core edge, so a TCK edge
that fell between the arrivals of done and of that fail bit captured a pass
for a macro that failed only on the last read of March C- (r0 at address
511). The start had the mirror case: done fell and the fail bits cleared on
one edge, so a capture could read the previous run's done with its fail
bits already clear.

Fix
---

Two states, FAIL_SETTLE and REPORT, follow CLEAR before running falls and
done rises, so the last fail update comes two core edges before done. The
fail bits clear when the march begins (QUIET_BEFORE), two core edges or
more after done falls. With each path bounded by one core period, every bit
has settled at the TAP before done can change there. ``bist_req`` still
falls at CLEAR, so ``s_axis_tready`` stays low for 5,127 core cycles as
before, and done rises two core cycles later than before. The state register
grows from three bits to four (57 flops in the controller's gated group).

Checks
------

- RTL assertions ``fail_apart_from_done`` and ``done_apart_from_fail``: a
  change of the fail bits and a change of done are two core edges or more
  apart.
- ``make check-bist-status`` (``checks/bist_status_tb.sv``, in CI): sets
  bit 0 of word 511 of table macro 6 in the macro model once the last
  element has begun, so only the last read of the run mismatches. It checks
  the order after every core edge in the core domain, and at the ports by
  stopping the core clock near the end of the run and at the next start and
  capturing MBIST_STATUS through the TAP after each stepped edge.
- Fault ``early_bist_done`` (``tests/faults/early_bist_done.patch``, done set
  at CLEAR again) in every sign-off configuration's faults check.

The check on the RTL before the fix (commit a332f5c), the same bench:

.. code-block:: text

   BIST_STATUS FAIL core edge 5403: done 0 to 1, 0 core edges after fail changed to 040
   BIST_STATUS FAIL fail bits not final 2 core edges before done rises (capture 9: done 0 fail 000)
   BIST_STATUS FAIL fail bits not final 1 core edges before done rises (capture 10: done 0 fail 000)
   BIST_STATUS FAIL core edge 5512: done 1 to 0, 0 core edges after fail changed to 000
   BIST_STATUS FAIL fail bits cleared 0 core edges after done fell
   BIST_STATUS FAIL fail bits cleared 1 core edges after done fell
   ERROR: checks/bist_status_tb.sv:272: BIST_STATUS FAIL 5 errors

With the fix the captures after the stepped edges read, at the end of the
run, ``fail 040`` with done low for two captures before done rises, and at
the start, done low for three captures before the fail bits clear:

.. code-block:: text

   bist_status: end step 11 done 0 running 1 fail 040
   bist_status: end step 12 done 0 running 1 fail 040
   bist_status: end step 13 done 1 running 0 fail 040
   ...
   bist_status: start step 2 done 0 running 1 fail 040
   ...
   bist_status: start step 4 done 0 running 1 fail 040
   bist_status: start step 5 done 0 running 1 fail 000
   PASS bist_status: fail bits final two core edges before done rises and after it falls (17 end captures, 12 start captures), 0 s

With the fault patch applied, the check fails and both assertions fire
(``[ProcAssertFail] concurrent assertion failed`` at ``rtl/mbist.sv`` lines
289 and 292). Sign-off's ``lock``, ``design``, ``bench`` (17 of 17),
``coverage`` and ``mutants`` passed on the new RTL (mutants 2 of 2 items,
the survivors 17, 28, 29, 91, 93 and 104, none in the BIST controller or
the TAP; the draw numbered the release 1.1 survivors of review row C4
afresh). The bench itself cannot show the order: it may not reach inside
the design, and with zero-delay cells the synchronizers take all fourteen
bits at one TCK edge.

Placement under the table rows
------------------------------

The first layout of the new netlist (56,187 cells against 56,209) placed
the noise estimator under the table rows on the released outline. Its
divider group (15 registers north, 49 south) and start group (1 north,
27 south) spanned the rows, and the fence rule of release 2.4 held both
south, in the strip of about 50 um between bank 1's row and the die edge.

.. code-block:: text

   PLACE round 1: u_noise.u_divide_gate.u_cell spans the table rows, 15 north and 49 south, held south
   PLACE round 1: fence_1 south (2558.4 11.3 2696.6 60.5) holds 64 registers of 1 gates
   [INFO GRT-9011] Tightest area (2649.6, 43.2) (2678.4, 72.0) um: 136% of what detailed routing can fill; 2.8% of the die is above 100%.
   [WARNING DRT-9910] 742 violations are left after 8 rounds; this call does not close the route.
   [ERROR RCX-0577] 452 faults of the layout; no parasitics are kept.

The congestion sat on the fence and its datapath (``u_noise.quotient``,
``u_noise.remainder``), whose nets reach the rest of the design only
through the table gaps. The release 2.4 commit, rebuilt on the same
machine, ends its global route with no edge short. A spanning group is now
held south only if it is bank 1's table interface or the LLR output stage,
which drives the south pins; every other one is held north
(``flow/place.tcl``).

.. list-table::
   :header-rows: 1

   * - outline
     - global route, edges short
     - tightest area
     - detailed route
     - slow setup
     - own skew
   * - released, majority rule
     - 497
     - 136%
     - 742 violations
     - no final
     - no final
   * - released, south rule
     - 0
     - 102%
     - clean
     - +0.138 ns (7.407 ns)
     - 0.241 ns
   * - compact, majority rule
     - 4
     - not read
     - clean
     - +0.407 ns (8.333 ns)
     - 0.388 ns
   * - compact, south rule
     - 14
     - 119%
     - clean
     - +0.640 ns (8.333 ns)
     - 0.374 ns

On the compact outline the rule holds the search unit's decision group
north (32 registers north, 52 south) where the majority rule had held it
south. Its register skew stays over the 0.35 ns limit. The flow's figures
are from its own extraction, which counts the metal fill, and the skew from
the own check.
