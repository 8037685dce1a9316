Porrima-JMD integration notes
=============================

``porrima`` is one hard block for the receiver's top level. It sits between
the digital front end (north) and the LDPC decoder (south), takes its supply
from the chip's TopMetal2 straps through five TopMetal1 taps per rail, and
runs on three asynchronous clocks. These notes give what the chip team
receives and what the block expects from the top. Ports and registers are
specified in `Porrima-JMD interface`, and the outline, pins and grid in
`Porrima-JMD physical plan`.

The block comes in two grades on one layout: 120 MHz and 135 MHz on
``core_clk``. The layout, abstract and timing abstracts are common, and
each grade has its own constraints. Figures marked *final* were measured on
the final of release 1.1 (runs record *Release 1.1*) and move with every
new final. The committed views always hold the figures of the last
``make views-commit``.

Revision B
----------

Revision B is the same block after a metal-only ECO on the release 1.1
final (`Porrima-JMD specification`, section Revision B). Outline, pins,
cells, supply and clock ports are unchanged, and only the Metal1 to Metal4
and Via1 to Via3 masks differ. Its views are those of release 1.2, committed
under ``views/revision_b/`` at commit 5a1223c.

At the ports revision B changes only the AHB response and two constants:

- ``ahb_hresp`` is driven. It was tied low in release 1.1, and the
  revision B Liberty has its arc from ``fabric_clk``. A transfer to an
  unmapped word gets the two-cycle ERROR response (`Porrima-JMD interface`,
  section Revision B), so a master and an interconnect that receive ERROR
  from this slave must handle it as AHB-Lite asks.
- ``ahb_hreadyout`` is low in the first ERROR cycle, in addition to the
  hold of an access addressed in a fabric reset.
- The ID register reads 0x504A0101 and the IDCODE is 0x2504A001.

The response outputs keep the AHB output budget of both grades. The first
entries of the revision B Liberty's rise tables (smallest transition and
load) read as follows, in ns from ``fabric_clk``:

.. list-table::
   :header-rows: 1

   * - output
     - release 1.1, slow
     - revision B, slow
     - revision B, fast
   * - ``ahb_hreadyout``
     - 1.660
     - 1.945
     - 0.764
   * - ``ahb_hresp``
     - constant
     - 2.003
     - 0.766
   * - ``ahb_hrdata[0]``
     - 2.093
     - 2.271
     - 0.878

Revision B takes 17 spare cells in five tiles. The spare map of revision B
marks them ``used`` with their function, and every other tile keeps its
whole group.

.. list-table::
   :header-rows: 1

   * - tile
     - used
     - free
     - cells in use
   * - 0,1
     - 4
     - 2
     - inverter_b, mux, nand2, nor2
   * - 0,2
     - 2
     - 4
     - flop, mux
   * - 1,1
     - 5
     - 1
     - inverter_a, inverter_b, mux, nand2, nor2
   * - 1,2
     - 3
     - 3
     - inverter_a, mux, nor2
   * - 2,1
     - 3
     - 3
     - mux, nand2, nor2

571 spare cells are left free in all. The new register is in scan chain 2,
which has 1,134 flops against 1,133 in the other five, and the revision B
scan description gives its place.

Revision C
----------

Revision C is a new base-layer mask set of the same block, released as
2.0. It carries revision B's function (the ERROR response, ID 0x504A0101,
IDCODE 0x2504A001), and nothing changes at the ports: outline, pin
positions and layers, supply taps, port budgets and the ``ahb_hresp`` arc
are those of revision B. What changes for the integrator:

- The power is lower (*Power*): 147.7 mW at 120 MHz and 166.1 mW at 135 MHz
  with the full-rate workload, of which the logic takes 40.0 and 44.9 mW.
- The clock tree is deeper, so the clock latencies in the timing abstracts
  and the arrivals at the reference registers are larger (*Clocks*), and
  the top moves its port delays by those arrivals.
- The views in ``views/`` are regenerated from the revision C final. The
  scan description names the gated flops by their new names (for example
  ``u_llr.g_entry[2].beat``), and the chains hold 1,134 or 1,135 flops.

Compact outline
---------------

The compact outline is a second layout of revision C for a receiver with a
smaller slot that runs at 30 MBd only. It has the same module, ports,
function, port budgets and 120 MHz constraints as the released block, and
its views stand in ``views/compact/`` (LEF, Liberty at three corners, the
SDC of ``func``, ``shift`` and ``mbist``, the spare map and the scan
description). What differs for the integrator:

- The die is 4018.08 x 895.86 um (3,599,637 um2, aspect 4.485), placed in
  R0 or MY as the released block.
- The pins keep their sides. Samples, ``core_clk`` and ``core_rst_n`` enter
  north at x = 1986.62 to 2031.94 um, the LLR ports leave south at
  x = 3285.50 to 3485.38 um, and the AHB, JTAG, scan and fabric ports sit
  on the west edge at y = 2.00 to 893.44 um.
- The TopMetal2 strap bands span y = 283.59 to 313.59 um and y = 582.27
  to 612.27 um (a third and two thirds of the die height), with fill 5 um
  clear of them and TM2.bR kept as on the released block.
- The taps are TopMetal1 straps at the positions below. Their currents at
  120 MHz come from sign-off's drop analysis of the compact final
  (``flow/tap_currents.py`` with the compact LEF on the release 2.6 run of
  the runs record *Release 2.6*).

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres, x (um), west to east
     - currents (mA)
   * - ``VDD``
     - 444.78, 1200.78, 2032.38, 2788.38, 3619.98
     - 10.0, 28.3, 30.4, 30.9, 24.3 (123.9 in all)
   * - ``VSS``
     - 406.98, 1238.58, 1994.58, 2826.18, 3582.18
     - 10.0, 28.7, 28.5, 31.7, 25.0 (123.9 in all)

The sign-off power at 1.2 V with the full-rate workload is 148.7 mW, of
which the logic takes 40.9 mW. The worst static drop inside the block is
4.06 mV (0.34%) on ``VDD`` and 3.39 mV (0.28%) on ``VSS``, with the taps
held at the supply.

The compact outline counts its port budgets from reference registers of
its own, which its committed SDC names.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
   * - ``core_clk``
     - ``u_sample_in.ahead_one[11]$_DFFE_PP_/CLK``
   * - ``fabric_clk``
     - ``u_ahb.status_copy[53]$_DFF_PN0_/CLK``
   * - ``tck``
     - ``u_tap.dr_shift[18]$_DFFE_PN0P_/CLK``

The latencies from the compact outline's timing abstracts and the arrivals
at these registers are given as in *Clocks*.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ns)
     - latest (ns)
     - register, early (ns)
     - register, late (ns)
   * - ``core_clk``
     - slow
     - 1.433
     - 2.368
     - 2.053
     - 2.323
   * - ``core_clk``
     - typ
     - 0.918
     - 1.488
     - 1.283
     - 1.449
   * - ``core_clk``
     - fast
     - 0.629
     - 0.976
     - 0.847
     - 0.954
   * - ``fabric_clk``
     - slow
     - 1.150
     - 1.290
     - 1.167
     - 1.354
   * - ``fabric_clk``
     - typ
     - 0.705
     - 0.810
     - 0.733
     - 0.847
   * - ``fabric_clk``
     - fast
     - 0.454
     - 0.536
     - 0.483
     - 0.555
   * - ``tck``
     - slow
     - 0.714
     - 0.744
     - 0.739
     - 0.837
   * - ``tck``
     - typ
     - 0.465
     - 0.492
     - 0.475
     - 0.537
   * - ``tck``
     - fast
     - 0.328
     - 0.351
     - 0.327
     - 0.368
   * - ``tck`` (falling edge)
     - slow
     - 0.731
     - 0.761
     - 0.742
     - 0.838
   * - ``tck`` (falling edge)
     - typ
     - 0.483
     - 0.510
     - 0.484
     - 0.546
   * - ``tck`` (falling edge)
     - fast
     - 0.338
     - 0.361
     - 0.334
     - 0.375

Source: ``checks/notes_clocks.py``, from the compact outline's release 2.6
timing abstracts (earliest, latest) and ``make check-timing-abstract
OUTLINE=compact`` on the release 2.6 compact final (register columns).

Views
-----

``make views`` builds every view from the final database and
``make gds`` the layout. The views that the top reads are committed under
``views/`` by ``make views-commit``, which copies them from ``build/views/``.
Each committed view starts with a comment line saying that it is generated,
and carries no date, host or build path, so a later build of the same final
gives the same files. The sign-off compares the committed views with the
built ones (Liberty within 1%). The layout, the netlists and the parasitics
stay in the build.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - abstract
     - ``views/porrima.lef``
     - outline, pins, supply taps, Metal1 to TopMetal1 obstructed over the
       whole block, and TopMetal2 obstructed outside the strap bands and
       their 5 um clearance
   * - timing abstracts
     - ``views/porrima_slow.lib``, ``porrima_typ.lib``, ``porrima_fast.lib``
     - functional mode, one session per corner, written without the SDC's
       driving cells so that no arc counts a port driver
   * - constraints, 120 MHz grade
     - ``views/porrima_func.sdc``, ``porrima_shift.sdc``,
       ``porrima_mbist.sdc``
     - each mode's constraints as the final database writes them, with
       propagated clocks and the port budgets' reference pins, sourcing
       nothing
   * - constraints, 135 MHz grade
     - ``views/porrima_135_func.sdc``, ``porrima_135_shift.sdc``,
       ``porrima_135_mbist.sdc``
     - the same for the 135 MHz grade (scan shift is the same in both)
   * - spare-cell map
     - ``views/spare_map.csv``
     - tile, instance, master and location of every spare cell, under a
       first line that is a comment starting with ``#``
   * - scan chains
     - ``views/porrima_scan.txt``
     - chains, flop order, scan enable and test-mode set-up (see Test)
   * - layout
     - ``build/final/porrima.gds``
     - the filled final with the kit's cells and macros merged and active
       fill added
   * - netlists
     - ``build/views/porrima.v``, ``build/views/porrima_supplies.v``
     - the final database without decap and filler cells, and with every
       cell and supply pin
   * - parasitics
     - ``build/views/porrima.spef``
     - extraction of the filled layout
   * - release record
     - ``build/views/SHA256SUMS``
     - SHA-256 and size in bytes of the layout, both netlists and the
       parasitics

The timing corners are those of the sign-off.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells
     - macros
   * - ``porrima_slow.lib``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
   * - ``porrima_typ.lib``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
   * - ``porrima_fast.lib``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C

Placement and routing at the top
--------------------------------

- The outline is 4413.12 x 979.02 um, fixed at the RTL freeze. The block is
  placed in R0 or MY, so that the sample pins stay on the north edge and
  the LLR pins on the south edge.
- The block uses Metal1 to TopMetal1. Signals run on Metal2 to Metal5, and
  the grid on Metal1 (rails), Metal5 and TopMetal1. The top must not route
  on Metal1 to TopMetal1 over the block.
- TopMetal2 is the only layer left for the top over the block. The block
  draws no wires there, only metal fill, which meets the kit's TopMetal2
  density rule inside the block. The fill keeps 5 um clear of two bands of
  30 um for the top's supply straps, which run along the long axis and may
  be up to 30 um wide anywhere inside a band. The bands span y = 311.31 to
  341.31 um and y = 637.71 to 667.71 um. The abstract leaves TopMetal2
  open over each band and its clearance (y = 306.31 to 346.31 um and
  632.71 to 672.71 um) and obstructs it everywhere else. The straps land on
  the TopMetal1 taps by TopVia2, which the top draws.
- TopMetal2 lines over the block keep 5 um apart wherever one of them is
  wider than 5 um and they run side by side for more than 50 um (the kit's
  TM2.bR).
- The abstract obstructs the whole outline on Metal1 to TopMetal1, its
  pins included, so the top reaches each signal pin on the pin's own layer
  from outside the outline (Metal2 on the north and south edges, Metal3 on
  the west edge), never by a via over the block.
- The pin rectangles, the ten taps, the strap bands and the obstruction
  are those of release 2.3 and stay so: the floorplan places every pin from
  a pin table written from the release 2.3 abstract, and the abstract check
  holds the LEF to it. The LEF is reissued with every layout, because its
  antenna figures come from the block's own routing. The largest
  ``ANTENNAMAXAREACAR`` is 195.92 on ``m_axis_tready`` on the released
  outline and 642.88 on ``s_axis_tuser`` on the compact outline. The
  compact LEF of release 2.6 differs from that of release 2.5 in the
  antenna figures of 9 pins.
- The abstract carries the antenna figures of every input pin that a gate
  inside the block reads. The 32 inputs that nothing reads (``ahb_haddr[1:0]``,
  ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:12]`` and
  ``s_axis_tdata`` bits 0 to 2 and 16 to 18) have none, and the top's
  antenna check warns about them.

Placement trial
~~~~~~~~~~~~~~~

``make placement-trial`` (``OUTLINE=compact`` for the compact outline,
``TRIAL_ORIENT=MY`` for the mirrored placement) builds a top that holds
the block from its committed abstract and nothing else and does what these
notes ask of the chip. Where the notes leave a choice open, the trial
makes it as follows:

- The die has a margin of 40.32 um on every side (12 times 3.36 um, which
  keeps the block's pins on the top's Metal2 and Metal3 tracks in both
  orientations): 4493.76 x 1059.66 um for the released outline and
  4098.72 x 976.50 um for the compact one, the block at (40.32, 40.32).
- Each of the 194 signal pins gets a top pin straight across the margin on
  its own edge and layer, routed on Metal2 to Metal5.
- ``VDD`` takes the lower band and ``VSS`` the upper one. Every tap crosses
  both bands, so the other assignment serves the block as well. Each strap
  is 30 um wide and runs the length of the die, with a 2 x 15 array of
  TopVia2 (0.9 um cuts, 1.06 um apart, 0.5 um enclosure) on each of its
  five taps and none on the other rail's.
- The top fills its margin with the block's own fill rules, 5 um clear of
  the outline on every layer and of the straps on TopMetal2, and with the
  kit's Activ and GatPoly patterns.

The trial routes with no overflow, DRC marker, antenna violation or open
net, in R0 and MY on both outlines. On each outline one input needed an
antenna repair, one layer jumper on its stub. The merged layout joins each strap to
exactly its five taps and each top pin to its block pin, and keeps
TM2.bR. The timing abstracts time every port group within 20 ps of flat
timing of the final (*Port timing*).

The kit's deck with density, run on the merged layout with no waiver,
finds one rule broken, inside the kit's SRAMs: ``metal1_pin_Offgrid``,
6,912 markers on the Metal1 pin shapes of the SRAM layouts, which lie off
the 5 nm grid in the kit's own files. The deck reports the same rule on
each SRAM layout alone. Up to release 2.3 it also found M2.b between the
two table rows, which stood back to back. The rows now stand 2.1 um apart
(`Porrima-JMD physical plan`, *Rows and bands*).

Power
-----

The top's TopMetal2 straps must land on all ten taps, because the block's
drop was analysed with the current entering there only. Each tap is a
TopMetal1 strap 4 um wide across the core (positions from the abstract,
*final*).

.. list-table::
   :header-rows: 1

   * - rail
     - tap centres, x (um)
     - y span (um)
   * - ``VDD``
     - 444.78, 1351.98, 2183.58, 3090.78, 3997.98
     - 14.49 to 967.40 (the third to 962.71)
   * - ``VSS``
     - 482.58, 1314.18, 2221.38, 3052.98, 3960.18
     - 10.71 to 954.90 (the third to 940.03)

The sign-off power at 1.2 V with the full-rate workload is 147.8 mW in
the 120 MHz grade, of which the logic takes 40.1 mW, and 166.2 mW in the
135 MHz grade, of which the logic takes 45.0 mW (sign-off, power, on the
release 2.5 final; release 1.1 took 172.9 and 194.3 mW). Each rail
therefore carries 123.1 mA and 138.4 mA. The share of each tap is the
current of the vias under it in sign-off's drop analysis (``make
tap-currents`` on the release 2.5 runs of the runs record *Release 2.5*).
The three middle taps carry more, since the table macros lie between them.

.. list-table::
   :header-rows: 1

   * - tap (west to east)
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``VDD`` current, 120 MHz (mA)
     - 9.8
     - 28.3
     - 28.6
     - 34.1
     - 22.3
   * - ``VSS`` current, 120 MHz (mA)
     - 10.1
     - 27.9
     - 28.7
     - 33.3
     - 23.0
   * - ``VDD`` current, 135 MHz (mA)
     - 11.0
     - 31.9
     - 32.2
     - 38.3
     - 25.0
   * - ``VSS`` current, 135 MHz (mA)
     - 11.4
     - 31.4
     - 32.3
     - 37.5
     - 25.8

The worst static drop inside the block is 3.79 mV (0.32% of 1.2 V) in the
120 MHz grade and 4.26 mV (0.36%) in the 135 MHz grade, on ``VDD``, with
the taps held at the supply (sign-off, ir). The specification's budget of
1.6% per rail at the sign-off power covers the drop inside the block only,
from the taps. The top's drop up to the taps comes on top of it.

Clocks
------

``core_clk`` (120 MHz or 135 MHz by grade), ``fabric_clk`` (75 MHz) and
``tck`` (20 MHz) are asynchronous to each other, and every crossing is
synchronized inside the block. The top needs no relation between them.
The latencies do not depend on the grade.

Each port budget counts from the clock arrival at one reference register
inside the block, which the committed SDC names as the reference pin of
every port delay of that clock.

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
   * - ``core_clk``
     - ``u_table.u_tab_b0_m0.q[23]$_DFF_P_/CLK``
   * - ``fabric_clk``
     - ``u_ahb.status_copy[50]$_DFF_PN0_/CLK``
   * - ``tck``
     - ``u_tap.dr_shift[12]$_DFFE_PN0P_/CLK``

Each timing abstract gives the latency from the clock pin to the earliest
and the latest sink of the block (``min_clock_tree_path`` and
``max_clock_tree_path``) at zero input transition. These latencies rise by
about 0.055 ns at 0.1 ns input transition (0.04 ns at the fast corner). The
earliest ``core_clk`` sinks are the SRAM clock pins, which are clocked ahead
of the registers on purpose (`Porrima-JMD physical plan`, *Clocking of the
macros*). The register columns give the early and the late arrival at the
reference register, counted from the clock's arrival at the block's pin.
They were timed on the final with the corner's own extraction, the
``sg13g2_buf_4`` that the SDC puts on every input, and the SDC's 5% derate
(early 0.95, late 1.05), so the late arrival can lie above the abstract's
latest. The arrival at the pin is the one that a top computes with the
timing abstract, where the driver sees the pin capacitance of the view.
The block's own analysis sees the driver's delay up to 0.011 ns shorter on
the routed wire, and counted from there the figures would be that much
larger. The rows give the rising edge, and for ``tck`` the falling edge as
well, on which ``tms`` and ``tdi`` are constrained.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ns)
     - latest (ns)
     - register, early (ns)
     - register, late (ns)
   * - ``core_clk``
     - slow
     - 1.232
     - 2.026
     - 1.786
     - 2.056
   * - ``core_clk``
     - typ
     - 0.785
     - 1.283
     - 1.148
     - 1.318
   * - ``core_clk``
     - fast
     - 0.536
     - 0.875
     - 0.780
     - 0.893
   * - ``fabric_clk``
     - slow
     - 1.043
     - 1.163
     - 1.097
     - 1.236
   * - ``fabric_clk``
     - typ
     - 0.657
     - 0.738
     - 0.697
     - 0.784
   * - ``fabric_clk``
     - fast
     - 0.446
     - 0.503
     - 0.471
     - 0.529
   * - ``tck``
     - slow
     - 0.759
     - 0.798
     - 0.776
     - 0.892
   * - ``tck``
     - typ
     - 0.496
     - 0.520
     - 0.498
     - 0.572
   * - ``tck``
     - fast
     - 0.351
     - 0.368
     - 0.345
     - 0.395
   * - ``tck`` (falling edge)
     - slow
     - 0.792
     - 0.827
     - 0.794
     - 0.909
   * - ``tck`` (falling edge)
     - typ
     - 0.525
     - 0.547
     - 0.518
     - 0.592
   * - ``tck`` (falling edge)
     - fast
     - 0.366
     - 0.382
     - 0.356
     - 0.406

Source: ``checks/notes_clocks.py``, from the release 2.5 timing abstracts
(earliest, latest) and ``make check-timing-abstract`` on the release 2.5
finals (register columns).

A port budget counts from the arrival at the reference register, which the
top does not have. The top therefore adds the register's late arrival to
each input's maximum delay and the early arrival to its minimum delay, and
subtracts the early arrival from each output's maximum delay and the late
arrival from its minimum delay. Each arrival is taken together with the
top's own clock arrival at the block's pin (early with early, late with
late). Any skew left between the top's interface registers and the
reference register is taken from the port budgets.

Port timing
-----------

Every budget below is the top's share of the period, counted from the clock
arrival at the reference register (*Clocks*), and every minimum delay is 0.
The constraints drive every input with an ``sg13g2_buf_4`` and load every
output with 20 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - inputs
     - input delay (max)
     - outputs
     - output delay (max)
   * - sample stream
     - ``core_clk``
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - 3.3 ns
     - ``s_axis_tready``
     - 3.3 ns
   * - LLR stream
     - ``core_clk``
     - ``m_axis_tready``
     - 3.75 ns
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - 3.75 ns
   * - AHB
     - ``fabric_clk`` (``core_clk`` in shift)
     - ``ahb_*`` inputs
     - 6.0 ns
     - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - 6.0 ns
   * - scan
     - ``core_clk``
     - ``scan_en``, ``scan_in``
     - 40% of the period (16 ns in shift)
     - ``scan_out``
     - 40% of the period (16 ns in shift)
   * - JTAG
     - ``tck``
     - ``tms``, ``tdi`` (falling edge)
     - 12.5 ns
     - ``tdo``
     - 12.5 ns

Source: the port constraints.

The budgets are the neighbours' clock-to-output and wire times, so they are
the same in ns at both grades, and the 135 MHz grade leaves less of the
period inside the block. With the 0.25 ns setup uncertainty:

.. list-table::
   :header-rows: 1

   * - interface
     - inside the block, 120 MHz
     - inside the block, 135 MHz
   * - sample stream (inputs and ``s_axis_tready``)
     - 4.78 ns
     - 3.86 ns
   * - LLR stream (outputs and ``m_axis_tready``)
     - 4.33 ns
     - 3.41 ns
   * - AHB (inputs and outputs)
     - 6.93 ns on ``fabric_clk``
     - 6.93 ns on ``fabric_clk``

The timing abstracts write the block's delay arcs (clock to output)
without the block's derate, and its setup and hold arcs with it. The top
must therefore derate the block instance's cell delays as it derates its
own cells. A cell delay derate leaves the check arcs alone, so nothing is
counted twice.

The resets are asynchronous. Inside the block each is bounded by one
period of its domain from the port, with no hold check. Part of these
bounds end on pins that no clock reaches (the reset bypass muxes), and the
timing abstracts have no arc for them. The top needs no timing on the
resets beyond the low times below (`Porrima-JMD specification`, *Clocks,
resets and modes*).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (33.3 ns)
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles (53.3 ns)
   * - ``trst_n``
     - 1 ``tck`` cycle (50 ns), or 5 ``tck`` cycles with ``tms`` high in
       place of it

Test
----

The block is full scan with six chains balanced to one flop (six of 1,133
flops in the *final*), shifted at 25 MHz in both grades on the rising
edge of ``core_clk`` with ``scan_en`` high. Test mode is the TAP's
SCAN_MODE register. It is set through the TAP before the test and holds for
the whole test.

1. Hold ``trst_n`` high and load instruction SCAN_MODE (``0010``, shifted
   in from the least significant bit).
2. Shift 1 into its one-bit data register and pass Update-DR.
3. Leave the TAP in Run-Test/Idle with ``tck`` stopped. Test-Logic-Reset or
   a low ``trst_n`` clears SCAN_MODE.

In test mode the fabric registers run on ``core_clk`` through the fabric
clock mux, and ``core_rst_n`` and ``fabric_rst_n`` bypass their
synchronizers and clear their domains directly. Both resets must be held
high during shift and capture, since a low level clears the domain at once. The
89 clock gates (``sg13g2_slgcp_1``) take their test enable from ``scan_en`` through the
scan enable tree, so they pass the clock in shift and follow their
functional enable in capture. Memory BIST runs at the grade's core clock
(120 or 135 MHz) and is timed in mode ``mbist`` of each grade.

``make views`` traces the chains on the final database and writes
``porrima_scan.txt``. The script fails, and no description is written, if a
chain cannot be traced from ``scan_out`` back to ``scan_in``, if a scan flop
other than a spare is in no chain or in two, if a scan flop or clock gate
takes its enable from anything but a non-inverted ``scan_en``, if a chain
flop is not clocked by ``core_clk`` in test mode, or if SCAN_MODE does not
drive the clock mux and both reset bypasses. The file has one record a
line, with fields separated by spaces. Lines starting with ``#`` are
comments.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``design``
     - block name
   * - ``chains``
     - number of chains
   * - ``scan_clock``
     - clock port and active edge
   * - ``scan_enable``
     - scan enable port and its active level
   * - ``clock_gate``
     - gate instance, ``test_enable`` and the port that drives it
   * - ``test_mode_register``
     - the TAP register that holds test mode
   * - ``tap_instruction``
     - instruction name and code, most significant bit first
   * - ``tap_data``
     - instruction name and the data register value to shift in
   * - ``test_mode_select``
     - mux instance and the port that it selects in test mode
   * - ``hold``
     - port and the level it keeps for the whole test
   * - ``spare_flops``
     - number of spare scan flops, with every input tied low and in no chain
   * - ``chain``
     - chain index, scan input, scan output, length
   * - ``flop``
     - chain index, position from the scan input (0 first) and instance,
       then ``inverted`` where the path from the previous flop or the scan
       input inverts
   * - ``end``
     - chain index, then ``inverted`` where the path to the scan output
       inverts

Instance names are those of the netlist, where names with brackets or
dollar signs are written as escaped identifiers. No chain has an inverting
link (*final*).

Stuck-at fault coverage has not been measured: no ATPG on the machine that
builds the block completed at this size from the flow (README, *Status*).
The chip's ATPG reads ``porrima_scan.txt`` and the final netlist.

Memory BIST is started with instruction MBIST_CTRL (a 0, then a 1), and
MBIST_STATUS reads done and one fail bit per macro. The chip must stop the
sample stream and let the last segment be read out before it starts BIST,
because a start with traffic running abandons the segments in the block
(`Porrima-JMD interface`, *Requests that meet*). A segment whose readout is
cut reaches the decoder without ``m_axis_tlast``, joined to the first segment
after BIST. The TAP's IDCODE manufacturer field is 0 and must be
set at chip level if the chip's boundary-scan chain needs it.
