Porrima-JMD release notes
=========================

Every release of ``porrima`` is one commit. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone with an empty ``build/``,
rebuilt the layout and ran sign-off, the own checks and, from release 2.3
on, the hand-off checks. Each section below says what stayed open. The
figures of the current release and the open points are in the README
(*Results*, *Status*).

.. list-table::
   :header-rows: 1

   * - release
     - design
     - grades
     - rebuilds from
     - runs record
   * - 2.6
     - release 2.5 with the compact outline's early registers held back
       in the ECO stage; the released layout unchanged
     - 120 MHz, 135 MHz; compact outline 120 MHz
     - commit 199d7b1
     - *Release 2.6*
   * - 2.5
     - release 2.4 with the BIST status bits ordered, and a new layout of
       both outlines
     - 120 MHz, 135 MHz; compact outline open
     - commit 9d9146d
     - *Release 2.5*
   * - 2.4
     - a new layout of both outlines with the table rows 2.1 um apart and
       the release 2.3 pin geometry
     - not signed off: released outline 120 MHz and 135 MHz with every
       check but faults passing; compact outline open
     - commit ce5a87b
     - *Release 2.4*
   * - 2.3
     - release 2.2 with the hand-off trials, the integration notes' clock
       figures corrected and the GDS streamed again
     - 120 MHz, 135 MHz; compact outline 120 MHz
     - commit 351ed00
     - *Release 2.3*
   * - 2.2
     - release 2.1 with a bench and a proof for the revision C survivors
     - 120 MHz, 135 MHz; compact outline 120 MHz
     - commit 90c6a9f
     - *Release 2.2*
   * - 2.1
     - revision C in two outlines: the released one and the compact one
     - 120 MHz, 135 MHz; compact outline 120 MHz
     - commit 0da2f7e
     - *Release 2.1*
   * - 2.0
     - revision C, the power respin
     - 120 MHz, 135 MHz
     - commit b7ac37e
     - *Release 2.0*
   * - 1.2
     - revision B, release 1.1 changed by a metal-only ECO
     - 120 MHz, 135 MHz
     - commit 5a1223c (release run at commit 8237e9f)
     - *Release 1.2*
   * - 1.1
     - the 135 MHz grade added on the same layout
     - 120 MHz, 135 MHz
     - commit d2d25bb
     - *Release 1.1*
   * - 1.0
     - the first layout
     - 120 MHz
     - commit c8e78d6
     - *Release 1.0*

Release 2.6
-----------

Release 2.6 closes the compact outline's register skew (runs records
*Compact register skew* and *Release 2.6*, review row S1):

- The ECO stage measures the routed register spread at sign-off's
  capacitance scale and, where it is over 0.32 ns, puts a buffer in front
  of the registers that arrive more than 0.32 ns before the latest, on each
  clock net that drives them. On the compact outline 175 buffers hold back
  1,155 registers; the own skew check reads 0.290 ns (0.374 ns at release
  2.5), the clock slew 192 ps and the least table lead 0.571 ns.
- The released outline's spread is within 0.32 ns there, and its layout,
  GDS and views are release 2.5's byte for byte (GDS 8dc23050...43bd).
- The compact views are new: GDS 672fdcf2...dbdc, LEF 65605bf8...2214 (antenna
  figures of 9 pins), slow Liberty de0db8de...728d, and SDC views with new
  reference registers, whose arrivals the integration notes give. The
  compact logic power is 40.9 mW (40.4 mW at release 2.5).
- ``signoff/pending`` is gone: nothing is pending.

The release run from a clean clone of 199d7b1 (3 h 20 min) gave SIGNOFF
PASS for ``porrima``, ``porrima_135`` and ``porrima_compact`` with the
release bars, 32 checks each, the compact outline's faults check judging
its three skew faults. The own checks passed 8 of 8 on both finals, and
the hand-off checks passed on both outlines in R0 (README, *Status*; runs
record *Release 2.6*).

Release 2.5
-----------

Release 2.5 changes the BIST controller and lays out both outlines again
from the new netlist (runs records *BIST status order* and *Release 2.5*,
review rows B1 and B2):

- MBIST_STATUS never reads done with fail bits that are not final. done
  rises two core edges after the last fail update, and the fail bits clear
  two core edges or more after done falls, when the march begins, so the
  one-period bound on each status bit's path orders them at the TAP. done
  rises two core cycles later than before, and ``s_axis_tready`` stays low
  for 5,127 core cycles as before (interface, *JTAG TAP*).
- The interface, specification and integration notes close twelve points
  that they had left open, and the integration notes say once that BIST
  with traffic running abandons the segments in the block.
- Placement holds only bank 1's table interface and the LLR output stage
  south of the table rows, after the first layout of the new netlist put
  the noise divider into the strip there and overflowed it.
- Every view is new: netlists, parasitics, GDS, LEF (antenna figures), the
  Liberty views and the SDC views with new reference registers, whose
  arrivals the integration notes give. The pins, taps, strap bands and
  obstruction are release 2.3's. SHA-256: GDS 8dc23050...43bd (released) and
  1c7c89df...0ce7 (compact), LEF c102df61...9b0e and b87bc78c...76fa, slow Liberty
  0b257892...81aa and 291da97b...029a.
- Register skew is 0.241 ns on the released outline and 0.374 ns on the
  compact one, which misses its 0.35 ns limit. The compact outline's data
  slew now passes sign-off's electrical check.

The release run from a clean clone of 9d9146d (2 h 32 min) gave SIGNOFF
PASS for ``porrima`` and ``porrima_135`` with the release bars, 32 checks
each. ``porrima_compact`` passed 31 checks and failed faults, whose three
skew faults cannot be judged while the compact final fails the own skew
check. The own checks passed 8 of 8 on the released final and 7 of 8 on
the compact one, and the hand-off checks passed on both outlines in R0
(README, *Status*; runs record *Release 2.5*).

Release 2.4
-----------

Release 2.4 lays out both outlines again from the RTL, netlist and
constraints of release 2.3, with the two table rows 2.1 um apart, and
nothing else changes at the ports (runs records *Table rows apart* and
*Release 2.4*, review rows V1 to V8):

- The kit's deck with density finds nothing in the trial top's merged
  layout of either outline, in R0 and MY, beyond the kit's own off-grid
  Metal1 pin points inside the SRAM copies (6,912). Release 2.3's M2.b
  between the rows is gone, and so is sign-off's NW.b1 along a first
  0.84 um slit.
- The die, all 204 pin rectangles, the ten TopMetal1 taps, the strap bands
  and the obstruction are release 2.3's, from a pin table that the
  floorplan places the pins from and the abstract check holds the LEF to.
- The LEF is reissued with new antenna figures on 140 of 196 pins (158 on
  the compact outline). The largest ``ANTENNAMAXAREACAR`` is 174.31 on
  ``s_axis_tdata[14]`` (195.46 on ``s_axis_tdata[5]`` compact), against
  225.91 and 257.26 before.
- The Liberty views take their early side from sign-off's extraction,
  which leaves the metal fill out, and their late side from the flow's.
  The earlier views were up to 0.117 ns optimistic on hold against
  sign-off's extraction. The constraint views name new reference
  registers, and the integration notes give their arrivals.
- The netlists, parasitics and GDS are new. SHA-256: GDS 71af2f9a...21a2
  (released) and 8a04ba94...ee88 (compact), LEF f54a82a7...0252 and
  676923e9...09af, slow Liberty b256d4a3...3a80 and cbb95074...bd07.
- The clock tree holds every gated group on one side of the rows and
  gives the sinks under the rows a south root with its feed balanced on
  the trial route. Register skew is 0.299 ns on the released outline and
  0.390 ns on the compact one, which misses its 0.35 ns limit.

The release run from a clean clone of ce5a87b (2 h 0 min) gave no
SIGNOFF PASS. The released outline's 120 MHz and the compact outline's
sign-off processes were killed for memory, two runs side by side with
trial runs beside them. ``porrima_135`` and a run of ``porrima`` by hand
passed 31 checks each and failed faults, on three faults of our own that
could not be planted or run on the new layout and views (fixed in
71ba836, then 26 of 26 in a partial run). The compact outline also fails
sign-off's data slew limit at six pins and its own skew check. The own
checks passed 8 of 8 on the released final and the hand-off checks on
both outlines in R0 (README, *Status*; runs record *Release 2.4*).

Release 2.3
-----------

Release 2.3 keeps the RTL and both layouts of release 2.2 (the DEF byte
for byte) and tries the hand-off views as the chip integrator uses them
(runs record *Hand-off trials*, review rows T1 to T5):

- ``make check-abstract`` holds the committed LEF of each outline to its
  final GDS, DEF and the integration notes' bands and taps.
- ``make placement-trial`` places the block from its LEF in a trial top,
  routes all 194 signal pins, lands a 30 um TopMetal2 strap per rail on
  its five taps, merges the top with the block's GDS and runs the kit's
  deck, in R0 and MY.
- ``make check-timing-abstract`` times a top of the Liberty view against
  flat timing of the final, port by port, with the clock figures that the
  notes give.
- ``make signoff`` runs all three on both outlines after the sign-off runs
  and the own checks.

What changed for the integrator:

- The integration notes give the early and late arrival at each clock's
  reference register, at every corner, in place of a register mean that
  the port budgets did not count from, and say how the top moves its port
  delays by them (*Clocks*). The Liberty view's delay arcs carry no derate
  and its check arcs do, so the top derates the block instance as its own
  cells (*Port timing*).
- The GDS no longer draws the shapes of the SRAMs' shared sub-cells twice.
  Its SHA-256 changed (``bc5504ee...`` released, ``1d7a3b85...``
  compact), and the netlists, parasitics and views did not.
- A chip-level run of the kit's deck finds M2.b at 3,864 places between
  the back-to-back table rows, inside the kit's SRAM layouts, and 6,912
  Metal1 pin points off grid that the SRAM layouts have on their own. The
  first stays open in this release (README, *Status*).

Release 2.2
-----------

Release 2.2 changes neither the RTL nor either layout of release 2.1. It
answers the three mutants that survived the revision C bench in changed
lines (runs record *Bench for the revision C survivors*, review row P5):

- The interface document states when a status read meets a refresh
  (*Status refresh*), and the new bench run ``status_refresh``, after
  ``core_reset`` in both grades, checks it across a core reset release. It
  catches mutant 100, whose status copy loads one fabric cycle late.
- ``make proof-capture-gate`` proves that a table capture register holds
  the same word with its gate's test enable high from the edge after the
  first read, which answers mutant 17. CI runs it.
- Mutant 93 has no test: the BIST clear that it loses only zeros a count
  that the next seed load zeros again before any decision reads it.

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 90c6a9f
rebuilt both finals byte for byte release 2.1's (released GDS SHA-256
442e5902...ffafb, compact 8e49cca9...2eac, netlists and parasitics equal
too) and gave SIGNOFF PASS with nothing open for ``porrima``,
``porrima_135`` and ``porrima_compact`` (32 checks each, 2 not applicable),
with the new run in the bench and the gate-level check of each
configuration, and the own checks passed 8 of 8 on both finals, in 95 min
(runs record *Release 2.2*). The figures are release 2.1's.

Release 2.1
-----------

Release 2.1 adds the compact outline, a second layout of the revision C
netlist for a receiver slot of at most 4020.0 x 896.0 um at 120 MHz, beside
the released outline, which is unchanged (runs records *Compact outline:
topology and floorplan*, *Compact outline: sign-off*, *Release 2.1*). The
compact die is 4018.08 x 895.86 um (3,599,637 um2, 83% of the released
die), in the released topology with a 20-row south strip and 80 um table
gaps.

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 0da2f7e
rebuilt both finals, the released one byte for byte release 2.0's (GDS
SHA-256 442e5902...ffafb) and the compact one equal to the final that its
records were made on (8e49cca9...2eac), and gave SIGNOFF PASS with nothing
open for ``porrima``, ``porrima_135`` and ``porrima_compact`` (32 checks
each, 2 not applicable; rebuilt views equal, 12 planted faults caught,
record within its bars). The own checks passed 8 of 8 on each final, all in
88 minutes. The release runs leave the kit's extra DRC rules out at this
size. They ran on the same GDS files elsewhere: release 2.0's in a drc-only
run, the compact one inside its whole sign-off run (0 markers of 862 rules
each).

- Closed: every target of the README's *Results* table for both outlines,
  the compact slot's goals, and the review rows Q1 to Q5.
- Open: the open points of the README (*Status*).

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- One settings row per outline in ``flow/outlines.tcl`` (sites, rows,
  topology, strip rows, table gap, utilization range, tree spacing and
  stage length, tap and strap band shares), read by the floorplan, grid,
  tree, fill and views scripts and by the floorplan and utilization checks.
  ``OUTLINE=compact`` builds the compact outline in ``build/compact``. The
  released row rebuilds release 2.0's final byte for byte.
- ``signoff/porrima_compact.toml`` with the compact slot's locked limits and
  its own planted faults, and the compact views in ``views/compact/``.
- The floorplan and utilization checks take their range from the
  outline's row (52 to 60% released, 60 to 72% compact).
- The floorplan script can stack the window macros in the end bays
  (``OUTLINE_TOPOLOGY=end_bays``), as tried for the compact outline.
- The congestion target routes the placed design with the routing stages'
  layer adjustments, and pictures are named per outline.
- CI places both outlines side by side with the RTL checks.
- ``make signoff`` rebuilds both outlines side by side and signs off all
  three configurations with the own checks on both finals.
- A short README with a picture of both outlines (``make
  outline-picture``), these release notes, and the clock-tree picture in
  the physical plan.

Release 2.0
-----------

Release 2.0 is revision C at commit b7ac37e (runs record *Release 2.0*):
revision B folded into the RTL, 67 more register groups clocked through
their own gates (89 clock gates in all), and a clock tree built for skew,
on the same outline, macro placement, pin sides and ports. Its logic power
at the full-rate workload is 40.0 mW at 120 MHz and 44.9 mW at 135 MHz,
against 63.9 and 71.7 mW at release 1.1.

``make signoff SIGNOFF_FLAGS=--release`` rebuilt the final (GDS SHA-256
442e5902...ffafb, the one that the records and the extra DRC rules were run
on) and its views, and gave SIGNOFF PASS with nothing open for both grades
(32 checks each, 2 not applicable; rebuilt views equal, 12 planted faults
caught, record within its bars). The own checks passed 8 of 8, all in 55
minutes. The kit's extra DRC rules, which a release run of this size leaves
out, ran on the same GDS in a run of their own: 0 markers of 862 rules and
density. The first release run, at commit 60587e4, failed its faults check
on a planted fault that the new tree did not trip. The fault was made
stronger before this run.

- Closed: every target of the README's *Results* table at both grades, the
  goal ``logic_power_mw``, the register skew and clock slew targets, and the
  review rows P1 to P4.
- Open: the open points of the README (*Status*).

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power at the full-rate workload by group, from its per-instance
table (``runs/power_release_11_*.txt``, ``runs/power_revision_c_*.txt``,
written by ``flow/power_breakdown.py``; runs record *Power analysis of
release 1.1* for the method). The macros are held by the limits at every
macro active.

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.1, 120 MHz
     - revision C, 120 MHz
     - release 1.1, 135 MHz
     - revision C, 135 MHz
   * - clock tree
     - 13.56
     - 7.71
     - 15.22
     - 8.64
   * - sequential
     - 33.79
     - 18.14
     - 37.93
     - 20.36
   * - combinational
     - 16.57
     - 14.12
     - 18.60
     - 15.86
   * - logic in all
     - 63.92
     - 39.97
     - 71.75
     - 44.86
   * - macros
     - 108.96
     - 107.73
     - 122.59
     - 121.20

The saving by unit at 120 MHz (flops, tree leaves and logic counted to the
unit whose flops they feed), with the groups gated in each
(`Porrima-JMD specification`, *Clock gating*, lists every group with its
enable, load fraction and expected saving):

.. list-table::
   :header-rows: 1

   * - unit
     - gated groups
     - release 1.1 (mW)
     - revision C (mW)
     - share of the 23.9 mW saved
   * - pilot estimator
     - sums, CORDIC, seed arithmetic, leads, seed banks, status
     - 6.59
     - 0.34
     - 26%
   * - LLR readout
     - word, product and LLR stages, output buffer, output beat
     - 6.06
     - 2.12
     - 16%
   * - candidate generator
     - candidates, table and scale stages
     - 4.41
     - 1.17
     - 14%
   * - carrier trackers
     - estimates, detector products, errors, gains, loop state
     - 5.35
     - 2.85
     - 10%
   * - sample window
     - read captures
     - 2.12
     - 0.69
     - 6%
   * - AHB registers
     - gain words, send and take registers, status snapshot and copy
     - 1.84
     - 0.42
     - 6%
   * - metric array
     - B point copy (the lanes run in every cycle)
     - 21.97
     - 20.89
     - 5%
   * - pair search
     - decision registers
     - 7.49
     - 6.67
     - 3%
   * - sample input, pair table, noise, BIST, segment control, TAP, top
     - input and write words, write word and address, divider and
       banks, controller, counters
     - 8.11
     - 4.82
     - 14%

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- Revision B folded into the RTL and the bench. Its runs (unmapped
  accesses, the ERROR response at reset, the IDCODE) are in the design
  files of both grades. The ``ahb_hresp`` constant-output allowance, the
  patch, the two ECO configurations and revision B's views leave this
  branch. The ECO stages stay and take the next patch as ``ECO_PATCH``.
- The specification's limits with the goal ``logic_power_mw``.
- A power breakdown by unit and group from sign-off's per-instance power
  (``flow/power_breakdown.py``, ``make power-breakdown``).
- RTL: 67 new clock gates over the groups of the specification's *Clock
  gating* table, each with the OR of the group's release load conditions
  as its enable, ``scan_en`` as its test enable, no hold multiplexer, and an
  assertion beside it, seen failing on a wrong enable.
- Placement starts each clock gate at the centre of its registers, and the
  floorplan check holds every gate within 100 um of its registers' box, to
  eight registers or more and to ``scan_en`` as its test enable.
- A clock tree built for skew (physical plan, *Clocking of the macros*):
  gates held off the macros, tree wires judged on a trial global route,
  the builder's own repeaters every 600 um, macro branches from a buffer
  beside the root.
- The test mode net is repaired with its case analysis lifted.
- Own checks: the skew check fails over 0.35 ns and measures each pair
  table's lead to its own capture registers, the clock-slew check holds
  200 ps itself, there are planted faults for each limit, and the reset
  fault follows inverter pairs.
- A picture of the core clock tree with its gates (``make clock-picture``).

Release 1.2
-----------

Release 1.2 is revision B, the release 1.1 layout changed by a metal-only
ECO (runs record *Release 1.2*). Its release run was made at commit
8237e9f. Since revision B is now folded into the RTL on this branch,
release 1.2 rebuilds from commit 5a1223c.

``make signoff SIGNOFF_FLAGS=--release`` rebuilt the release 1.1 final with
the GDS of release 1.1 byte for byte (SHA-256 26ec474e...719a), made the
ECO (GDS SHA-256 6b4db08c...d24e) and its views in six minutes, and ran
both ECO configurations and the own checks in 57 minutes. The 120 MHz
configuration gave SIGNOFF PASS with nothing open (33 checks, 1 not
applicable). The 135 MHz one failed only its planted faults, which could
not copy the project on a full disk. Run again whole with ``--release`` in
the same clone and build after freeing the disk, it gave SIGNOFF PASS with
nothing open (33 checks, 1 not applicable, 25 minutes). The own checks on
the ECO'd final passed (8 of 8).

The kit's extra DRC rules, which release runs leave out at this size, were
run afterwards on the released GDS, rebuilt byte for byte in a checkout of
commit 5a1223c. The drc check passed with 0 markers of 862 rules and
density (runs record *Release 1.2*, *The extra DRC rules on the released
GDS*).

- Closed: the function of revision B with its bench, the metal-only change
  (frozen, 45 nets routed again), timing, power, drop, DRC with the extra
  rules and LVS at both grades, the views of revision B, and the review
  rows H1 to H5.
- Open: the open points of the README (*Status*) that name revision B.

Revision B figures
~~~~~~~~~~~~~~~~~~

Figures of the ECO'd final from the release 1.2 run (runs record *Release
1.2*, commit c13a88b), in the two ECO configurations
``signoff/porrima_eco1.toml`` and ``signoff/porrima_135_eco1.toml`` of commit
5a1223c, with the same limits as their grades.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - revision B, 120 MHz
     - revision B, 135 MHz
     - source
   * - function
     - ERROR for unmapped words, ID 0x504A0101, IDCODE 0x2504A001
     - the patched bench passes (17 items), equivalence and rtl pass
     - the patched bench passes at 7.407 ns
     - sign-off, bench, equiv, rtl
   * - setup, slow corner
     - as at release 1.1
     - +1.165 ns
     - +0.239 ns
     - sign-off, slack
   * - hold, fast corner
     - positive in every mode
     - +0.062 ns (shift), +0.097 ns (func, mbist)
     - +0.062 ns (shift), +0.097 ns (func, mbist)
     - sign-off, slack
   * - metal-only change
     - no cell added, removed, moved or resized; Via4 and above unchanged
     - 0, 0, 0, 0; 45 nets routed again (goal at most 45); Via4 to
       TopMetal2 unchanged
     - the same final
     - sign-off, frozen, goals
   * - power at the full-rate workload
     - 1.2 V, typical corner
     - 172.9 mW
     - 194.3 mW
     - sign-off, power
   * - static IR drop
     - at most 1.6% per rail
     - 0.38% (4.62 mV)
     - 0.43% (5.19 mV)
     - sign-off, ir
   * - DRC, LVS
     - the kit's rules, no waiver
     - 0 markers of 590 rules and density, LVS clean
     - the same GDS
     - sign-off, drc, lvs
   * - clock transition, skew
     - 200 ps; pair tables at least 0.45 ns early
     - worst 167 ps; register skew 0.657 ns
     - the same tree
     - own checks, clock slew and skew
   * - scan
     - 6 chains balanced to one flop
     - 1,134 flops in chain 2 (with the new register), 1,133 in the others
     - the same
     - own check, scan shift on the final netlist
   * - spares
     - one group in every tile, used cells listed
     - 17 cells used in 5 tiles, 571 free, every group placed
     - the same
     - own check, tiles; spare map
   * - sign-off
     - SIGNOFF PASS in every mode at every corner
     - SIGNOFF PASS with ``--release``: 33 checks pass, 1 not applicable
     - SIGNOFF PASS with ``--release``: 33 checks pass, 1 not applicable
     - ``signoff``

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- Revision B as one patch in ``eco/``: the ERROR response, ID and IDCODE
  in the RTL, and in the bench B's values in every base run, three new runs
  (unmapped accesses, the ERROR response at reset, IDCODE) and AHB protocol
  assertions on ``ahb_hreadyout`` and ``ahb_hresp`` in every run. The build
  applies it to a copy and synthesizes the patched RTL.
- The ECO flow (``flow/eco_*``): term lookup by truth table in the release
  netlist, spare assignment by query and weighted wire length, the netlist
  edit, routing of the changed nets with every other net held, fill redrawn
  around the new wires, the final with its extraction, GDS, views and a
  picture of the region.
- Two ECO sign-off configurations with the grades' locked limits, a
  ``[frozen]`` table on the release 1.1 final and goals of no cell added,
  removed, moved or resized and at most 45 nets routed again.
- The own checks judge the ECO'd final. The tile check reads the change
  list and reports used and free cells per tile, the scan checks take the
  new register into its chain, and 14 planted faults run on the ECO'd
  final.
- ``make signoff`` judges the ECO'd final at both grades and
  ``make signoff-base`` the release 1.1 final. CI runs the patched bench at
  both periods.

Release 1.1
-----------

Release 1.1 is commit d2d25bb (runs record *Release 1.1*). ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt it in 63 minutes and gave SIGNOFF PASS
with nothing open for both grades (32 checks each, 2 not applicable;
rebuilt views equal, 11 planted faults caught, record within 2%), and the
own checks passed. The rebuilt GDS is byte for byte the final of the whole
runs (SHA-256 26ec474e...719a), so every figure in the table below holds
for the release.

- Closed: every target in the table, in both grades, and the review rows
  D1 to D5 and G1 to G3.
- Open: the open points of the README (*Status*) at the time of the
  release.

The figures come from the release run. The targets are those of the
README's *Results* table, except that the logic power limit, the register
skew limit of 0.35 ns and the lead to each table's own capture registers
came with release 2.0.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 (120 / 135 MHz)
     - source
   * - core clock setup, slow corner
     - +1.165 / +0.239 ns
     - sign-off, slack
   * - hold, fast corner
     - +0.062 ns
     - sign-off, slack
   * - logic power (power less macros), full-rate workload
     - 63.9 / 71.7 mW
     - sign-off, power
   * - power with the macros
     - 172.9 / 194.3 mW
     - sign-off, power
   * - register skew, slow corner
     - 0.657 ns
     - own check, skew
   * - pair-table lead
     - 0.526 ns to the register mean
     - own check, skew
   * - clock transition
     - 167 ps
     - own check, clock slew; sign-off, electrical
   * - data transition
     - met
     - sign-off, electrical
   * - throughput, loop
     - 4.0, 17
     - bench, goal; RTL assertions
   * - size
     - 62,061 cells
     - sign-off, size
   * - outline
     - 4,320,533 um2, 4.508
     - sign-off, goals; floorplan check
   * - utilization
     - 57.5%
     - own utilization check
   * - DRC, LVS
     - 0 markers of 862 rules, LVS clean
     - sign-off, drc, lvs
   * - scan
     - 6 chains of 1,133 flops
     - own check, scan shift on the final netlist
   * - static IR drop
     - 0.38% / 0.43%
     - sign-off, ir
   * - sign-off
     - SIGNOFF PASS with ``--release``
     - ``signoff``

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- A 135 MHz grade on the same layout: constraints per grade over one
  functional body, a sign-off configuration and design file for the grade,
  and views of each mode for each grade. The flow closes every stage at
  7.407 ns, and placement models the macro clock lead as a latency on the
  SRAM clock pins.
- RTL: the pair-table capture registers are clocked through a gate on the
  read strobe, ``select_half`` has a copy per window macro, and the pilot
  estimator takes its own copy of the sample write word.
- Data nets are held to 0.75 ns of transition in every mode. Every tie
  output gets its own tie cell, and the scan enable tree is repaired in
  shift mode, since the layout tool never times a constant net.
- Clock tree: macro branches may start at the clock port, pair-table
  branches aim at 0.55 ns of lead, every tree wire over 400 um of path gets
  repeaters, and weak tree buffers are upsized, on all three clocks.
- Each scan chain ends on a core clock flop that is no synchronizer stage.
- The skew check fails below 0.45 ns of pair-table lead, the planted faults
  find their targets by query, and a new fault shows the lead check failing.
- Sign-off time-outs at six times the default, so that the rtl check's
  proof step ends.
- ``make signoff`` runs both grades on one rebuild, and CI judges both
  grades' placed design and bench.

Release 1.0
-----------

Release 1.0 is commit c8e78d6, signed off at 120 MHz (runs record *Release
1.0*). ``make signoff SIGNOFF_FLAGS=--release`` rebuilt it in 34 minutes
and gave SIGNOFF PASS with nothing open (32 checks), with the GDS byte for
byte the one signed off with the kit's extra DRC rules.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0 (120 MHz)
   * - setup slack, slow corner
     - +0.731 ns
   * - hold slack, fast corner
     - +0.082 ns
   * - power
     - 171.7 mW
   * - static IR drop
     - 0.34%
   * - DRC, LVS
     - 0 markers of 862 rules, LVS clean
