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

``signoff run signoff/mesh_row.toml --record`` on the renamed database (71 minutes at four jobs, most of it the
DRC deck):

   SIGNOFF FAIL mesh_row (not signed off): 25 passed; failed: clocks; open: routing, drc, parasitics, slack;
   not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, placement, size, structure, design, grid, equiv, crossings, electrical, corners, macros, rtl, lvs,
       power, ir, coverage, bench, exceptions, constrained, sdc, gatesim, mutants, levels, goals, faults
     - pass. Among the figures: worst slew 0.309 ns at SS (limit 0.32), power 79.2 mW (power-virus run, TT),
       IR 0.99% on VDD and 0.83% on VSS (row limit 1.4%), LVS with no open or short and every port labelled
   * - slack
     - open: func output setup at SS -10.5 ps on 1 of 3,950 endpoints (``scan_chain8_lockup`` to
       ``scan_out[8]``); hold at FF -25.1 ps on 726 of 16,853 endpoints, the ``local_in_flit`` ports into the
       stops' ``local_in_flit`` pins (shift: -26.0 ps, 767); hold at SS -1.3 ps on one scan path in the west
       row-end stage
   * - clocks
     - fail (no pending row when the run started): port skew 85.5 ps at SS and 54.1 ps at TT against 45.5 ps,
       on 4 of 5,368 port registers, led by the row's chain 8 lockup latch
   * - parasitics
     - open: 2,142 of 36,389 loaded nets have no parasitics, the nets joined by abutment between stops, which
       have no wire in the row
   * - routing
     - open: the 84 markers that detailed routing left (above)
   * - drc
     - open, on 156 of the 780 windows: V6 spacing 55,897 markers in the row grid's M2 to M7 via stacks; M9
       width 24 markers (the 10 um M9 straps over the 2 um maximum); M5 width 76, M5 bend 12 and M4 width 8
       markers on the clock trunk's double-width wires

The DRC deck ran on a fifth of the windows, as sign-off draws them, so 624 windows were not checked. Equivalence
and the RTL comparison ran with ``scan_en`` at 0. The pending rows now hold each open item with these figures,
and a row for clocks has been added.

Own checks
----------

- ``scripts/scan_shift.sh mesh_row``: the 12 row chains traced against the stitch reports (8 of 5,800 flops
  through the stops, 4 of 1,346 or 1,347 through the row's own flops) and flushed in Verilator on the routed
  netlists; SCAN SHIFT PASS (393 s).
- ``make mesh_row-check-floorplan``: channels 8.64, 8.64 and 5.184 um, 373 of 26,734 logic cells SLVT (1.4%);
  ROW FLOORPLAN PASS.
- ``scripts/ir_instances.sh``: static IR of every stop instance at 1.25 times its own power-virus power
  (8.8 to 12.1 mW a stop) with the row's drop at its taps added, against 3% per rail: worst stop0 VSS, 2.35%
  (1.02% its own, 1.35% the row's at its pins), then stop7 VDD 1.96%; the row's own cells 1.88% (VDD) and
  1.55% (VSS); IR INSTANCES PASS. Maps and figures are in ``build/ir_instances``.
- ``scripts/clock_report.sh mesh_row`` (sign-off's parasitics): 29 stop-to-row and stop-to-stop pairs exceed the
  plan's 56 ps setup clock difference at SS (57.1 to 114.3 ps; the row's registers are clocked before the stops)
  and 40 pairs its 36 ps hold difference at FF (37.5 to 84.9 ps), and 4,284 drivers of the abutted nets are only
  partly annotated; CLOCK REPORT FAIL at both corners.
- ``scripts/flat_timing.sh`` (each level's final netlist with sign-off's parasitics, every stop instance, 232,590
  leaf cells): func setup at SS -38.4 ps on 2,238 of 13,925 port endpoints (``local_in_flit`` into the stops'
  ingress banks; sign-off's timing on the stop's views does not show it), every other class met (stop internal
  +3.7 ps, stop to stop +62.7 ps); func hold at FF -19.9 ps on 1,037 port endpoints (the same local ports),
  -16.2 ps on 3 scan paths in the west row-end stage and -0.5 ps on one row-to-stop path; shift setup met
  (+835 ps at SS), shift hold -19.9 ps at FF on the same paths; FLAT TIMING FAIL in every mode and corner.
- ``make handoff``: stops with "2142 loaded nets without parasitics from 6_final.spef" (the abutted nets), so no
  hand-off views of the row were written.
- ``scripts/scan_shift.sh mesh_row`` and ``scripts/ir_instances.sh`` pass (above).

Still open
----------

Every item above that fails or is open stands in ``signoff/pending`` with its figure. In order of what unblocks
most: a wire over each abutment, so that the abutted nets get parasitics (sign-off's parasitics, the clock
report's and flat timing's annotation, the hand-off); the grid's M2 to M7 via cut pitch and M9 strap width
(DRC), which change the floorplan; the clock trunk's non-default rule (DRC and the router's markers); then the
local ports' hold and setup and the row's chain 8 end (slack, clocks), and an ECO for the router's other
markers.
