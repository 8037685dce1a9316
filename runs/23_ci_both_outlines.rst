CI with both outlines
=====================

The test command now places both outlines. After synthesis it runs three
parts side by side (``make -j3``), each printing its output when it ends:

- the sign-off command on the RTL and the bench (lock, design, bench,
  coverage and mutants at 120 MHz, lock, design and bench at 135 MHz, lock
  of the compact configuration),
- the released outline through detailed placement, the placed-design check
  in all six modes, equivalence of the placed netlist, early sign-off of
  both grades, the floorplan check, scan shift on the placed netlist and
  the four-state reset check on the RTL,
- the compact outline through the same steps in its three modes, with
  early sign-off of its configuration.

A rehearsal ran ``.ci/run`` with an empty environment (``env -i`` with the
path only) and an empty ``HOME`` in a clean clone of commit 375e4c5, with
no other run on the machine beyond a 17 s picture:

.. code-block:: text

   CHECK FLOORPLAN PASS            (both outlines)
   CHECK PLACED func/shift/mbist PASS (and 135_* on the released outline)
   Verdict: EQUIVALENT (exit 0)    (both placed netlists)
   PASS scan_shift: 6 chains of 1134 to 1135 flops (...) 7126 bits shifted back in order
   CI exit 0 after 1466 s

.. list-table::
   :header-rows: 1

   * - part (from the files' times)
     - wall time
   * - synthesis
     - 8 s
   * - placement of each outline
     - 20 s
   * - RTL sign-off (bench, coverage, mutants, then the 135 MHz bench)
     - 12 min 56 s
   * - equivalence of each placed netlist, side by side
     - 1,269 s and 1,257 s
   * - early sign-off and checks of the released outline after it
     - 2 min 43 s
   * - in all
     - 1,466 s (24.4 min)

The rehearsal passed in 24.4 minutes, over the 20 minutes aimed at (31
minutes at release 2.0, under load). Equivalence of each placed netlist
took 21 minutes of it, side by side on four threads each with 3,000 s of
budget, and once the RTL checks had ended the machine ran those two proofs
alone on eight of its fifteen cores. Placement of each outline takes under
half a minute.

Six threads for equivalence
---------------------------

The equivalence job was given six threads (the equivalence settings in tools/), so that
the two proofs fill twelve cores. A second rehearsal, in a clean clone of
commit 1e8ca93 and again with no other run on the machine:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)    (released placed netlist, 64 s)
   Verdict: EQUIVALENT (exit 0)    (compact placed netlist, 66 s)
   CI exit 0 after 740 s

.. list-table::
   :header-rows: 1

   * - part (from the files' times)
     - four threads
     - six threads
   * - synthesis
     - 8 s
     - 7 s
   * - placement of each outline
     - 20 s
     - 20 s
   * - equivalence of each placed netlist
     - 1,269 s and 1,257 s
     - 64 s and 66 s
   * - each outline's checks done
     - 24 min
     - 5 min
   * - RTL sign-off (bench, coverage, mutants, then the 135 MHz bench)
     - 12 min 56 s
     - 12 min 14 s
   * - in all
     - 1,466 s (24.4 min)
     - 740 s (12.3 min)

The proofs took a twentieth of the time, far more than the added threads
explain. We did not find out why the four-thread proofs took so long (the
job and its inputs were otherwise the same); their logs only give the
verdict. The RTL sign-off is now the long part of CI.

A third rehearsal in a clean clone of commit 44d8703 (documents changed
since) passed in 675 s.
