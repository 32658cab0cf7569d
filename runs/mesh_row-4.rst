Run row-4: stops on the row's tracks, channels sized for wiring, global route
==============================================================================

This run rebuilt the row from synthesis on the views of run stop-5 (the stop 160.704 um wide), with four threads
a stage and eight for detailed routing. It decided two things: where the stop sits against the row's tracks, and
how wide the north and south channels must be.

Floorplan
---------

The stop now sits 8.64 um above the die's south edge, which is whole rows and whole M4 and M6 pitches, and its
width and x are whole 1.728 um columns. Every stop pin therefore lies on a row track, which the floorplan script
checks. With the views of run stop-4 (160.650 um wide) the same script stops::

   [ERROR FLW-0905] 3628 stop pins lie off the row's tracks, the first stop1/clk.

The north and south channels went from 2.16 and 2.43 um to 8.64 um each, measured from the die's edge. In the
trial after run row-3 (stop on the tracks, 2.2 um channels) global routing overflowed in about 20,000 tiles:
M2 was at 122% of its capacity, because the placer had spread the boundary stages along the channels away from
their pins and every horizontal wire of the row must run in the channels. In this run the cells fill about 15%
of the channel rows and sit between their row pin and their stop pin.

.. list-table::
   :header-rows: 1

   * - figure
     - row-3 trial
     - row-4
   * - die
     - 1,299.456 x 45.630 um
     - 1,296.000 x 57.780 um
   * - north, south channel from the die's edge
     - 2.43, 2.70 um
     - 8.64, 8.64 um
   * - global route usage, M2
     - 122%
     - 9%
   * - global route overflow
     - 94,184 (no extra iterations)
     - 3,100 (no extra iterations), 1,917 of them the 27 crossings

The row's chains lost their end in the clock tree step once: placement repair had upsized one lockup latch to
DLLx2, and the reorder finds a chain's end by the latch's master. The row's lockup latches now keep their size
through placement.

Nets across the stops
---------------------

About 27 nets must cross a stop from the north channel to the south one (the south stages' clock taps, reset and
scan enable buffers, and row chain links). The global router gives M7 no capacity over the stops, although the
stop's abstract blocks only M1 to M6. Removing the row's M7 straps left the figures unchanged, and so did
removing the abstract's M5 or M6 obstruction in a test, so the zero does not come from those shapes. The CUGR
router, tried once, took M7 over the stops but ended with 2,428 overflows and a repair failure (RSZ-0074). With
FastRoute's 30 extra iterations, the crossings were moved round the row's ends. On the global route's parasitics
one south stage's clock tap came to 100.8 fF and 360 ps, and repair_timing then started from::

   0 | ... | -264.382 | -102701.688 | boundary[1].south_stage/inner_in_flit[112]$_DFF_P_/D

and worked on it for over half an hour. The incremental routes after repair, which the flow runs without
``-allow_congestion``, also searched for over 20 minutes for nets to move round the overflow. The row's global
route now runs with no extra iterations and may end congested (``flow/mesh_row/global_route_setup.tcl``), so the
crossings stay straight and the detailed router, which sees the free M7 tracks, takes them there. Antenna repair
in the global route step is left out, because the kit has no diode cell and the call left no routes behind for
the parasitics estimate (EST-0005).

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - stop's insertion delay, from its view
     - 232.9 ps
     - 138.2 ps
   * - stop clock pins, spread
     - 3.0 ps
     - 2.4 ps
   * - register taps against their target
     - -3.6 to +4.0 ps
     - -3.7 to +3.2 ps

The row's chains were reordered to 4,510 of 5,383 links on one clock leaf (1,593 before). After the tree's repair
the placement estimate read -11.5 ps setup and +8.9 ps hold. On the global route's parasitics 8 endpoints missed
setup (worst -27.0 ps, at ``scan_out[8]``) and 516 missed the 10 ps hold margin. Repair added 510 hold buffers
and left setup at -27.0 ps on that one port.

Detailed routing
----------------

Detailed routing ran at eight threads from the global route above. Its violations after each iteration::

   13538 1776 1158 541 482 445 418 389 379 369 318 305 301 297 293 287 287

The first two iterations took 34 minutes and each later one about three. The count stalled near 290, and the
router's report after iteration 15 (``5_route_drc.rpt-15.rpt``) shows why. Of its 287 markers, 220 lie at the
die's north edge, M3 spacing between VSS and the wires of the row's ``north_*`` pins. The core stops one row
short of the edge, so its top rail (VSS, y = 57.51 um) carries a via stack under every M7 strap, and a row pin on
the track of its stop pin can land right over such a stack. Neither the pins nor the grid can move in routing.
Most of the others belong to nets that cross the stops. The global router had put the crossings of signal nets
on M3, which the stops block, and the detailed router, following those guides, dropped vias onto the stops' M6
(21 shorts on M6, among them the reset buffer net ``net8046`` over stop 0, and 9 M7 spacing markers to the row's
straps). A few more are M4 spacing on the clock trunk's wide wires and short M3 and M5 rectangles at the trunk's
taps. The run was stopped in iteration 16, so the row has no routed database, GDS or sign-off from it.

Next, the row pins must keep clear of the top and bottom rails' via stacks (a second empty row at those edges
would do it without moving the stops), and the crossings need guides on M7, which the global router gives them
only where it counts M7 as free.
