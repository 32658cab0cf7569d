Run row-5: M7 open over the stops, row pins off the via stacks, detailed routing
==============================================================================

This run rebuilt the row on the views of run stop-6, with four threads a stage and eight for detailed routing.
It carries two fixes for the stall of run row-4's detailed routing. A first build, on the views of run stop-5,
went through detailed routing as well and is reported below, since it set the router's iteration count.

The global router's view of M7
------------------------------

OpenROAD's global router blocks the layer just above a block's top obstruction whenever that layer is the
highest routing layer. The stop's abstract obstructs M1 to M6, and M7 was the row's top layer, so the router
counted no M7 over the stops. That is why removing the stop's M5 or M6 obstruction, or the row's M7 straps,
changed nothing in run row-4. On the clock-tree database of run row-4, in a session of its own:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - crossings on M7
   * - M2 to M7 (run row-4's setting), no extra iterations
     - 3,113 (M3 2,961)
     - none: all on M3 over the stops
   * - M2 to M8, M8 capacity 0, no extra iterations
     - 494
     - all but five
   * - M2 to M8, M8 capacity 0, 50 iterations
     - 0
     - all, one straight M7 segment each

The row's global route now runs up to M8 with all of M8's capacity taken away, with the flow's usual 30
iterations, and sets the top layer back to M7 for detailed routing. The first build of this run showed that
the order matters: an adjustment given before ``set_routing_layers`` names M8 is dropped, and that build's
global route put 59 units of wire on M8, on which detailed routing stopped (DRT-0155). The hook now sets the
layers first.

Row pins and the grid's via stacks
----------------------------------

``flow/mesh_row/pin_clearance.tcl`` runs after the grid is built and moves every north or south row pin that
lies over, or within one pitch of, a supply shape on its layer to the nearest free track::

   Row pins: 1747 of 7221 north and south pins moved off the grid's via stacks, by up to 0.360 um; none over or beside a supply shape

On the floorplan of run row-4, with only its check run (``ROW_PIN_CHECK_ONLY``), it stops::

   [ERROR FLW-0908] 1747 row pins lie over or beside a supply shape on their layer, the first local_discards[0].

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - stop's insertion delay, from its view
     - 233.9 ps
     - 138.7 ps
   * - stop clock pins, spread
     - 3.0 ps
     - 2.4 ps

The row's chains were reordered to 4,522 of 5,383 links on one clock leaf (1,601 before). The tree step's hold
repair found 3,587 endpoints short (worst -73.6 ps, the boundary stages' inputs from the stops) and added 6,192
hold buffers; after it the placement estimate read -14.7 ps setup and +6.1 ps hold. Global routing ended with
no overflow (6.5% of the tracks in use, M7 0.44%, M8 none). On its parasitics repair added 184 hold buffers and
left setup at -12.8 ps.

Detailed routing
----------------

The router ran at eight threads. Its violations after each iteration, in the three builds of this run::

   first build (stop-5 views), stopped by hand in its 17th iteration:
   7279 1150 830 178 124 95 60 60 34 27 27 20 20 19 19 19
   second build (stop-6 views), killed for want of memory in its 10th iteration:
   8043 1010 729 187 122 103 95 84 84
   third build (stop-6 views), stopped after the 9th iteration (index 8):
   8043 1010 729 187 122 103 95 84 84

The first iteration took 15 minutes in the first build (run row-4: 34 minutes for its first two). In the first
build the count held at 19 from the 14th iteration on, while the router's passes over the whole die took up to
16 minutes and 40 GB each, so that build was stopped. Its last report (iteration 15) holds these markers: 8 M3
spacing markers between VSS via stack pads on the channels' rails and signal wires that jog beside them, one M5
spacing marker between such a pad and ``rst_n`` under its pin at the north edge, 2 M4 spacing markers on the
clock trunk's wide wire (``clock_repeater_1``), 6 M5 "rect only" markers at a trunk tap (``clock_repeater_6``),
and an M6 short between a wire of the east row-end stage and stop 7's edge. None lies at the die's edge under a
row pin, the class that held 220 of run row-4's 287 markers.

In the second build the router's first stubborn-tile pass (its 10th iteration) grew to 47 GB and the kernel
killed it. The router now stops before those passes (``DETAILED_ROUTE_END_ITERATION = 8``, which ran nine
iterations), and the markers it leaves are listed. The third build's 84 markers (``5_route_drc.rpt``):

.. list-table::
   :header-rows: 1

   * - markers
     - where
   * - 60
     - on the clock trunk's wide wires (``clock_root``, ``clock_half_*``, ``clock_quarter_*``,
       ``clock_repeater_*``): 36 "rect only" markers on M2, M3 and M5 and 24 spacing markers on M4
   * - 23
     - M3 spacing between a VSS via stack pad on a channel rail and a signal wire that passes or jogs beside it
   * - 1
     - M5 spacing between such a pad and ``rst_n`` under its pin at the north edge

None lies under a row pin at the die's edge. All of the trunk's markers are on wires with its non-default rule
(double width and spacing); why the router leaves them has not been looked into yet. The pads' markers follow
from the grid putting a via stack on every rail under every M7 strap, so that a signal that crosses a rail under
a strap must jog between two rails 0.27 um apart.

Net names
---------

The clock trunk script names some nets after the buffer that drives them, so the final netlist declared 111
names twice, as a net and as an instance. Sign-off's first read of this database stopped there for rtl,
structure, crossings, equivalence, power and IR (Yosys: "Cannot add cell ... because a signal with the same
name was already created"), and the scan shift simulation's Verilator build refused it too. The final report's
hook (``flow/mesh_row/net_names.tcl``) now renames each such net to NAME_net before the netlist is written, and
the final stage was run again on the same routed database.

Sign-off
--------

``signoff run signoff/mesh_row.toml --record`` on the renamed database. The groups it had reported when this
record was written:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, placement, size, structure, design, grid, equiv, crossings, electrical, corners, macros, rtl, lvs,
       power, ir, coverage
     - pass
   * - slack
     - open: func output setup at SS -10.5 ps on 1 of 3,950 endpoints (``scan_chain8_lockup`` to
       ``scan_out[8]``); hold at FF -25.1 ps on 726 of 16,853 endpoints, ``local_in_flit`` ports into the stops'
       ``local_in_flit`` pins (shift: -26.0 ps, 767); hold at SS -1.3 ps on one scan path in the west row-end
       stage
   * - parasitics
     - open: 2,252 of 36,389 loaded nets have no parasitics, the nets joined by abutment between stops, which
       have no wire in the row

Own checks
----------

- ``scripts/scan_shift.sh mesh_row``: the 12 row chains traced against the stitch reports (8 of 5,800 flops
  through the stops, 4 of 1,346 or 1,347 through the row's own flops) and flushed in Verilator on the routed
  netlists; SCAN SHIFT PASS (393 s).
- ``make mesh_row-check-floorplan``: channels 8.64, 8.64 and 5.184 um, 373 of 26,734 logic cells SLVT (1.4%);
  ROW FLOORPLAN PASS.
