Release 2.2
===========

Release 2.2 is commit 90c6a9f: release 2.1 with the bench run
``status_refresh`` and the capture gate proof (runs record *Bench for the
revision C survivors*). The RTL, constraints, flow and layouts are those of
release 2.1.

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of 90c6a9f
with an empty ``build/`` (a link to an empty folder). It synthesized the
netlist, rebuilt both outlines side by side to their GDS and views, then ran
the three configurations one after the other, each outline followed by its
own checks. It took 95 min 6 s (peak resident memory 13.1 GB) and ended with
exit 0.

.. code-block:: text

   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS porrima_135: 32 passed; not applicable: frozen, levels
   PASS signoff-own: 8 checks
   SIGNOFF PASS porrima_compact: 32 passed; not applicable: frozen, levels
   PASS signoff-own: 8 checks

The bench in each configuration held the new run, and the gate-level check
passed it on the synthesized and final netlists:

.. code-block:: text

   PASS  bench        17 of 17 items passed    (run test=core_reset,status_refresh among them, 8.333 and 7.407 ns)
   PASS  gatesim      24 of 24 items passed    (each configuration)
   mutants all      pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control  pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
   survivors 17, 28, 29, 91, 93, 104, as in the mutants check after the new run

Both finals rebuilt byte for byte. The products that stay in the build
(``views/SHA256SUMS`` of each outline) equal those of release 2.1:

.. code-block:: text

   # released outline: sha256 bytes file
   442e5902717b864b1cb1a5378548111d77cbfd21bf8cdeb8cd8334dcf23ffafb  152220800  porrima.gds
   0b1a3e78bb5c641b451fce22ff73ed83a2168576f5648ce7b794c1b17756eb64  8403675  porrima.v
   bb9bd40d17f712894d247b8bec97b753b3aa405ae0f879e71e01de2bf9290398  20102662  porrima_supplies.v
   05b5c56c0436b774e64b7add3ac442d1bb23a2c880b0153c6d8199d07d1f1226  111303469  porrima.spef
   # compact outline: sha256 bytes file
   8e49cca9e16c221d09dc60171eaaf6143e2e1164dd8edc45d60c3dd3772f2eac  128974840  porrima.gds
   d1801dcadf9673b1960f348260f6ab9b538db6df088aa39f84ad2868134c1473  8334081  porrima.v
   42071b9fe70159f31425b5d6ad6caab75147a274740d9a58703593644ef246de  16488177  porrima_supplies.v
   0dcba81988a727d2c97ed9c91584d7f95a774b443c08f7869f6f3e61d413e130  111223147  porrima.spef

.. list-table::
   :header-rows: 1

   * - figure (release run)
     - porrima, 120 MHz
     - porrima_135
     - porrima_compact, 120 MHz
   * - setup WNS, slow corner
     - +1.107 ns
     - +0.181 ns
     - +0.942 ns
   * - hold WNS, fast corner
     - +0.087 ns
     - +0.087 ns
     - +0.107 ns
   * - power, of it logic
     - 147.7 mW, 39.97 mW
     - 166.1 mW, 44.86 mW
     - 147.6 mW, 39.82 mW
   * - worst static drop
     - 0.36%
     - 0.40%
     - 0.49%
   * - drc, deck
     - 590 rules and density, 0 markers
     - 590 rules and density, 0 markers
     - 590 rules and density, 0 markers
   * - faults, rebuilt, record
     - 12 of 12, 9 of 9, pass
     - 12 of 12, 9 of 9, pass
     - 12 of 12, 9 of 9, pass
   * - own checks
     - 8 of 8 (skew 0.349 ns, clock slew 172 ps, utilization 56.5%)
     - the same final
     - 8 of 8 (skew 0.309 ns, clock slew 190 ps, utilization 67.7%)

The bench figure ``bench_symbol_cycles`` stayed at 4 and the record check
passed in every configuration, so nothing was recorded again. The release
runs leave the kit's extra DRC rules out at this size (590 of 862 rules);
they passed on the same GDS files in release 2.0's drc-only run and in the
compact outline's whole sign-off run.

A first release run, at commit 8a94307, was stopped by its process group in
synthesis and placement, before any sign-off, because the 135 MHz design
file still ran ``core_reset`` without the new run. Commit 90c6a9f adds the
run there, and this release run started from a new clean clone.

CI rehearsal
------------

``.ci/run`` ran with an empty environment (``env -i`` with the path only)
and an empty ``HOME`` in a clean clone of commit 72c8085 (the release commit
with the first runs record), right after the release run, with nothing else
on the machine. It passed in 11 min 48 s (exit 0), with the RTL sign-off as
the longest part:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 298 s       (120 MHz, with test=core_reset,status_refresh)
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  bench        17 of 17 items passed, 106 s       (135 MHz)
   Verdict: EQUIVALENT (exit 0)                          (both placed netlists)
   [capture_gate_proof] DONE (PASS, rc=0)
   [capture_gate_first_edge] DONE (FAIL, rc=0)           (expected to fail)

