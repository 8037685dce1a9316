Release 2.3
===========

Release 2.3 is commit 351ed00: release 2.2 with the hand-off checks and
their findings (runs record *Hand-off trials*). The RTL, constraints and
both layouts' DEF are those of release 2.2. The GDS stream keeps one copy
of each shared SRAM sub-cell, so both GDS files changed.

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of 351ed00
with an empty ``build/`` (a link to an empty folder). It synthesized the
netlist, rebuilt both outlines side by side to their GDS and views, built
the trial layouts, ran the three configurations one after the other, each
outline followed by its own checks, and ended with the hand-off checks of
both outlines side by side. It took 2 h 46 min 25 s (peak resident memory
11.0 GB) and ended with exit 2, because the placement trial's DRC
failed on the M2.b markers between the table rows, as listed in
``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS porrima_135: 32 passed; not applicable: frozen, levels
   PASS signoff-own: 8 checks
   SIGNOFF PASS porrima_compact: 32 passed; not applicable: frozen, levels
   PASS signoff-own: 8 checks

The faults check of each configuration ran the 13 new hand-off faults
besides the earlier 12 (25 of 25 in each). The figures equal release
2.2's, since the DEF and parasitics are the same:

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
   * - drc, lvs
     - 590 rules and density, 0 markers; lvs 11 of 11
     - the same GDS
     - 590 rules and density, 0 markers; lvs 11 of 11
   * - faults, rebuilt, record
     - 25 of 25, 9 of 9, pass
     - 25 of 25, 9 of 9, pass
     - 25 of 25, 9 of 9, pass

The products of the release build (``build/views/SHA256SUMS`` and its
compact twin):

.. code-block:: text

   # released outline: sha256 bytes file
   bc5504eee6ad094466c8d40e3de9c1af3f64d11b2ae4c9b4ef882fb075d90c63  151674652  porrima.gds
   0b1a3e78bb5c641b451fce22ff73ed83a2168576f5648ce7b794c1b17756eb64  8403675  porrima.v
   bb9bd40d17f712894d247b8bec97b753b3aa405ae0f879e71e01de2bf9290398  20102662  porrima_supplies.v
   05b5c56c0436b774e64b7add3ac442d1bb23a2c880b0153c6d8199d07d1f1226  111303469  porrima.spef
   # compact outline: sha256 bytes file
   1d7a3b8503250d94c640f6921c01dc83a14ae3bbe8e4ede4e5e25753c55354e1  128428692  porrima.gds
   d1801dcadf9673b1960f348260f6ab9b538db6df088aa39f84ad2868134c1473  8334081  porrima.v
   42071b9fe70159f31425b5d6ad6caab75147a274740d9a58703593644ef246de  16488177  porrima_supplies.v
   0dcba81988a727d2c97ed9c91584d7f95a774b443c08f7869f6f3e61d413e130  111223147  porrima.spef

The netlists and parasitics are release 2.2's byte for byte, and the GDS
files are those of the runs record *Hand-off trials* (release 2.2's with
the shared SRAM sub-cells drawn once). The own checks read as before:
skew 0.349 and 0.309 ns, clock slew 172 and 190 ps, utilization 56.5% and
67.7%. The record check passed in every configuration, so nothing was
recorded again.

Hand-off checks
---------------

The hand-off checks of both outlines ran side by side at the end (48
min). Everything passed but the deck on the merged layouts:

.. code-block:: text

   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 36842 TopMetal2 shapes against 2 bands (released, 3 s)
   PASS abstract: 204 pin rectangles of 196 pins, 10 taps, 30086 TopMetal2 shapes against 2 bands (compact, 3 s)
   PASS timing_abstract: 3 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS timing_abstract: 2 cases, every group and port within tolerance, 12 clock rows of the notes within their bound
   PASS trial-connectivity: 194 of 194 top pins reach their block pin alone, 2 straps on all 10 taps of their rails through 300 TopVia2, no other TopMetal2 touched
   PASS tm2_spacing: 0 wide of 28376 TopMetal1 shapes, 2 wide of 40056 TopMetal2 shapes; no wide lines run side by side
   FAIL trial-drc: 14 markers on 1 of 597 rules (wall 36:29.74, largest process 5.0 GB)      (compact)
   FAIL trial-drc: 14 markers on 1 of 597 rules (wall 41:49.52, largest process 6.0 GB)      (released)
   FAIL handoff-checks (compact): placement-trial
   FAIL handoff-checks (released): placement-trial

The 14 markers are the M2.b gaps between the table rows in both outlines,
and the 6,912 Metal1 pin markers inside the kit's SRAMs counted as the
kit's, as in the runs record *Hand-off trials*. The trial's route,
connectivity, TM2.bR and picture passed on both, and so did the abstract
and timing checks. The placement trial therefore stays open in
``signoff/pending``, and release 2.3 is signed off by the sign-off command
with that own check open.

Extra rules
-----------

The kit's extra rules ran once on a merged trial layout, the compact
outline's in R0, in the build of the trial records and beside the release
run (``make trial-drc OUTLINE=compact TRIAL_EXTRA_RULES=1``, two parts):

.. code-block:: text

   trial-drc: 39 tables, 869 rules in build/compact/trial_extra/drc/trial_porrima_trial_full.lyrdb
     metal1_pin_Offgrid: 768 markers inside the kit's RM_IHPSG13_1P_256x48_c2_bm_bist, which the deck gives on that layout alone
     metal1_pin_Offgrid: 6144 markers inside the kit's RM_IHPSG13_1P_512x64_c2_bm_bist, which the deck gives on that layout alone
     M2.b: 14 markers
   FAIL trial-drc: 14 markers on 1 of 869 rules (wall 1:40:18, largest process 5.0 GB)

The extra rules add no marker to the main set's. They were not run on the
released outline's merged layout.

CI rehearsal
------------

``.ci/run`` ran with an empty environment (``env -i`` with the path only)
and an empty ``HOME`` in a clean clone of commit 351ed00, beside the
release run and two runs of the kit's deck. It passed in 15 min 7 s
(exit 0, peak resident memory 3.0 GB).
