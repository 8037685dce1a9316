Porrima-JMD physical plan
=========================

``porrima`` is laid out as one flat block in IHP SG13G2: a 4.5:1 rectangle
with the six window macros in a row along the north edge, the demodulator
band under them, and the six table macros in two rows in the south half,
facing each other across a 2.1 um slit. Samples enter from the north, LLRs leave to the south, and AHB,
JTAG and scan sit on the west edge. The outline was fixed at the RTL freeze
(runs record *RTL freeze*). The flow closes the layout at the 135 MHz
grade, and the 120 MHz grade is signed off on the same final. The other
figures are those of the final of release 1.1 (runs records *Closure at
135 MHz* and *Release 1.1*, 62,073 synthesized cells).

.. figure:: porrima_placed.png

   Placed layout of release 2.5 after scan stitching and detailed placement (supply layers
   hidden).

Outline
-------

At the RTL freeze the core was sized to hold the synthesized cells
(862,847 um2) and the macros at 52% utilization. The die is 4.5 times as
wide as it is high, with a margin of 10.08 um (21 sites) on the short edges
and 11.34 um (3 rows) on the long ones, and the core is a whole number of
sites (9,152) and rows (253). The floorplan script places exactly this
outline, and the floorplan check fails on any other.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area (final netlist)
     - 865,986 um2
   * - macro area (6 x 70,852 plus 6 x 150,103)
     - 1,325,714 um2
   * - core
     - 4392.96 x 956.34 um (4,201,163 um2)
   * - die
     - 4413.12 x 979.02 um (4,320,533 um2, aspect 4.508)
   * - utilization at synthesis
     - 52.2%
   * - utilization of the final, fill and decap left out
     - 56.5% (own utilization check)

Rows and bands
--------------

From north to south the short side is made of these parts. The band is what
the outline leaves once the macro rows, halos and strip are taken off.

.. list-table::
   :header-rows: 1

   * - part
     - height
     - content
   * - window row, flush with the core edge
     - 118.78 um
     - six 256x48 macros, R0, pins facing south
   * - halo
     - 10 um
     -
   * - demodulator band
     - 372.30 um
     - window capture registers, sample input, pilot estimator, the lanes on
       both sides of the search and the trackers
   * - halo
     - 10 um
     -
   * - table row 0 (bank 0)
     - 191.34 um
     - three 512x64 macros, MX, pins facing north into the band
   * - slit
     - 2.10 um
     -
   * - table row 1 (bank 1)
     - 191.34 um
     - three 512x64 macros, R0, pins facing south
   * - south strip, halo included
     - 60.48 um
     - bank 1's capture and write registers

Along the long axis, the window row has a 50 um gap at the die's centre for
the sample pins, and the other six gaps (the two ends included) share what
is left, 127.35 um each. The table macros sit 60 um apart and the rows are
centred (2,473 um long), which leaves 960 um at each end. The west end holds
the AHB slave, the TAP and the BIST controller, and the east end the noise
estimator and the LLR readout.

The strip was planned at 40 um. Bank 1's buses overflowed it and the 20 um
gaps between the table macros, so both were widened to 60 um (runs record
*South strip and table gaps*).

Up to release 2.3 the two rows stood back to back. The kit's 512x64 layout
draws NWell and 2.81 um wide Metal4 stripes up to its north edge and Metal2
0.025 um from it, so the abutted rows broke M2.b (0.05 um against 0.21 um).
The kit's deck found this in the block's GDS as built (runs record
*Hand-off trials*), while sign-off takes the macros as black boxes and did
not. Bank 0's row therefore stands 2.1 um higher. Across the slit the
rules are NW.b1 (1.8 um of PWell between wells of different nets), the
wide Metal4 spacing (0.24 um) and M2.b less the two 0.025 um margins
(0.16 um). Both macros' wells are tied to VDD, but the kit's deck takes the
two edge wells for different nets in the block: a first slit of 0.84 um,
sized for the same-net NW.b (0.62 um), passed the deck on two facing
512x64 layouts and in the trial top, and failed NW.b1 at sign-off at 780
places along the slit. We take the least multiple of the Metal3 and Metal5
pitch (0.42 um) above 1.8 um, so that bank 0's pins keep their place on the
tracks. One row height (3.78 um) would also do, but moves the band more.
The rows already stop 10 um short of every macro, so no cell enters the
slit, and the band gives up 2.1 um (runs record *Table rows apart*).

.. figure:: porrima_table_slit.png
   :width: 700

   The slit between the two rows at the west edge of the middle table
   macros, with the table gap to the left (Metal1 to Metal5 and NWell,
   ``make slit-picture``).

Halos and channels
------------------

Rows end 10 um short of every macro edge that faces logic, and row pieces
narrower than 40 um are dropped. A channel narrower than 40 um between two
macros, or between a macro and the core edge, gets a hard placement blockage
and carries only wires. At the present size no channel is that narrow, but
the script finds them by query and the floorplan check holds the rule.

Macros are found by master name and placed by script. Their bank and index
come from the instance name (``_b0_m2``), and their orientation from the pin
edge, which is the south edge of the LEF view.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place
   * - north
     - ``core_clk``, ``core_rst_n``
     - die centre
   * - north
     - ``s_axis_*``
     - centre gap of the window row, Metal2
   * - south
     - ``m_axis_*``
     - a 200 um stretch starting 20 um east of the table rows, Metal2
   * - west
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``, JTAG, ``scan_*``
     - whole edge, Metal3
   * - TopMetal1
     - ``VDD``, ``VSS``
     - five taps per rail

Signals are routed on Metal2 to Metal5, and the grid uses Metal1, Metal5
and TopMetal1. TopMetal2 carries only metal fill, which keeps two bands free
for the chip's supply straps (see *Power grid*).

Scan
----

Right after the floorplan, and before the grid, every flop that is not
clocked by ``tck`` is swapped for its scan twin (``sg13g2_dfrbp*`` to
``sg13g2_sdfrbp*``). SCE goes to ``scan_en``, and SCD to the flop's own
output until stitching. The 75 TAP flops stay plain, since the TAP holds the
test mode.

After global placement the 6,769 scan flops are cut into six chains of
1,128 or 1,129 flops. The flops are sorted by height and cut into six bands
of equal count. Each chain runs east through the upper half of its band and
back west through the lower half, in 20 um columns, so both of its ends lie
near the scan pins on the west edge. A synchronizer's first stage is always
followed by its own second stage, so no chain ends on a first stage.

The scan enable tree is built by the same script. The buffers that global
placement put on the enable are removed, the SCE pins are split in halves
along the longer side of their box until groups of eight remain, and each
group gets an ``sg13g2_buf_4`` at its centre, level by level up to the port.
The design repair then adds repeaters on the long upper nets.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch (per net)
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 7.56 um
   * - Metal5
     - horizontal straps across the core
     - 1.4 um
     - 45.36 um
   * - Metal5, over the macros
     - horizontal straps crossing the Metal4 supply stripes
     - 2.0 um
     - 25 um
   * - TopMetal1
     - vertical straps, via stacks down to the rails
     - 4.0 um
     - 75.6 um

Sign-off measures 194.3 mW at 1.2 V at the 135 MHz grade with the
full-rate workload and every macro active (172.9 mW at 120 MHz; runs record
*Release 1.1*), which is 161.9 mA per rail. The grid is sized at 1.25 times
that, 202.4 mA per rail, where each rail may drop 2% of 1.2 V, which is
24 mV.
Supply enters at five TopMetal1 taps per rail, the straps nearest 1/10,
3/10, 5/10, 7/10 and 9/10 of the core width, so no point of the core lies
more than L = 439.3 um from a tap along x. The spread along x rests on
Metal5.

With the current spread evenly over the core, J = 202.4 mA / (4392.96 x
956.34 um) = 4.82e-8 A/um2. A Metal5 strap of width w at pitch p carries J x
p per um of length and, fed at one end, drops

   V = (R / w) x J x p x L^2 / 2, with R = 0.103 ohm per square.

The Metal5 straps lie midway between two rails, so that the via stacks from
TopMetal1 to the rails pass beside them. 1.4 um is the widest strap that
leaves them room (1.6 um blocks the stacks of both neighbouring rails). The
pitch is 45.36 um (12 rows), which keeps both the VDD and the VSS straps
midway between rails.

.. list-table::
   :header-rows: 1

   * - part of the drop, at 1.25 times the power
     - current
     - drop
   * - Metal5 spread to the taps
     - 2.19 uA per um of strap
     - 15.5 mV
   * - TopVia1 at a tap, 4 cuts of 4 ohm
     - 1.94 mA per crossing
     - 1.94 mV
   * - stacked vias from TopMetal1 to a rail
     - 27 uA per crossing
     - 0.37 mV
   * - Metal1 rails between TopMetal1 straps
     - 0.37 uA per um
     - 0.08 mV
   * - total per rail
     -
     - 17.9 mV (1.49%, against 2%)

Sign-off's own analysis of the final gives 5.19 mV (0.43%) at the
measured 135 MHz power with the current entering at the ten taps, which is
6.5 mV (0.54%) at 1.25 times. The estimate above is about three times higher, because it feeds
every strap from one end and leaves out the Metal5 straps over the macros.

The rest of the budget covers the denser band and the macros, whose
current enters at their pin band. The table macros take about 10 mA each at 135 MHz,
fed by ten TopMetal1 straps that cross each of them.

Over each macro a grid of its own places 2.0 um Metal5 straps at 25 um,
starting 5 um from the macro's lower edge, with vias to the Metal4 VDD!,
VSS! and VDDARRAY! stripes below and to TopMetal1 above. VDDARRAY! is
connected to VDD. The pin band (38.8 um) and the array span (73.3 um on a
window macro, 145.9 um on a table macro, from 45.5 um above the pin edge)
are both wider than the pitch, so the pin band gets at least one VDD strap
and each array span at least two, in either orientation.

The TopMetal1 straps are 4 um wide, under the 5 um from which the kit's wide
line spacing (TM2.bR and its TopMetal1 form) applies, and a VDD strap is
33.8 um from the next VSS strap. The chip's TopMetal2 straps that feed the
taps are drawn by the integrator, along the long axis, in two bands of
30 um centred at a third and two thirds of the die height (y = 311.31 to
341.31 um and 637.71 to 667.71 um). TopMetal2 fill keeps 5 um clear of both
bands, so a strap up to 30 um wide anywhere in a band keeps the kit's TM2.bR
spacing, and the fill still meets the kit's TopMetal2 density rule.

Clocking of the macros
----------------------

The macro inputs need 0.85 to 1.05 ns of hold at the slow corner for the
slews of this design (the Liberty tables reach 1.38 ns at the slowest input
slew), against about 0.4 ns of clock-to-output of a flop. The macro clock
pins are therefore driven about 0.5 ns ahead of the register leaves. The
early clock buys that hold and, at the same time, gives the macro reads
0.5 ns more. The window macros (256x48) take about 5.3 ns from clock to
output at the slow corner, and the pair-table macros (512x64) 6.43 to
6.46 ns (6.78 ns with the 5% derate), so at 7.407 ns the table reads into
their capture registers meet setup only through the lead. Their capture
registers are clocked through a gate on the read strobe, with no
multiplexer in front of them, and their branches aim at 0.55 ns of lead.
The macro inputs have several nanoseconds of setup to give. Until the tree
is built, placement models the lead as a latency of -0.5 ns on the macro
clock pins.

The macro clock pins leave the core clock net while the register tree is
built. Each macro then gets a branch of its own: a buffer 14 um in front of
its two clock pins, on the side that they face, and a chain of
``sg13g2_buf_16``, one every 600 um, back to a tap early enough for its
lead: a tree buffer's net, or the macro root, a buffer beside the tree's
root buffer on the same net. The chain follows a
path through the rows round the macros, in 10 um squares that keep 12 um
clear of every macro, so a branch to a bank 1 table macro runs through a
gap between the table macros. Up to four rounds on the trial route
measure every macro and build again the branches outside their window.

Every clock pin is held to 200 ps at every corner
(``set_max_transition -clock_path``). Sign-off allows 150 ps at register
clock pins at the typical corner, and the slow corner's clock slews are
about 1.25 times the typical ones. The cells are characterized to 2.5 ns
and the SRAM clock pins to 0.595 ns.

Release 1.1 kept its tree wires under the slew limit with a repeater every
400 um of path round the macros and by upsizing weak tree buffers, at a
cost in register skew (0.657 ns at the slow corner, 0.238 ns at release
1.0). Revision C builds the tree for skew instead:

- Each clock gate is placed at the centre of the registers that it clocks,
  at detailed placement and again before the tree, so that its subtree
  starts there. The floorplan check fails a gate outside its registers' box
  grown by 100 um.
- The tool's tree builder balances the whole register tree, the gated
  subtrees with their gate's delay included, from buffers alone, with its
  own repeaters every 600 um. Without them the root net ran 2 mm to its
  three loads (240 ps). Every 300 um the tree was 3.5 ns deep, and a gate
  early in it lost 0.21 ns of the ``m_axis_tready`` port budget, which
  counts from the registers' mean.
- Placement reads a clock wire that runs round the table rows far shorter
  than it routes (0.1 against 0.4 pF on one tree wire), so the tree is
  judged on a trial global route. A tree buffer whose loads see more than
  0.16 ns of slew there takes the next size, or, at the largest size, is
  moved halfway along its wire or to the middle of its loads. No stage is
  added, because a stage on part of a net's loads puts their registers
  late.
- A gated group whose registers the placer spreads north and south of the
  table rows (the eight LLR output buffer entries among 13 such gates) is
  held to the side that holds most of them by a fence for a second
  placement pass, since one gate output cannot reach both sides without a
  wire round the rows. Only bank 1's table interface and the LLR output
  stage, which drives the south pins, may be held south. The strip under
  the rows is about 50 um tall and reaches the rest of the design only
  through the table gaps, and a noise divider group held there overflowed
  it. The floorplan check fails where a gated group spans the rows.
- The builder joins its clusters by straight wires, and every tree wire
  that crossed the table rows was routed through a table gap or round the
  rows' ends, far longer than it counted. The sinks under the rows
  therefore hang on a south root, a buffer in the strip below the table gap
  nearest their centre, whose tree the builder balances against the rest.
  Its feed is the one tree wire that crosses the rows on purpose, and it
  is hung again on the trial route, after the wires are sized and after
  the macro branches, from the tap and stages that bring the south
  registers' mean to that of the others (runs record *Table rows
  apart*).
- The macro branches start from one buffer beside the root buffer, so
  their load delays every register alike. Each table macro's branch aims at
  0.58 ns ahead of its own capture registers, found from the macro's data
  outputs, and the own skew check fails below 0.45 ns to the earliest of
  them. The window branches aim at 0.5 ns.
- The ECO stage measures the routed tree once more, at sign-off's
  capacitance scale, before its timing repair. Where the register spread
  there is over 0.32 ns, each clock net that drives registers more than
  0.32 ns before the latest gets a buffer in front of those registers, as
  strong as the net's driver, and the spread is measured again on the
  routed result, for up to two rounds. The released outline reads 0.289 ns
  there and is not touched. On the compact outline 175 buffers hold back
  1,155 registers (469 of them in the metric unit, 143 in the pilot
  tracker, 130 in the search), from 0.425 to 0.320 ns in that session
  (runs record *Compact register skew*).

On the release 2.6 finals the register leaves spread over 0.241 ns
(released) and 0.290 ns (compact) at the slow corner (own skew check,
limit 0.35 ns, aim 0.30 ns), the worst clock pin slew is 178 and 192 ps,
and every table leads its earliest own capture register by at least
0.533 and 0.571 ns (runs records *BIST status order* and *Compact register
skew*).

.. figure:: porrima_clock_tree.png
   :width: 800

   Core clock tree of the release 2.5 final, with the clock gates marked
   (``make clock-picture``).

At placement the modelled lead makes the macro write data look safe for
hold (+0.001 ns at worst). The early macro clock and the hold repair after
the clock tree close it on the built tree.

Constraints
-----------

The block has two grades on one layout, 120 MHz and 135 MHz, and the flow
closes every stage at 135 MHz. Each grade has one SDC per mode
(``porrima_func.sdc``, ``porrima_shift.sdc`` and ``porrima_mbist.sdc`` for
120 MHz, ``porrima_135_func.sdc`` and the like for 135 MHz). The
functional file of a grade states its core period, and both read the same
functional body (``func_mode.sdc``) and a common file for the ports. The
mbist mode runs on the functional clocks with test mode and scan enable
clear, so it reads the functional SDC of its grade. Scan shift is the same
in both grades.

.. list-table::
   :header-rows: 1

   * - clock
     - period (func, mbist)
     - period (shift)
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 8.333 ns (120 MHz grade), 7.407 ns (135 MHz grade)
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - ``fabric_clk``
     - 13.333 ns
     - not created
     - 0.4 ns
     - 0.05 ns
   * - ``tck``
     - 50 ns
     - 50 ns
     - 0.25 ns
     - 0.05 ns

The specification gives no setup uncertainty for ``tck``. Sign-off asks for
one above zero, so we use the core clock's 0.25 ns. In shift the TAP's
SCAN_MODE register is held at 1, the fabric registers run on ``core_clk``
through ``u_fabric_clk_mux``, and ``fabric_clk`` reaches nothing. Scan
enable is held at 0 in func and mbist and left free in shift, so both shift
and capture are timed there, core and fabric registers together.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, output (max)
   * - ``s_axis_*``
     - ``core_clk``
     - 3.3 ns, 3.3 ns
   * - ``m_axis_*``
     - ``core_clk``
     - 3.75 ns, 3.75 ns
   * - ``ahb_*``
     - ``fabric_clk`` (``core_clk`` in shift)
     - 6.0 ns, 6.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period, 40% of the period
   * - ``tms``, ``tdi``
     - ``tck`` falling edge
     - 12.5 ns
   * - ``tdo``
     - ``tck``
     - 12.5 ns

Every minimum delay is 0, and every budget counts from the mean clock
arrival at the registers. The JTAG master launches TMS and TDI on the
falling edge of TCK and samples TDO on the rising edge, so each side of a
half period (25 ns) gets half of it. The tester drives and samples the scan
ports 40% of a period from the edge, 16 ns at the shift clock. The same
share applies in func and mbist, where the scan inputs still reach the SCD
pins.

Every input is driven by an ``sg13g2_buf_4`` (drive 4), a plain port buffer
of the neighbouring blocks and inside the limit of 8. Every output drives
20 fF: the input of such a buffer (3.5 fF) and about 100 um of wire at 0.17
fF/um to it. Cells and nets are derated by 5%, early and late. The port
budgets are the neighbours' clock-to-output and wire times, so they stay in
ns at both grades, and at 135 MHz the sample inputs leave 3.86 ns inside
the block (4.78 ns at 120 MHz) and the LLR outputs 3.41 ns (4.33 ns).

Data nets are held to 0.75 ns of transition at every corner, a tenth of the
135 MHz period. The slow Liberty tables are sampled at 0.64 and 1.26 ns of
input transition, so a slower edge rests on a coarse interpolation, and it
is the edge that coupling delays most. The SRAM inputs allow 0.595 ns in
their own views. Constant nets are never timed by the layout tool and so
never repaired, so every tie output gets a tie cell of its own at the
floorplan, and the scan enable tree, which the functional constraints hold
low, is repaired in the shift-mode sessions.

The resets are asserted asynchronously and released through synchronizers,
so each is bounded by one period of its domain with no hold check. The
clocks are asynchronous to each other. Each crossing (gains and status
between core and fabric, BIST start and status between TAP and core) is
bounded by the faster period, without clock latency and without a hold
check. For the BIST status that bound also orders the bits, since the BIST
controller keeps every change of its fail bits two core edges or more away
from a change of done (`Porrima-JMD interface`, *JTAG TAP*). No clock groups
or full false paths are used.

Timing at placement
-------------------

At the slow corner at 7.407 ns, with scan flops, 5% derates, uncertainty,
ideal clocks and the macro lead modelled as -0.5 ns on the SRAM clock pins,
after detailed placement with setup repair (the CI flow on the final
netlist):

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS
     - setup TNS
     - hold WNS
   * - ``core_clk``
     - +0.493 ns
     - 0
     - +0.001 ns
   * - ``fabric_clk``
     - +4.123 ns
     - 0
     - +0.373 ns
   * - ``tck``
     - +10.432 ns
     - 0
     - +0.228 ns

The placed slack reads far better than the routed one (the final reads
+0.114 ns in the flow), because placement sees neither the routed detours
nor the coupling of the layout tool's extraction. Hold into the macros
needs the hold repair behind the tree. The flow's global route of the
placed and clocked design leaves 5,267 tracks over the adjusted capacity
on 2,043 gcell edges, all with free tracks beside them, and the routed
design has no router violation.

Revision B
----------

Revision B (`Porrima-JMD specification`, section Revision B) is made on the
release 1.1 final database with no cell added, removed, moved or resized.
Every new function comes from the spare groups and from nets that the base
netlist already has. Each 200 x 200 um tile with free rows has one group
(``flow/spares.tcl``): two ``sg13g2_inv_2``, an ``sg13g2_nand2_2``, an
``sg13g2_nor2_2``, an ``sg13g2_mux2_1`` and an ``sg13g2_sdfrbpq_1``, with
their inputs on the tile's tie-low cell.

- ``flow/eco_terms.py`` computes the function of every net behind the AHB
  address-phase registers and the internal fabric reset, by truth table
  over those 14 signals, and lists the nets that carry each term the change
  needs (word bits, words 4 to 7 of the low nibble, words 8 to 11, the read
  term, the internal reset and the hold term). A net wired on Via4 or above
  is never taken, since it would have to be routed again on those layers.
- ``flow/eco_netlist.tcl`` takes the five tiles nearest the cone whose
  groups are still whole and finds free spares there by master, tile and
  distance to the pins they join, a spare being a cell whose inputs are all
  on a tie-low net. The response muxes and the register are taken nearest
  the west response ports first. It writes the edited database and the
  change list (each spare used: master, tile, function and the nets it
  joins).
- The change takes 16 spare gates and one spare flop from the groups of
  tiles (0,1), (0,2), (1,1), (1,2) and (2,1). The decode of the mapped
  words takes seven gates: bits 1 and 0 both clear or not both set, a mux
  on bit 2 between them, a mux on bit 3 with the base term for 8 to 11, and
  the AND with bits 9 to 4 clear. The base net of word 0 is wired on
  Metal5, and a rebuilt word 0 hung a 78 um wire on a NOR4 of drive 1 (0.92
  ns of slew at the slow corner), so the decode does without both. The
  unmapped transfer takes four gates, the response three muxes and the ID
  bit two gates. The IDCODE needs no spare: the AND-OR gates of bits 28
  and 29 trade their register inputs and their inverters, which moves the
  capture term of the one bits from bit 28 to bit 29.
- The gates are assigned to the spares of their master in those groups so
  that the half perimeter of the nets they join, weighted by the inverse of
  each driver's strength, is least (every arrangement of one master at a
  time, from a first nearest assignment). A term is taken from the net
  with the strongest driver among those that carry it.
- The new register is a spare ``sg13g2_sdfrbpq_1`` near the response
  ports. Every pin moves: D to the first-cycle term, CLK to the nearest
  fabric clock leaf with fewer than eight sinks (behind the test clock mux,
  so scan shift clocks it too), RESET_B to a buffer of the internal fabric
  reset, SCE to the nearest scan enable tree net with a free load, and SCD
  and Q into the nearest chain link between two fabric registers that are
  not synchronizer stages. That chain grows to 1,134 flops against 1,133.

The estimate of nets routed again is the change list's: 17 new nets and 27
base nets whose pins change (5 spare tie nets, 10 term nets that gain a
load, 3 output buffer inputs, the clock leaf, reset, scan enable and chain
nets of the register, and the 5 nets of the IDCODE trade), 44 in all.
Sign-off's ``nets_rerouted`` counted one more than the DEF entries that
differ on every ECO layout, a three-net test edit included, so the ECO
configurations hold it to 45.

Only the changed nets get new wiring, on Metal1 to Metal4. Every other net
keeps its wiring exactly, and Via4, Metal5 and every layer above are left
as they are, since Metal5 carries signal wires as well as the grid. The
changed nets are routed in a scratch session in which every other net is
held as special wiring, and their wiring is spliced into the edited DEF.
Metal fill is removed and drawn again only around the new wires, on the
layers they use. No diode can be added, so an antenna on a new wire is
mended by a change of layer, and a hold fix can only be a detour or spare
cells.

Compact outline
---------------

The compact outline is a second layout of the revision C netlist for a
cost-down receiver's slot of at most 4020.0 x 896.0 um and 3,600,000 um2,
at 120 MHz only. Each outline has one row of settings in
``flow/outlines.tcl`` (sites, rows, topology, strip rows, table gap,
utilization range, tree spacing and stage length, and the shares of the
width and height at which the taps and the TopMetal2 strap bands stand),
and every script that both outlines share reads its own row. The released row holds the values
above, so the released final rebuilds byte for byte. ``make OUTLINE=compact``
builds the compact outline in ``build/compact``.

With the released margins (21 sites, 3 rows) and whole sites and rows, the
slot gives a core of 8329 sites by 231 rows:

.. list-table::
   :header-rows: 1

   * - figure
     - released
     - compact
   * - core
     - 9152 x 253, 4392.96 x 956.34 um
     - 8329 x 231, 3997.92 x 873.18 um
   * - die
     - 4413.12 x 979.02 um, 4,320,533 um2
     - 4018.08 x 895.86 um, 3,599,637 um2
   * - aspect
     - 4.508
     - 4.485
   * - utilization at the floorplan, placed, final
     - 51.0% (52% at the RTL freeze), 55.1%, 56.5%
     - 61.3%, 66.2%, 67.7%
   * - utilization range of the checks
     - 52 to 60%
     - 60 to 72%
   * - last column of 200 um spare tiles
     - 192.96 um
     - 197.92 um

A core width whose last tile column is under 20 um is not used, since a
spare flop (16.8 um) cannot be placed in it. 231 rows is the most under
the 896 um height, and 8329 sites the most that keep the die area under
3,600,000 um2 with them (8330 give 3,600,067 um2).

Two topologies were placed and routed globally in this outline before
anything else (runs record *Compact outline: topology and floorplan*): the
released window row along the north edge, and three window macros stacked
in each end bay beside the table rows with the band across the whole
width. The band did not bind in either. The limit is the south strip and
the table gaps that carry bank 1's buses, as at the released outline, and
the stacked windows close the strip's ends, so the end bays ended their
global route with 374 gcell edges short of tracks against 60. The compact
outline therefore keeps the released topology, with the strip widened to
20 rows and the table gaps to 80 um:

.. list-table::
   :header-rows: 1

   * - band or row
     - released
     - compact
   * - window row, north edge
     - 118.78 um, gaps 127.35 um
     - 118.78 um, gaps 61.51 um
   * - demodulator band
     - 372.30 um
     - 274.02 um
   * - table rows with the slit
     - 384.78 um, gaps 60 um, 960 um free at each end
     - 384.78 um, gaps 80 um, 742 um free at each end
   * - south strip
     - 60.48 um (16 rows)
     - 75.60 um (20 rows)

Pins keep their sides and places: samples, core clock and reset north in
the 50 um centre gap, LLRs south from 20 um east of the table rows, AHB,
JTAG, scan and the fabric clock west.

The grid is the released one. The five taps per rail stand on the
TopMetal1 straps nearest 1/10 to 9/10 of the compact core width (VDD at
444.78, 1200.78, 2032.38, 2788.38 and 3619.98 um, VSS at 406.98, 1238.58,
1994.58, 2826.18 and 3582.18 um). The two 30 um TopMetal2 strap bands stand
at a third and two thirds of the die height (centres 298.59 and 597.27 um),
and fill keeps 5 um clear of them.

The tree is built as on the released outline. The compact row keeps a
repeater spacing and a branch stage length of 600 um: on its trial route
the longest macro branch ran 580 um and took one stage, and the register
skew came out at 0.309 ns at the slow corner against the 0.30 ns aim.

Flow
----

The flow is the team's own Tcl in ``flow/``, one script per stage, each
reading the checkpoint of the stage before and writing its own:
``floorplan.tcl``, ``scan_swap.tcl``, ``pdn.tcl``, ``place.tcl``,
``stitch.tcl`` and ``dplace.tcl``, then ``spares.tcl``, ``cts.tcl``,
``groute.tcl``, ``decap.tcl``, ``droute.tcl``, ``fill.tcl``, ``eco.tcl``
and ``final.tcl`` (``flow/backend.mk``). Every stage reads the 135 MHz
functional constraints on the released outline and the 120 MHz ones on the
compact outline. The Makefile runs a stage again only when the hash of its
inputs changes. ``make ci-flow`` runs an outline from synthesis to
detailed placement, the placed-design checks in each of its modes, the
equivalence check, the early sign-off of its configurations and the
floorplan check, and ``make test`` runs it for both outlines side by side. The tools behind each step are
listed in ``tools/README.rst``.
