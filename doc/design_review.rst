Design review
=============

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. Every fault in the
first two tables was shown with a failing case, and the specification was
changed before the RTL was written. A third review read the signed-off
design (its records, constraints, flow and pictures, without running the
flow), and its faults were fixed on the layout. A fourth review read
release 1.0 and the plan of the 135 MHz grade (D for the release, G for
the grade). A fifth review read the plan of revision B, the metal-only ECO,
against the signed-off AHB and TAP RTL, the spares and the sign-off
configurations (H). The last column names what keeps each fix in place.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The loop was counted to the tracker state (15 cycles) and the
       candidates were built after it, so a decision first acted 5 symbols
       later (20 cycles).
     - high
     - The count ends when the candidate registers hold the update. The
       delay ``D`` is 4.
     - RTL assertion on every symbol (read to candidate load at most 17
       cycles); bench comparison with the model at ``D = 4``.
   * - R2
     - With a candidate latency of 4, one symbol's groups used two different
       estimates, so no constant ``D`` matched the RTL.
     - medium
     - Candidate registers load only on the symbol strobe.
     - RTL assertion that candidates change only on the strobe; bit-exact
       comparison with the model.
   * - R3
     - A busy rule per bank blocked the trailing-pilot copy into words 0-17
       of the bank being read, and the input stalled about 30 cycles a
       segment (4.02 cycles a symbol).
     - high
     - Busy per macro; pilot words stay writable once the read has left
       macro 0.
     - Bench run ``workload``: fails on any cycle with ``s_axis_tvalid``
       high and ``s_axis_tready`` low; symbol_cycles must be 4.0.
   * - R4
     - With long sink stalls a full window bank was not protected, so period
       ``k+3`` overwrote it, and one shared noise scale was replaced while
       the older segment was still read out.
     - high
     - Window bank pending from full to last read; seeds per window bank;
       noise scale per table bank.
     - Bench run ``stalls`` (stalls over two segments).
   * - R5
     - Seeding symbol 0 with the leading pilot phase left an error of 18.5
       steps (2.3 degrees at the largest offset).
     - medium
     - Seed phase advanced by 18.5 steps, in model and RTL.
     - Model self-test at the largest offset; bench comparison.
   * - R6
     - Test mode passed through a scanned synchronizer, was lost in the
       second shift cycle and released the reset bypass.
     - high
     - Test mode comes from the TAP's unscanned SCAN_MODE register and is
       held by case analysis in shift.
     - Scan shift simulation through all six chains on the final netlist;
       the crossings check lists test mode as static.
   * - R7
     - BIST entry did not stop the readout, which sent March data as LLRs,
       and a table macro was accessed within a cycle of A_BIST_EN changing.
     - high
     - BIST entry stops the readout after the current beat, empties the
       write pipelines, keeps functional A_MEN low a cycle either side;
       segment state cleared after BIST.
     - Bench run ``bist`` with a slow sink; RTL assertion at each wrapper.
   * - R8
     - After a reset of one domain the core's gains and the AHB registers
       disagreed, and nothing resent them.
     - medium
     - Gains resent whenever either domain leaves reset.
     - Bench runs ``core_reset``, ``fabric_reset`` and ``resets``.
   * - R9
     - Default macro halos of 40 um made the short side 1,006 um against
       about 884 um at the planned size.
     - high
     - Short side derived from rows, bands, halos (about 10 um on logic
       edges, none on the core edge) and margins at the synthesized area.
     - Floorplan script computes the outline; CI floorplan check.
   * - R10
     - A 174 um demodulator band held about 29,400 cells at 94% local
       density.
     - high
     - Table rows back to back, row 0 facing the band and row 1 a south
       strip (planned at 40 um, widened to 60 um with 60 um table gaps when
       bank 1's buses overflowed); the band is what the outline leaves, now
       370 um.
     - Placement run with density and congestion read; layout picture.
   * - R11
     - Straps across the macro pin band reached VDD and VSS but not
       VDDARRAY, whose stripes start 45.5 um above the pin edge.
     - medium
     - Metal5 straps across each macro's array span too, at least two VDD
       straps per macro.
     - Sign-off grid and IR checks.
   * - R12
     - Macro inputs need 0.85 to 1.05 ns of hold at the slow corner against
       a flop clock-to-output of about 0.4 ns.
     - medium
     - Macro clock pins driven about 0.5 ns ahead of the register leaves.
     - Sign-off hold at both corners; hold-buffer count in the runs.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With a separate sample register the lanes needed candidates from
       edge 2 to 6, which load only at 2, 6, 10, so an update reached the
       candidates at edge 18, beyond the limit of 17.
     - high
     - Half and bank select in the same cycle as ``r - cA``; candidates
       load at edges 1, 5, 9; the loop takes 17 cycles with two idle
       cycles in reserve.
     - RTL loop-interval assertion; bench comparison with the model.
   * - S2
     - After back-pressure the leading pilots are written into window
       macro 0 while the demodulator reads it, and the single port loses
       one of them.
     - high
     - The demodulator's read has the port; writes into a macro of a
       pending bank wait until the read has left it.
     - Bench run ``pilot_hold``.
   * - S3
     - A queued segment could load its seeds while the last three symbols
       of the previous one still updated the trackers.
     - high
     - A segment starts only after the previous one has drained; the seed
       load clears pending detector outputs.
     - Bench run ``queued``.
   * - S4
     - In test mode core and fabric flops share ``core_clk``, but no mode
       timed hold between them, so capture could fail on good silicon.
     - medium
     - The shift mode leaves ``scan_en`` free and has no core-to-fabric
       exception, so shift and capture paths are both timed on
       ``core_clk``.
     - Sign-off timing in mode ``shift`` at both corners.
   * - S5
     - An AHB write addressed in the first cycle after ``fabric_rst_n``
       rose was acknowledged while the slave was still in reset, and lost.
     - high
     - The address phase is recorded in flops without reset, the data
       phase is held until the internal reset ends, and the access is then
       performed.
     - Bench run ``fabric_reset`` with ``ahb_hready`` driven by the bus.
   * - S6
     - A sample at position 0 without a marker must drop the incomplete
       window and count a framing error. The framing case slipped the marker
       by 25 symbols and by exactly 36, so a marker that comes after the whole
       pilot block was never run, and the bench compared the counts only at
       the end of the stream.
     - medium
     - The framing case adds a missing pilot block with 64 more samples
       before the next marker, a slip of 100. The case generator asserts a
       slip of 1 to 35 and one of more than 36. The bench pauses the input
       after each missing marker and reads the framing error count and the
       lock state.
     - Bench run ``framing``: samples 3012 (slip 25), 5989 (slip 36) and
       8977 (slip 100) each count an error and unlock, and the windows from
       samples 1536, 4513 and 7501 are dropped.

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The floorplan derived the die from each synthesis, so the outline
       moved after the RTL freeze (4413.12 x 979.02 um at the freeze,
       4416.48 x 982.80 um at the signed-off final, 0.46% over the frozen
       area), and the physical plan still gave an older one.
     - medium
     - Die and core are fixed numbers taken from the freeze record. The
       floorplan check fails on any other outline, and the own
       utilization check measures against it.
     - CI floorplan check (seen failing on the 4416.48 x 982.80 um final);
       sign-off goals ``die_area_um2`` and ``die_aspect``; runs record
       *Closure at the fixed outline*.
   * - C2
     - No clock transition limit was set, and the clock pins of the bank 1
       table macros saw 296 ps at the slow corner, behind a buffer whose
       1,300 um wire ran round the table rows.
     - medium
     - ``set_max_transition -clock_path 0.200`` in every mode. Each macro
       branch is a chain of buffers at most 400 um apart along a path
       round the macros, ending 14 um in front of the pins, and long tree
       wires that run round the table rows get a repeater.
     - Own clock-slew check at three corners and three modes (fails over
       the limit or without one); sign-off electrical; macro pin slews and
       leads in the runs record *Closure at the fixed outline*.
   * - C3
     - The records gave WNS only, so nobody could see what limits the
       block.
     - low
     - The three worst setup paths at the slow corner and hold paths at
       the fast corner of each mode are recorded with depth, shares and
       cause.
     - Runs record *Whole sign-off at the fixed outline*.
   * - C4
     - A flip-flop that loses its asynchronous reset is reloaded from reset
       state at the next clock edge, so the loss shows only when a reset is
       asserted with its clock stopped and the outputs are read before an
       edge. No run asserted a reset with its clock stopped, and the mutants
       check left eight survivors, three of them lost resets.
     - medium
     - Bench run ``clock_stop`` stops TCK, ``core_clk`` and ``fabric_clk``
       in turn, asserts the reset of that domain alone and reads ``tdo``,
       ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``ahb_hreadyout`` and ``ahb_hresp`` before any edge. It then restarts
       the clock, releases the reset and checks IDCODE, SCAN_MODE, the gains,
       the beats against the model and the status registers. The core reset
       is also applied in test mode, where the synchronizer is bypassed and
       the release falls while the clock is stopped. The late core resets
       moved into ``core_reset`` to keep the bench at twelve runs. The
       survivors:

       - 29, ``rtl/metric_lane.sv`` line 26, ``u_lane_11.offset_q`` never
         reset. No test can show it. The lane clock runs only while a symbol
         is in the lane, and its first edge loads the register before the
         difference stage uses it. An older value reaches only metric
         registers outside the cycles that ``metric_valid`` marks.
       - 30, ``rtl/sample_in.sv`` line 51, bank select of the write mask
         stuck at bank 0. No test can show it. It moves only the leading
         pilot words (0 to 17) of a block written after lock or a framing
         restart into macro 0 of bank 0. Pilot words are never read from a
         window, because the pilot sums take the write data, and a read
         always has the port.
       - 90, ``rtl/sync_2ff.sv`` line 14, ``u_gain_req_sync.first_stage``
         never reset. No test can show it. The core domain reset holds the
         second stage for two edges after the release, and the first stage
         reloads ``gain_req`` in the first of them. In test mode a stale
         first stage makes the core take the held gain words one cycle
         early, and the resend that follows carries the same words long
         before the next segment start.
       - 94, ``rtl/noise_estimator.sv`` line 54, BIST clear of the symbol
         count lost. No test can show it. The count is read only with a
         decision, no decision comes between a BIST clear and the next seed
         load, and the seed load clears the count.
       - 96, ``rtl/sram_window.sv`` line 52, capture register of bank 1
         macro 0 loaded in every cycle. No test can show it. The macro output
         changes only at an edge that samples a read, and the window never
         reads while it writes, so the register loads the value it already
         holds. The proof cannot see this because it cuts the macro out.
       - 98, ``rtl/mbist.sv`` line 151, ``table_men`` inverted. No test can
         show it with fault-free macros. March C- then never enables the
         table macros and never compares a read, so a defect would go
         unreported. The memory models have no defect, and the tables are
         rewritten before any readout.
       - 107, ``rtl/pair_table.sv`` line 139 (138 before release 1.1),
         idle ignores the pending table write. No port can show it. BIST leaves its wait one cycle earlier,
         so the last table write falls in the cycle before ``A_BIST_EN``
         rises. The wrapper assertion reports that, but mutants are
         simulated without assertions, the macro model accepts the access
         and March C- overwrites the word.
       - 111, ``rtl/sample_in.sv`` line 220, ``pilot_valid`` never reset.
         Caught by ``clock_stop``: in test mode the clock stops one edge
         after the last trailing pilot of a window, and the kept
         ``pilot_valid`` later seeds the next window of that bank with stale
         pilots, so its beats differ from the model.
     - Bench run ``clock_stop``; mutants check 28 of 30 and 15 of 20 in
       control logic (14 of 20 before).
   * - C5
     - The kit's extra DRC rules had not run on the final that was signed
       off.
     - medium
     - Whole runs include them again.
     - Runs record *Whole sign-off at the fixed outline*.
   * - C6
     - The sixth case of the second review (a missing pilot marker) had no
       row, and a slip of more than 36 symbols was never run.
     - low
     - Row S6 above.
     - Bench run ``framing``.
   * - C7
     - The physical plan gave run 03's cells, die and chains, and sized the
       grid on 110 mA per rail where sign-off measured 173.4 mW (181 mA per
       rail at 1.25 times).
     - low
     - Every figure is brought to the final with the run that made it, and
       the grid is sized again at 1.25 times the measured power.
     - Physical plan, *Power grid*; sign-off ir.
   * - C8
     - Metal fill covered TopMetal2 over the whole block, so the abstract
       obstructed the layer that the chip's supply straps must use, while
       the physical plan said nothing was drawn there.
     - high
     - TopMetal2 fill keeps 5 um clear of two 30 um bands for the chip's
       straps, and the abstract leaves them free. The kit's TopMetal2
       density rule is still met.
     - Sign-off drc with the density rules; own TopMetal spacing check,
       which now reads fill too; ``views/porrima.lef``.
   * - C9
     - The flow timed every routed corner on the typical extraction, while
       sign-off scales it by 1.12 and 0.88, and fill came after the last
       repair. The flow read +0.59 ns of setup where sign-off read
       +0.07 ns, and two slews and one load broke their limits.
     - high
     - Fill comes before the ECO stage, and routed stages extract as
       sign-off does. The ECO repairs below 0.1 ns of setup or 0.07 ns of
       hold.
     - Runs record *Closure at the fixed outline*.

Review of release 1.0 and the 135 MHz grade
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The flow's routed session read the slow corner 0.25 to 0.34 ns more
       pessimistically than the whole sign-off on the same paths, and the
       cause was not known, so the size of the 135 MHz closure was not
       known either.
     - medium
     - The cause is the extraction: on the same DEF, rules and cut
       resistances, the layout tool's extractor gives 9.9% more
       capacitance than OpenROAD's, which sign-off runs, and the two timers
       agree within 2 ps on the same parasitics. The flow keeps the
       pessimistic extraction and the closure is sized for its reading.
     - Runs record *Flow and sign-off timing on one layout* (four
       sessions, path by path, and the endpoint histogram at both periods).
   * - D2
     - No data transition limit was set, and release 1.0's worst path
       started on a net with a 1.35 ns slew.
     - medium
     - Every mode of both grades holds data nets to 0.75 ns, a tenth of
       the 135 MHz period (basis in the constraints). Constant nets, which
       the layout tool does not time, get a tie cell per load, and the scan
       enable tree is repaired in shift mode.
     - Sign-off electrical in every mode and corner of both grades; runs
       record *Closure at 135 MHz* (runs B and D failed it).
   * - D3
     - Fault scripts named instances (``clkbuf_0_core_clk``,
       ``spare_3_2_``, macro 1), so a rebuild that renamed them stopped the
       fault instead of planting it.
     - medium
     - Each target is found by its role, master or connection, and a query
       that finds nothing stops the build with an error.
     - Sign-off faults on the rebuilt final of both grades.
   * - D4
     - Stuck-at coverage is not measured, and an earlier attempt fetched an
       ATPG and a SAT solver that the project does not import.
     - medium
     - Coverage stays listed as not measured. Nothing of the earlier
       attempt is in the repository, and no such package is fetched again.
     - README, *Status*, open points.
   * - D5
     - The rtl check left 859 of 23,630 compare points on random cycles in
       a rebuild of release 1.0, where the release 1.0 README gave 603.
     - low
     - The count depends on whether the check's proof step ends before its
       time-out: 603 when it does and 859 when it is cut, in four runs on
       the same layout. Register names already follow the RTL, and moving
       the names onto the cells (their output nets keeping the type suffix)
       gave 606 and 861, so synthesis is unchanged. The time-outs are
       raised to six times.
     - Sign-off rtl in the whole runs of both grades; runs record *Release
       1.1*.
   * - G1
     - The 512x64 macro's clock-to-output is 6.43 to 6.46 ns at the slow
       corner, and with the load-enable multiplexer the table reads miss
       7.407 ns unless the macro clock leads. The documents gave the
       256x48's 5.3 ns for both macros.
     - high
     - The table capture registers are clocked through a gate on the read
       strobe. Placement models the lead as a -0.5 ns latency on the macro
       clock pins. Table branches aim at 0.55 ns of lead, and the skew
       check fails below 0.45 ns at the slow corner. The physical plan
       gives both access figures.
     - Planted fault ``short_table_lead``; own skew check; table reads in
       the runs record *Closure at 135 MHz*; bench at 7.407 ns.
   * - G2
     - At -0.47 ns every endpoint under +1.2 ns at 8.333 ns fails at
       7.407 ns, not only the three worst.
     - medium
     - The fix list was built from all 767 such endpoints, grouped by
       cause, and each group was fixed or shown to close at 7.407 ns.
     - Runs records *Flow and sign-off timing on one layout* (histogram
       and groups) and *Closure at 135 MHz* (before and after).
   * - G3
     - ``select_half`` to ``u_lane_0.offset_q[11]`` lies inside the
       17-cycle tracker loop with no reserve cycle, and one register drove
       the half multiplexers of six macros across 3.8 mm.
     - medium
     - ``select_half`` has a copy per window macro (``select_macro`` already
       has a bit per macro). The gain at placement is 0.07 ns, short of the
       0.5 ns asked, because the data from the far macro sets the path's
       arrival. The grade went ahead since the path reads +0.670 ns at
       7.407 ns on the final in the flow's reading.
     - Placed and routed timing of the path before and after (runs record
       *Closure at 135 MHz*); RTL loop assertion in every bench run.

Review of the revision B plan
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - A fabric reset in the first ERROR cycle left ``ahb_hreadyout`` low
       and ``ahb_hresp`` high for the whole reset, since the address-phase
       registers have no reset and load only with ``ahb_hready`` high. An
       unmapped access held over the reset's tail showed ERROR in its wait
       cycles.
     - high
     - The ERROR terms are qualified by the internal fabric reset's
       release, as the hold term is. In reset ``ahb_hreadyout`` is high and
       ``ahb_hresp`` low, a held unmapped access gets OKAY waits and then
       its two ERROR cycles, and a reset in either ERROR cycle ends the
       response.
     - Patched bench run ``fabric_reset,error_reset`` (reset in each ERROR
       cycle for a read and a write, unmapped access addressed at each edge
       of the reset and after its release); AHB protocol assertions in
       every run; the unqualified term was seen to fail ``error_reset``.
   * - H2
     - An ECO configuration copied from release 1.1 would keep the
       constant-output allowance for ``ahb_hresp``, which matches nothing
       once ``ahb_hresp`` is driven.
     - medium
     - The ECO configurations leave the allowance out, and the release 1.1
       configurations keep it.
     - Sign-off structure in both ECO configurations.
   * - H3
     - Metal5 carries signal wires as well as the grid, and a routine route
       of some 25 nets and a fill redrawn everywhere would change the
       Metal5 mask with no layer compared.
     - medium
     - ``[frozen]`` compares Via4, Metal5 and every layer above. A net wired
       on Via4 or above is never taken into the change. The changed nets
       are routed with every other net held as special wiring, and fill is
       redrawn only around the new wires, on their layers.
     - Sign-off frozen (layer items, ``nets_rerouted``) in both ECO
       configurations; the route stage's own DEF comparison; runs record
       *Revision B* with the masks changed.
   * - H4
     - The change takes cells of most groups in the two west tile columns,
       and the tile check counted every ``spare_*`` cell as free.
     - medium
     - Base nets that carry a term are reused. The tile check on the ECO'd
       final counts every group as placed, fails on a missing group or on a
       spare whose inputs left their tie without the change list naming it,
       and reports used and free cells per tile. The spare map marks the
       used cells.
     - Own tile check on the ECO'd final with its planted faults (a removed
       group, a spare joined to a net but left out of the change list);
       spare map view of revision B.
   * - H5
     - Only the clock and reset of the spare flop were to move. With SCE on
       the tie it loads D in every shift cycle and drops the chain, the scan
       view takes it for a spare, and a plain nearest leaf can reach nine
       sinks against the fanout limit of eight.
     - medium
     - Every pin moves: D, CLK to a fabric leaf buffer with fewer than
       eight sinks, RESET_B to the internal fabric reset, SCE to a scan
       enable tree buffer with a free load, SCD and Q into the nearest
       chain link between two fabric registers. That chain has 1,134 flops
       against 1,133.
     - Own scan shift simulation through all six chains on the ECO'd
       netlist; sign-off fanout and hold in shift at the fast corner; scan
       description view of revision B.

Review of the revision C plan
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - The saving of 9.6 mW at 120 MHz rests on 2,500 to 3,000 flops gated
       to a quarter of the cycles. About 650 flops of the named units load
       in every cycle with no strobe (LLR data stages, pilot products and
       seed arithmetic, the sample input word), so the strobed groups alone
       give 9.5 to 9.8 mW with no margin. Gating ``word_gap`` on
       ``stage_valid[2]`` would break its own hold check, since the release
       RTL loads 0 there four edges after the last table read with the
       valid low.
     - high
     - The power of the release 1.1 final is broken down by unit and group
       first, and each group's flops, load fraction and saving are listed
       in the specification before the RTL changes. The further strobed
       groups are added (search outputs, table write word and address,
       sample input write word, pilot copy and addresses, candidate table
       and scale stages), and stages read only under a valid bit are gated
       by it, with an assertion that nothing reads them while closed since
       their last load. The leaner tree counts only by its own figure.
     - Runs record *Power analysis of release 1.1*; sign-off power with the
       ``logic_power_mw`` goal at both grades: 39.97 mW at 120 MHz and
       44.86 mW at 135 MHz on the revision C final (runs record *Revision
       C*); `Porrima-JMD release notes`, *Power before and after*.
   * - P2
     - A BIST controller gated by its running state never sees the
       one-cycle start, so ``done`` stays low on the first run and a later
       run reads the previous run's result. ``send_a`` and ``send_b`` load
       on the gain transfer start, one cycle after the AHB write, so a gate
       on the write strobe leaves the core applying the old gains while AHB
       reads the new ones. ``status_copy`` loads about every seven fabric
       cycles in every workload and would read 0 under a write-strobe gate.
     - medium
     - Each enable is the OR of every load condition of its group in the
       release RTL: the BIST controller on the synchronized start or a
       state that is not idle, its compare registers on the free clock;
       ``send_a`` and ``send_b`` on the gain transfer start; the status
       snapshot on its take; ``status_copy`` on the status request and
       acknowledge; the gain words on the write.
     - Locked bench runs ``bist``, ``gains,unmapped``,
       ``fabric_reset,error_reset`` and ``workload`` on the RTL (both grades)
       and sign-off gatesim on the final netlist; own BIST simulation on the
       final netlist (March C- on all 12 macros); the assertion of each
       group, each seen failing on a wrong enable (the start term of the
       BIST gate, ``gain_write`` for ``gain_start``, a late status copy).
   * - P3
     - Folding revision B, both base configurations would keep the
       constant-output allowance for ``ahb_hresp``, which fails structure
       once the output is driven, and revision B's runs were chosen only in
       the ECO design files, so the base design files would run the bench
       without the ERROR response or its reset cases.
     - medium
     - Revision B's run lists move into the design files of both grades,
       the allowance leaves both configurations, and the ECO limits leave
       with the ECO configurations.
     - Sign-off lock, design and bench of both grades and structure of the
       120 MHz grade pass on the folded RTL with no allowance for
       ``ahb_hresp``; coverage passes (3 of 3).
   * - P4
     - The pair-table reads met 7.407 ns with 0.545 to 0.729 ns of lead to
       the register mean, about 0.11 ns of lead to their own capture
       registers. With 0.45 ns to the mean and gated capture registers up
       to 0.35 ns early in the spread, a read lands near -0.01 ns while the
       skew check passes.
     - low
     - The skew check measures each table macro's lead to its own capture
       registers and fails below 0.45 ns there.
     - Own skew check with a planted fault (a capture gate moved one
       buffer up the tree: 0.176 ns, caught, where the mean rule read
       0.533 ns); on the revision C final every table leads its earliest
       own capture register by at least 0.587 ns; sign-off slack at both
       grades.
   * - P5
     - Three mutants in the changed lines survived the revision C bench.
       Each was first simulated on a mutated copy of the RTL (runs record
       *Bench for the revision C survivors*), which corrected two of the
       reasons given at release 2.0:

       - 17, test enable stuck at 1 on the capture gate of table macro
         ``u_tab_b0_m1``. The capture register then loads at every edge.
         The macro output changes only at an edge that samples a read, so
         from the edge after the first read on the register holds the same
         word as the gated one. Before that read both hold an unloaded
         register, and the readout and the BIST compare take the register
         only after a read of its macro. No port can show it.
       - 93, ``clear`` stuck at 0 in the noise count's enable. The BIST
         clear comes alone, not with a seed load (in run ``bist`` the count
         stayed at 748). The count is read only with a decision, and none
         comes between the clear and the next seed load, which zeros it:
         the clear ends a BIST run, after March C- with the function
         stopped and idle, and a decision needs a segment start, whose seed
         load comes first. No port can show it, as for survivor 94 of
         release 1.1.
       - 100, ``status_req`` inverted in the enable of ``status_copy``. The
         copy takes the same snapshot one fabric cycle late at every
         refresh, so a read in that cycle returns the previous copy. Each
         bench run had 7 to 175 such cycles, and no read fell in one with a
         changed word, so every run passed.
     - low
     - 100 is caught by bench run ``status_refresh``, which follows
       ``core_reset``: it holds a core reset until the fabric waits, reads
       STATUS0 in every fabric cycle across the release and checks the old
       copy before and the reset copy from the third fabric edge after the
       core's fifth edge, as `Porrima-JMD interface`, *Status refresh*,
       now states. 17 is shown by the capture gate proof
       (``make proof-capture-gate``), a k-induction over two copies of
       ``sram_table`` on one macro model with the test enable at 0 and 1;
       its claim made from the first edge fails, as it must. 93 has no
       test.
     - Sign-off mutants before and after, bench runs on the mutated copies
       and the proof (runs record *Bench for the revision C survivors*).

Review of the compact outline plan
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - Q1
     - The compact core gives 61% utilization at synthesis and about 68%
       at the final, while the floorplan check failed a placed design
       outside 52 to 60% and the utilization check held the final to the
       same range, so CI would fail once the compact outline was placed.
     - high
     - The slot sets the compact outline's utilization. Each outline's
       settings row holds its range (52 to 60% released, 60 to 72%
       compact), and both checks read it.
     - Floorplan check on both placed designs in CI and utilization check
       in the own checks of both finals. Each range was seen failing on
       the other outline's figure: 55.1% and 66.2% placed, 56.5% and 67.7%
       final (runs record *Compact outline: topology and floorplan*).
   * - Q2
     - Kept in the released topology, the band shrinks from 374.4 to about
       290 um for the same nets, while the released global route already
       ends over the adjusted capacity there.
     - high
     - Both topologies are placed and routed globally in the compact
       outline first, and the better one goes on. The plan's end bays
       (windows stacked beside the table rows) were tried against the
       released window row.
     - Runs record *Compact outline: topology and floorplan*. The band did
       not bind in either topology (under 15 overflowing edges). The limit
       was the south strip and the table gaps, and the end bays closed the
       strip's ends: 374 edges short of tracks after the tree against 60.
       The window row went on with a 20-row strip and 80 um gaps, and its
       global route ended with none short (tightest 105%). This departs
       from the plan's topology, for the cause measured there.
   * - Q3
     - A core of 4004.7 x 871.7 um is not whole sites and rows, and the
       die goals alone would pass a die wider than the slot.
     - medium
     - The outline is stated in sites and rows, 8329 by 231 (die 4018.08 x
       895.86 um, 3,599,637 um2), and the locked limits add the die width
       and height.
     - Floorplan check of the sites and rows from the settings row (seen
       failing on the released die, runs record *Compact outline:
       topology and floorplan*); sign-off goals on the compact final.
   * - Q4
     - A core width that leaves a last tile column of a few um lets the
       spares stage put a group there that the legalizer cannot place.
     - medium
     - Core widths that leave a last column under 20 um are not used. The
       chosen core leaves 197.92 um.
     - Own tile check on the compact final: 70 of 100 tiles have free
       rows, each with a spare group and decap, no stray spare cell; spare
       map in ``views/compact/spare_map.csv``.
   * - Q5
     - A tree spacing set from wire length for both outlines would rebuild
       the released tree, change its GDS and risk its 1 ps of skew margin,
       and the floorplan check hard-coded the released outline.
     - medium
     - One settings row per outline, the released row holding the released
       values exactly (600 um spacing and stage length, 16 strip rows,
       60 um gaps, 52 to 60%). Window leads stay about 0.5 ns and table
       leads at least 0.45 ns to their own capture registers.
     - The released GDS was rebuilt from the settings rows byte for byte
       (442e5902...ffafb) after each change to a shared script, and by the
       release run. Own skew check on both finals: 0.349 ns released,
       0.309 ns compact, table leads at least 0.617 ns compact.

Hand-off trials
---------------

The views were tried as the chip integrator uses them: the abstract
against the final GDS, a trial top placed from the abstract and checked as
one merged layout with the kit's deck, and the timing abstracts against
flat timing (runs record *Hand-off trials*). Each finding below came from a
failing case in those trials.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The two table rows stand back to back, and the kit's 512x64 layout
       draws Metal2 0.025 um from the edge where they meet, so the merged
       layout breaks M2.b (0.05 um against 0.21 um) at 3,864 places, 14
       markers in the deck's report. Sign-off takes the kit's macros as
       black boxes and does not see it.
     - high
     - Open at release 2.3. Closed in release 2.4 by a 2.1 um slit
       between the rows with the tree built again (rows V1 to V3 below).
     - ``make trial-drc`` on both outlines failed on the 14 M2.b markers at
       release 2.3.
   * - T2
     - The GDS stream read both SRAM layouts into one library, which
       merged their 125 shared sub-cells and drew the shapes of 121 of
       them twice in the block's GDS.
     - low
     - The stream keeps the first copy of a cell that is already there
       (the shared cells are equal in content).
     - ``make trial-merge`` compares the block cell of the merged layout
       with the final GDS; the block's GDS changed (release 2.3), its
       DEF did not.
   * - T3
     - The integration notes gave a register mean that the port budgets do
       not count from, described once as without derate and once as the
       late arrival with it. A top that added it to every port delay was
       up to 0.25 ns optimistic on output setup and input hold.
     - high
     - The notes give the early and late arrival at each clock's reference
       register, the one that the committed SDC names, at every corner,
       and say how the top moves its port delays by them.
     - ``make check-timing-abstract`` reads the notes' tables and fails
       where a figure is more than 1.5 ps from flat (fault
       ``shifted_notes_latency``).
   * - T4
     - The Liberty view's clock-to-output arcs carry no derate while its
       setup and hold arcs do, so a top that takes the view as derated
       was 5% optimistic on output delays (0.14 ns on ``ahb_hrdata`` at
       the slow corner).
     - medium
     - The notes say that the top derates the block instance as its own
       cells. A cell-delay derate leaves check arcs alone, so nothing is
       counted twice.
     - ``make check-timing-abstract`` keeps the block's derates on the
       instance and fails on an output arc made faster (fault
       ``fast_llr_output_arc``).
   * - T5
     - The kit's SRAM layouts put Metal1 pin shapes off the 5 nm grid
       (768 points in the 256x48 layout, 1,024 in the 512x64 one), which
       the kit's deck reports on the SRAM layouts alone and 6,912 times
       in the merged layout.
     - low
     - None in the block: the layouts are the kit's.
     - ``make trial-drc`` runs the deck on each SRAM layout alone and
       counts a marker as the kit's only for a rule found there and a
       place inside a copy of that SRAM.

Release 2.4: the table rows apart
---------------------------------

Release 2.4 moves bank 0's table row 2.1 um north to close T1 and builds
both layouts again from the same netlist and constraints. The plan was read
against the release 2.3 gap trial before any layout was made, and each row
below names its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The plan kept the committed LEF byte for byte, but the views write
       each pin's antenna figures from the block's own routing. A new
       layout changed them on 140 of 196 pins (158 on the compact
       outline), so sign-off's rebuilt check would fail in every
       configuration and a kept LEF would give the chip's antenna check
       false figures.
     - high
     - Pin rectangles, taps, bands and obstruction are held to a pin table
       written from the release 2.3 abstract (``flow/pin_table.py``,
       ``flow/pins``), which the floorplan places the pins from. The LEF
       is reissued with its new antenna figures.
     - ``make check-abstract`` holds the LEF to the table and fails on a
       pin moved by one track (fault ``pin_off_table``); sign-off's
       rebuilt check in all three configurations.
   * - V2
     - Gated groups whose registers the placer spread north and south of
       the table rows (13 gates on each outline, among them the eight LLR
       output buffer entries of 49 flops each) drive a wire round the rows
       from one gate, which no tree rule can avoid.
     - high
     - After global placement each such group goes into a fence on the
       side that holds most of its registers and the placer runs again.
       Moving the registers without a fence did not hold.
     - The floorplan check fails where a gated group spans the rows: 13 on
       release 2.3's placed design, one on a planted register
       (``tests/faults/span_table_rows.tcl``). Own skew and clock slew
       checks on both finals.
   * - V3
     - The gap trial's tree diagnosis came from layouts whose pins had
       moved, and it left three results open (compact 0.408 ns with every
       cross-row load on its own side, 0.451 ns with the pins put back,
       a slit blockage making skew worse).
     - medium
     - The builder's tree nets that crossed the rows were counted on every
       layout (10 to 22). Each was routed through a table gap or round the
       rows' ends, and the rules of the gap trial moved only leaf loads.
       The sinks under the rows now hang on a south root, so one feed
       crosses the rows. No slit blockage is drawn.
     - Runs record *Table rows apart* (skew by region and tree level on
       the global route, crossing counts). With the south root's feed
       balanced on the trial route the released final has 0.241 ns and
       178 ps. On the compact outline the tree alone left 0.374 ns, and the
       ECO stage's trim of the early registers (row S1) brings it to
       0.290 ns.
   * - V4
     - The trial's deck ran in R0 only in the hand-off checks, and never on
       the compact outline's MY layout.
     - low
     - The release run keeps R0. The MY trial of each outline runs once on
       the release layouts, the deck included.
     - Runs record *Release 2.4*.
   * - V5
     - The timing abstract check printed sign-off's per-port figures
       beside flat ones, but its Tcl pattern for a bus (``ahb_hrdata[*]``)
       matched no bus bit, so the printed sign-off column compared other
       ports. That was most of the 0.5 ns left untraced at release 2.3 on
       AHB setup.
     - low
     - The patterns escape their brackets.
     - ``make check-timing-abstract`` prints sign-off's figures for the
       bus groups.
   * - V6
     - The flow's extraction counts the metal fill, and sign-off's leaves
       it out (10% less capacitance over all nets). Timing views written
       from the flow's extraction alone were up to 0.117 ns more
       optimistic on hold than flat timing on sign-off's extraction.
     - high
     - The views and their check read the flow's extraction as the late
       side and sign-off's as the early side (``make early-parasitics``).
     - ``make check-timing-abstract`` fails with release 2.3's views
       against the new pair (hold up to 0.191 ns optimistic) and passes on
       the release 2.4 views.
   * - V7
     - With the views waiting for the early parasitics, the spare map of
       the views was written before the views' folder existed in an empty
       build, and the release run stopped after 7 min.
     - low
     - The spare map's rule makes its folder.
     - The release 2.4 run from an empty ``build/`` (runs record
       *Release 2.4*).
   * - V8
     - A slit of 0.84 um, sized for NW.b between wells of one net (both
       macros' wells are tied to VDD), passed the kit's main rules on two
       facing macros and in the trial top, but the kit's well rules in
       sign-off take the two edge wells for different nets in the block
       and found NW.b1 (1.8 um) at 780 places along the slit.
     - high
     - The slit is 2.1 um, the least multiple of 0.42 um over NW.b1, and
       the floorplan check requires at least 1.8 um.
     - Sign-off drc on all three configurations in the release 2.4 run;
       the floorplan check fails on a slit of 0.84 um (runs record *Table
       rows apart*).
   * - V9
     - Setup repair at detailed placement took one of bank 0's capture
       registers (``u_table.u_tab_b0_m2.q[6]``) under the table rows after
       the fences had gone, so that gate spanned the rows again on the
       released outline.
     - medium
     - After the repair, a register taken across the rows goes back beside
       the nearest register of its group and is legalized there.
     - The floorplan check in a CI rehearsal failed on it (62 north, 1
       south); it passes on both outlines with the fix.

Release 2.5: the BIST status order
----------------------------------

Release 2.5 changes the BIST controller so that MBIST_STATUS can never
read done with fail bits that are not final, and builds both layouts again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - A table macro that fails only on the last read of March C- (r0 at
       address 511): the controller set its fail bit, cleared running and
       set done on one core edge, and the fourteen status bits cross into
       TCK through synchronizers with no bound between them, so one
       capture could read done = 1 with that fail bit still 0. At the
       start, done fell and the fail bits cleared on one edge.
     - high
     - done rises two core edges after the last fail update, and the fail
       bits clear two core edges or more after done falls, when the march
       begins. The one-period bound on each bit's path then orders them.
     - ``make check-bist-status`` plants the fault and fails on the RTL
       before the fix (5 errors); RTL assertions ``fail_apart_from_done``
       and ``done_apart_from_fail``; fault ``early_bist_done`` in every
       configuration (runs record *BIST status order*).
   * - B2
     - The first layout of the new netlist placed the noise estimator
       under the table rows, and the majority rule fenced its divider and
       start groups into the 50 um strip there. The released outline's
       global route ended 497 gcell edges short, and detailed routing left
       742 violations.
     - high
     - Only bank 1's table interface and the LLR output stage may be held
       south of the rows.
     - Global route with no edge short and a clean detailed route on the
       released outline (runs record *BIST status order*).

Release 2.6: compact register skew
----------------------------------

Release 2.6 closes the compact outline's register skew. The released
outline's layout is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The compact outline's routed tree spread its register arrivals over
       0.374 ns at the slow corner in the own skew check, against
       0.35 ns: the earliest behind the first tracker's gain gate, in the
       south strip and at bank 1's table interface, the latest behind the
       candidate scale gate, whose 94 registers lie over 1.1 mm, and bank
       0's capture gates. With the clean final failing the skew check,
       sign-off's faults check could not judge the three skew faults.
     - high
     - The ECO stage measures the routed spread at sign-off's capacitance
       scale and, over 0.32 ns, puts a buffer in front of the registers
       that arrive more than 0.32 ns before the latest, on each clock net
       that drives them, as strong as the net's driver; up to two rounds.
     - Own skew check 0.290 ns and clock slew 192 ps on the compact final;
       a first trim with ``sg13g2_buf_4`` on every net broke the clock
       slew limit at 206 ps on a south leaf net 580 um long. Faults check
       of the release 2.6 run on all three skew faults; the released
       outline's GDS rebuilt byte for byte (runs record *Compact register
       skew*).
