Release 1.2
===========

Release 1.2 is revision B: the release 1.1 final changed by the metal-only
ECO of the runs record *Revision B*, signed off at both grades.

Records and the first release run
---------------------------------

Both ECO configurations were first run with ``--record`` on the checks that
give the recorded figures (bench, placement, size, routing, power, slack,
constrained, exceptions), side by side in 19 minutes, and every one of
those checks passed. The planted faults ran alone on the same final (14 of
14 caught, after a missing make target for the scan description had made
one of them an error).

The first ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit c13a88b rebuilt the release 1.1 final and the ECO in six minutes and
failed the 120 MHz configuration on the record alone:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 45 s
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL porrima_eco1 (not signed off): 32 passed; failed: record; not applicable: levels

The die aspect is a figure of the goals check, which the recording run had
left out. ``--record`` on placement and goals added it for both
configurations, and the run was stopped during the 135 MHz configuration
and started again from a new clean clone.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
8237e9f with an empty ``build/`` (57 min 9 s in all):

- Rebuild: synthesis to the release 1.1 final and its views, the patched
  sources and their synthesis, the ECO (route 5 s, splice 4 s, fill 9 s,
  final 18 s, GDS 29 s) and its views, six minutes in all. The release
  1.1 GDS came out byte for byte (26ec474e...719a).
- 120 MHz ECO configuration:

  .. code-block:: text

     PASS  frozen       14 of 14 items passed, 307 s
     PASS  rtl          7 of 7 items passed, 1048 s
             note: not a full proof: 605 of 23720 compare points rest on 20000 random cycles (...)
     PASS  faults       14 of 14 items passed, 45 s
     SIGNOFF PASS porrima_eco1: 33 passed; not applicable: levels

  Setup +1.165 ns (slow), hold +0.062 ns (shift, fast), 172.9 mW, IR drop
  0.38% (4.62 mV), 0 DRC markers, LVS clean.
- 135 MHz ECO configuration: every check passed but the planted faults,
  13 of which could not copy the project because the disk was full (the
  build folders of earlier sessions and this one's runs had filled it):

  .. code-block:: text

     ERROR faults       1 of 14 items passed, 19 s
             error cut_eco_register_link: the project could not be copied: [Errno 28] No space left on device: (...)
     SIGNOFF FAIL porrima_135_eco1 (not signed off): 32 passed; failed: faults; not applicable: levels

  Setup +0.239 ns (slow), hold +0.062 ns (shift, fast), 194.3 mW, IR
  drop 0.43% (5.19 mV), 0 DRC markers, LVS clean.
- Own checks on the ECO'd final: ``PASS signoff-own-eco: 8 checks`` (scan
  shift of 6 chains of 1,133 to 1,134 flops, BIST on all 12 macros, no
  unknown control output after reset, 17 spares in use in 5 tiles and 571
  free, utilization 57.5%, clock slew 167 ps, register skew 0.657 ns,
  TopMetal2 spacing).

With 84 GB freed by removing old build folders, the 135 MHz configuration
ran again, whole and with ``--release``, in the same clone and build:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       14 of 14 items passed, 48 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS porrima_135_eco1: 33 passed; not applicable: levels

The rerun took 25 min 28 s. Release 1.2 therefore rests on one clean-clone
``make signoff`` for the rebuild, the 120 MHz configuration and the own
checks, and on that rerun for the 135 MHz configuration, on the same built
final.

Products
--------

``make views`` and ``make eco-views`` write the sizes and SHA-256 of the
GDS, the netlists and the SPEF of both finals (``SHA256SUMS`` in
``build/views`` and ``build/eco/views``). The release 1.1 GDS is the one of
release 1.1, byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - release 1.1 ``porrima.gds``
     - 155,575,566
     - 26ec474ef32c4d35da5400de78d12664514f96f10b923429aed49b4c9bf7719a
   * - revision B ``porrima.gds``
     - 155,617,590
     - 6b4db08ce0a29f735475ad6937f1d0717c52e581ca1d1e33af02aec60e58d24e
   * - revision B ``porrima.v``
     - 8,954,754
     - 96e1684618c5e8c817538e10afcfeb81e2d71f2d0f91724ce5f317b3c31d47b8
   * - revision B ``porrima_supplies.v``
     - 20,689,257
     - 72992f80fee322ea607a25e0ad3bc0b6aa0bb84d7b7b79a09a72a38d14f53380
   * - revision B ``porrima.spef``
     - 119,231,988
     - 11d608d1e1b47c9a5619b6d6a9bd4da31bb8081534fa5427fe8b484b5d832abf

Frozen figures of both ECO configurations: cells_added 0, cells_removed 0,
cells_moved 0, cells_resized 0, nets_rerouted 45 (goal at most 45). Every
frozen item passes: base layers, placement, pins, pin order, outline,
ports, the clock tree but for the new register, and Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. The masks changed are Metal1, Via1,
Metal2, Via2, Metal3, Via3 and Metal4.

Not run
-------

- The release runs skip the kit's extra DRC rules, as sign-off does for a
  release of this size. A run of them on the released GDS beside the
  release run was stopped after 16 minutes, when free memory fell to 9 GB.
  They were run afterwards on their own (next section).
- The release 1.1 configurations were not run whole again. Their planted
  faults and rebuilt views were run after the own checks changed (11 of 11
  caught and 9 of 9 equal in both grades), and their final is rebuilt byte
  for byte.

The extra DRC rules on the released GDS
---------------------------------------

In a separate checkout of commit 5a1223c with its own build folder,
``make gds eco-source eco-synth eco-gds`` rebuilt the release 1.1 GDS
(SHA-256 26ec474e...719a) and the released revision B GDS byte for byte
(SHA-256 6b4db08c...d24e) in 4 min 48 s. The drc check of the 120 MHz ECO
configuration then ran alone with its own folder, which includes the kit's
extra rules outside a release run::

    signoff run -j 4 signoff/porrima_eco1.toml --only drc --out build/signoff/eco1_drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2388 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   deck: ran 862 KLayout rules, density; markers in .../eco1_drc_extra/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

The 862 rules are the main and extra decks (590 in the release runs), with
the density rules, and they found no marker on the released GDS, in 39 min
51 s of wall time. Both grades share the GDS, so the result holds for the
135 MHz configuration too.
