Compact outline: topology and floorplan
=======================================

The compact outline is a core of 8329 sites by 231 rows (3997.92 x 873.18
um), a die of 4018.08 x 895.86 um (3,599,637 um2, aspect 4.485). We placed
and globally routed the revision C netlist (the synthesized netlist of
release 2.0, 815,555 um2 of cells and 1,325,714 um2 of macros, 61.3% of the
core) in it in two topologies, at 8.333 ns with the 120 MHz grade's
constraints (scan flops, clock gates, 5% OCV and 0.25 ns of setup
uncertainty in), before any later stage. Both used the released strip of 16
rows and table gaps of 60 um.

- Window row: the released topology. The window macros stand along the
  north edge, the band between them and the table rows is 291.24 um, and
  the six window gaps are 61.51 um.
- End bays: three window macros stacked in each end bay, flush with the
  short core edge beside the table rows (bank 0 west). The top one faces
  north into the band, and the two below face each other across an 86.82 um
  pin channel that opens into a 165.76 um corridor beside the tables. The
  band spans the whole width at 420.02 um. LLRs leave through the east
  corridor, and the west pins stand beside the band.

Overflow is counted against the adjusted capacity of the routing stages
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). The placed figures come
from ``make congestion`` on the placed design, the routed ones from the
groute stage, after the tree and its repair.

.. list-table::
   :header-rows: 1

   * - figure
     - window row
     - end bays
     - released outline (for scale)
   * - placed setup WNS, 8.333 ns
     - +1.218 ns
     - +1.243 ns
     - (closed at 7.407 ns)
   * - placed overflow
     - 4,751 tracks, 59 edges short
     - 5,752 tracks, 41 edges short
     - 2,470 tracks, 54 edges short
   * - placed tightest spot
     - 108%, 0.7% of the die over 100%
     - 116%, 0.8%
     - 100%, 0.0%
   * - tree (placement estimate)
     - skew 0.221 ns, slew 0.195 ns
     - skew 0.411 ns, slew 0.210 ns
     -
   * - global route after the tree
     - 5,059 tracks, 60 edges short
     - 7,981 tracks, 374 edges short
     - 3,739 tracks, none short
   * - routed tightest spot
     - 111% at (2462, 0), 1.0% over 100%
     - 119% at (2362, 43), 1.5%
     - 108%, 0.3%
   * - setup WNS after repair
     - +1.040 ns
     - +0.727 ns
     -

.. image:: ../doc/porrima_compact_north_row_placed_congestion.png
   :width: 800

.. image:: ../doc/porrima_compact_end_bays_placed_congestion.png
   :width: 800

The congestion maps above are of the placed designs (window row first).
Sorting the overflowing gcell edges of the congestion reports by region
shows where the tracks run out:

.. list-table::
   :header-rows: 1

   * - region
     - window row, placed
     - end bays, placed
     - window row, routed
     - end bays, routed
   * - south strip (horizontal)
     - 1,148
     - 3,844
     - 1,299
     - 5,602
   * - table gaps (vertical)
     - 3,228
     - 2,008
     - 2,978
     - 1,634
   * - band, all edges
     - 7 edges
     - 4 edges
     - 5 edges
     - 13 edges

Cause
-----

The band does not bind in either topology. Its overflow is a handful of
edges even at 291 um, so the end bays' wider band buys nothing. The limit
is where it was at the RTL freeze (runs record *South strip and table
gaps*): bank 1's read data, write data, masks and addresses, which leave
the lower table row into the strip and climb to the band through the gaps
between the tables or round the rows' ends. In the window-row topology the
strip opens at both ends into 762 um of logic. In the end bays the stacked
window macros close those ends down to the 165.76 um corridors, which also
carry the windows' own buses from their pin channels, so more of bank 1's
wires run along the strip (5,602 against 1,299 tracks over) and the route
ends with 374 edges short of tracks. The end-bay tree is also worse: after
sizing, tree wires kept up to 0.36 ns of slew on the trial route (we did
not locate them), and the skew rose to 0.41 ns.

The window-row topology goes on. Its remaining overflow is that of the
strip and the gaps, so the compact settings row widens both: the strip to
20 rows (75.60 um, a quarter more horizontal tracks) and the table gaps to
80 um (a third more vertical tracks). The band falls to 276.12 um, which
its own overflow allows.

Compact outline, first build
----------------------------

With the strip at 20 rows and the gaps at 80 um, the rest of the flow as
for the released outline (tree spacing and stage length 600 um):

.. code-block:: text

   FLOORPLAN utilization 61.3% band 276.12 window_gap 61.51 table_left 752.16 channels 0
   TIMING core_clk setup slack 1.400
   [INFO GRT-9038] Overflow: 4555 tracks on 2374 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (1584.0, 475.2) (1612.8, 504.0) um: 105% of what detailed routing can fill; 0.2% of the die is above 100%.
   TIMING final slow setup wns 0.784613 tns 0.000
   TIMING final fast hold wns 0.10946 tns 0.000

The global route ends with no edge short of tracks and its tightest spot
moved from the strip into the band. Detailed routing ended with no
violation and no antenna. The own checks passed on the final (8 of 8):
register skew 0.309 ns at the slow corner, pair-table leads at least
0.617 ns to their own capture registers, window leads 0.425 to 0.575 ns,
worst clock pin slew 190 ps, utilization 67.7%, 70 of 100 tiles with free
rows, each with a spare group.

The floorplan check and the utilization check take their range from each
outline's settings row (52 to 60% released, 60 to 72% compact). Each range
was seen failing once on the other outline's figure:

.. code-block:: text

   (released placed design, compact row)
   FAIL placed utilization 55.1% is outside 60% to 72%
   (compact placed design, released row)
   FAIL placed utilization 66.2% is outside 52% to 60%
   (released final, compact row)
   FAIL utilization: utilization 56.5% (...) outside 60% to 72%
   (compact final, released row)
   FAIL utilization: utilization 67.7% (...) outside 52% to 60%

Not done: the end-bay topology was not tried with a wider strip or other
stack orientations, since its strip overflow comes from the closed strip
ends, which neither changes.
