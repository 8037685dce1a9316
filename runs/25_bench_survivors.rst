Bench for the revision C survivors
==================================

The revision C bench left three mutants alive in changed lines (17, 93 and
100, review row P5), with reasons taken from the RTL alone. The bench is no
longer locked, so each mutant was first simulated, then given a test or a
proof. Nothing of the RTL, constraints, flow or layout changed.

Mutants check before
--------------------

Sign-off mutants and coverage on the revision C RTL and bench (commit
4f31eef), ``--only coverage,mutants``, four jobs, nothing else running:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 503 s
           note: survivor 17 (all): rtl/clock_gate.sv:9: u_llr.g_entry[0].u_entry_gate.test_enable stuck at 1 at pin SCE of u_table.u_tab_b0_m1.u_capture_gate.u_cell
           note: survivor 28 (all): rtl/metric_lane.sv:26: u_metric.u_lane_11.offset_q is never reset
           note: survivor 29 (all): rtl/sample_in.sv:53: u_sample_in.written[0] stuck at 0 as the condition of 'mask[(bank ? 3 : 0) + int'(macro)] = 1'b1', in the logic of u_sample_in.write_mask
           note: survivor 91 (control): rtl/sync_2ff.sv:14: u_ahb.u_gain_req_sync.first_stage is never reset
           note: survivor 93 (control): rtl/noise_estimator.sv:70: u_llr.clear stuck at 0 in 'clear || seed_load', in the logic of u_noise.count
           note: survivor 100 (control): rtl/ahb_regs.sv:324: u_ahb.status_req inverted in 'status_req & status_ack_fabric', in the logic of u_ahb.status_copy_enable
           note: survivor 104 (control): rtl/pair_table.sv:155: 'wr_en == '0' stuck at 1 in 'wr_en == '0 && !dec_valid', in the logic of u_table.idle

28, 29, 91 and 104 lie in lines that revision C did not change and are the
release 1.1 survivors under their current numbers (review row C4).

Directed runs on the mutated RTL
--------------------------------

Each mutant was applied to a copy of ``rtl/`` in a build folder of its own
(``tests/mutants/mutant_93.patch``, ``mutant_100.patch``), and the bench was
built with Verilator as the sign-off bench builds it, without assertions,
since the mutants check simulates none. A third copy
(``tests/mutants/probes_17_100.patch``) leaves the logic as it is and adds a
shadow register for each of 17 and 100, loaded as the mutant would load the
real one, with a line printed in every cycle where the two differ. All runs
at 8.333 ns, seed 1.

- 93: in run ``bist`` the BIST clear came alone, with the symbol count at
  748, no seed load and no decision in that cycle. The mutated count kept
  748 until the next seed load, 76 us later, which zeroed it, and no
  decision came in between. The release 2.0 reason (every clear comes with
  a seed load) was wrong. The clear is the last step of a BIST run, after
  March C- with the function stopped and idle, and decisions need a segment
  start, whose seed load comes first, so the count is never read between
  the two. The stages from the window read port to the decision
  (``candidate_gen``, ``metric_array``, ``pair_search``) take no stop or
  stall input, so the last decision of an abandoned segment leaves them a
  fixed number of cycles after its last read, thousands of cycles before
  the clear. No test can show this mutant, as for survivor 94 of release 1.1.
- 100: the shadow copy took the same snapshot one fabric cycle after the
  real one at every refresh. The runs had 7 (``resets``) to 175
  (``core_reset``) fabric cycles in which the two copies differed, none of
  them under a read of a word that had changed. The release 2.0 reason
  (the reads return the same word) holds for every cycle but that one.
- 17: the shadow capture register, loaded at every edge, never differed
  from the gated one after the first read in any of the twelve runs.

Status refresh run
------------------

The interface document gave no timing for a read that meets a refresh.
Its new section *Status refresh* states it: the copy changes at the third
fabric edge after the core edge of the snapshot, and after a core reset of
at least eight fabric cycles the first snapshot comes at the fifth core edge
after the release. Bench run ``status_refresh`` follows ``core_reset`` (run
``core_reset,status_refresh`` in both grades' design files). It holds a core
reset, places the release so that no fabric edge lies within 1 ns of that
fifth core edge, reads STATUS0 in every fabric cycle across the release,
and checks the old copy before the third fabric edge and 0 after it.

.. code-block:: text

   RTL, 8.333 ns:   status_refresh: snapshot at 2835511.256 ns, copy at 2835545.470 ns, 4 reads before and 10 after
                    3556 passed, 0 failed
   mutant 100:      ERROR 2835685.477 ns, core cycle 340255: STATUS0 read 0x00000001 at 2835552.137 ns, after the refresh at 2835545.470 ns, expected the reset copy 0
   RTL, 7.407 ns:   status_refresh: snapshot at 2520891.644 ns, copy at 2520929.740 ns, 4 reads before and 10 after
   mutant 100:      ERROR 2521069.747 ns, core cycle 340318: STATUS0 read 0x00000001 at 2520936.407 ns, after the refresh at 2520929.740 ns, expected the reset copy 0

The case's own guard fails the run when a fabric edge lies within 1 ns of
the snapshot edge. The release is placed before the guard checks it, so the
guard was seen failing on a copy of the bench whose margin was raised to
100 ns, which no placement meets:

.. code-block:: text

   ERROR 2835685.477 ns, core cycle 340255: fabric edge within 1 ns of the snapshot edge at 2835511.256 ns, the case is not decided

Capture gate proof
------------------

For 17, ``make proof-capture-gate`` runs a k-induction (SymbiYosys, Yices,
depth 6) over two copies of ``rtl/sram_table.sv`` with the test enable at 0
and 1, on the kit's behavioural model of the 512x64 macro. The two macros
are merged into one before the proof (the script fails unless exactly one
remains), which is one physical macro seen by both capture registers. The
claim holds from the edge after the first sampled read; the same claim from
the first edge fails at step 1, where the free register has taken the
macro's unloaded output and the gated one has not.

.. code-block:: text

   [capture_gate_proof] summary: successful proof by k-induction.
   [capture_gate_proof] DONE (PASS, rc=0)
   [capture_gate_first_edge] summary: engine_0 (smtbmc yices) returned FAIL for basecase
   [capture_gate_first_edge] DONE (FAIL, rc=0)

Each task takes about half a second. The equivalence tool could not serve:
it cuts the macro out and drives its output freely (``tools/README.rst``).
The readout takes a table capture register only two edges after a read of
its macro, and the BIST compare only after its own reads, so the unloaded
register before the first read reaches no port.

Mutants check after
-------------------

Commit 8a94307, ``--only lock,design,bench,coverage,mutants``, four jobs,
beside the 135 MHz bench and a gate-level run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  mutants      2 of 2 items passed, 576 s
           note: survivor 17 (all): ...
           note: survivor 28, 29, 91, 93, 104 as before

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - 17, capture gate test enable
     - survived
     - survived; shown by the capture gate proof
   * - 93, BIST clear of the noise count's enable
     - survived
     - survived; no test can show it
   * - 100, status copy enable
     - survived
     - caught by ``test=core_reset,status_refresh``

The bench at 7.407 ns passed with the new run (17 of 17, 97 s, commit
90c6a9f, whose design file for that grade gained the run), and the
gate-level check passed on the synthesized and the released final netlists
with the new run (24 of 24, 255 s). The twelve runs took 13.8 s of simulator wall time
together (the budget is 40 s), ``core_reset,status_refresh`` 4.4 s of it.
