Release 2.0
===========

Release 2.0 is revision C: the power respin of the runs record *Revision
C*, signed off at both grades on one final.

Records and the first release run
---------------------------------

Both grades were first run with ``--record`` on the checks that give the
figures (bench, size, placement, routing, power, slack, constrained,
exceptions, goals), all passing, at commit 60587e4. The own checks passed
on the same final (``make signoff-own``, 8 of 8), and the drc check ran
with the kit's extra rules in a folder of its own on the same GDS
(SHA-256 442e5902...ffafb)::

    signoff run -j 6 signoff/porrima.toml --only drc --out build/signoff/drc_extra

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2391 s
   deck: ran 862 KLayout rules, density; markers in .../drc_extra/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

The first ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
60587e4 rebuilt the final byte for byte and failed the 120 MHz grade on one
item:

.. code-block:: text

   FAIL  faults       11 of 12 items passed, 130 s
           fail short_table_lead: the command exited with 0 and did not print 'leads its earliest own capture register by'
   SIGNOFF FAIL porrima (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The planted fault moved a table's capture gate one buffer up the tree. On
the revision C tree that buffer is one of the builder's light repeaters,
and the lead fell from 0.587 to 0.566 ns only, so the skew check passed
with the fault in place. The fault now climbs four buffers, the lead falls
to -0.020 ns, and the faults check passed 12 of 12 on the same final. The
run was stopped during the 135 MHz grade's drc, and its 120 MHz drop
analysis gave the tap currents of the integration notes.

The release run
---------------

Release 2.0 is commit b7ac37e. From a clean clone with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the layout from
synthesis to the GDS, wrote the views, ran the 120 MHz and the 135 MHz
sign-off one after the other and then the own checks, in 55 min 5 s of
wall time, and exited 0:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 971 s
           note: not a full proof: 611 of 23753 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1355 s
   PASS  faults       12 of 12 items passed, 135 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=147.7 setup_slack_ns=1.1067 hold_slack_ns=0.087269 logic_power_mw=39.969
   SIGNOFF PASS porrima: 32 passed; not applicable: frozen, levels
   ...
   PASS  drc          3 of 3 items passed, 1369 s
   PASS  faults       12 of 12 items passed, 134 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=166.06 period_ns=7.407 setup_slack_ns=0.18074 logic_power_mw=44.859
   SIGNOFF PASS porrima_135: 32 passed; not applicable: frozen, levels
   PASS skew: largest register skew at the slow corner 0.349 ns (core_clk, func), within 0.350 ns
   PASS clock_slew: worst clock pin slew 172 ps at clkbuf_0__000796_/A (slow, func)
   PASS scan_shift: 6 chains of 1134 to 1135 flops, 7126 bits shifted back in order
   PASS bist_netlist: March C- passes on all 12 macros
   PASS signoff-own: 8 checks

The products stay in the build and are not committed:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``porrima.gds``
     - 152,220,800
     - 442e5902717b864b1cb1a5378548111d77cbfd21bf8cdeb8cd8334dcf23ffafb
   * - ``porrima.v``
     - 8,403,675
     - 0b1a3e78bb5c641b451fce22ff73ed83a2168576f5648ce7b794c1b17756eb64
   * - ``porrima_supplies.v``
     - 20,102,662
     - bb9bd40d17f712894d247b8bec97b753b3aa405ae0f879e71e01de2bf9290398
   * - ``porrima.spef``
     - 111,303,469
     - 05b5c56c0436b774e64b7add3ac442d1bb23a2c880b0153c6d8199d07d1f1226

The GDS is byte for byte the one that the extra DRC rules passed and that
the records were made on, so those runs hold for the release. The rebuilt
views were equal to the committed ones (rebuilt, 9 of 9 in both grades).

Not run
-------

- The kit's extra DRC rules ran in a drc run of their own on the released
  GDS, not inside a whole run with ``--record``. The records came from
  ``--only`` runs of the figure checks, and no whole non-release run of
  either grade was repeated on the final (one ran on C2, runs record
  *Revision C*).
- Stuck-at fault coverage was not measured.
