Run row-8: stop edges, narrow via stacks, rail vias in pieces, leaf buffers, long-wire repeaters, routing ECO
=============================================================================================================

This run rebuilt the row from synthesis on the views of run stop-7, with the flow of commits ce2ba31 (grid),
7e564f3 (clock, repeaters, scan inputs), 4455655 and 646cddd (routing ECO), four threads a stage and eight for
detailed routing. Against run row-7 it carries:

- a V6 obstruction over every stop and 0.2 um around it, made after the grid, so that no V6 pad can land on a
  stop's M6 supply straps at its edge;
- the channels' M2 to M7 via stacks with two columns of cuts instead of seven;
- the channels' M1 to M2 via arrays, up to 36,000 cuts on one rail, cut into pieces of at most 128 cuts;
- a BUFx12 beside each stop's clock pin, and register taps of their own for the hub, the clock multiplexer and
  the reset synchronizer;
- a repeater at least every 80 um after the tree (``repair_design -max_wire_length 80``);
- a minimum input delay of -20 ps on the scan inputs in the flow's constraints;
- detailed routing to the router's own end instead of 7 iterations;
- a routing ECO stage on the routed row ahead of the final stage, which here trimmed the register taps on the
  extracted row and repaired slew, hold and setup in the same round.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run row-7
     - run row-8
   * - floorplan: north and south pins moved off a via stack
     - 1,747 of 7,221
     - 584 of 7,221, by at most 0.108 um
   * - global route resource, M3 and M5
     - 632,076 and 466,037
     - 758,092 and 553,612, no overflow (6.10%)
   * - global route timing
     - setup -31.8 ps, TNS -185 ps
     - setup -18.7 ps, TNS -131 ps, hold met with its 10 ps margin
   * - clock tree: stop pins, SS and FF
     - spread 4.5 and 4.0 ps
     - spread 4.6 and 4.1 ps; taps within 4.6 ps (SS) and 5.4 ps (FF) of their targets (estimate)
   * - long-wire repeaters after the tree
     - none
     - 123 buffers on 93 nets
   * - detailed route, markers after each iteration
     - 7815 1463 1295 149 54 40 40 21, stopped
     - 5674 492 252 4 1 (x16) 0, converged in 22 iterations
   * - detailed route, time and peak memory at eight threads
     - 54 min, 40.5 GB (38.1 GB in the first stubborn-tile pass)
     - 34.5 min, 16.8 GB

The router's memory hardly depends on the thread count. The same global route at four threads took 19.5 min
for the first iteration (13.4 min at eight), came to the same 5,674 markers and peaked at 15.0 GB in it
(15.8 GB at eight). That run was stopped by hand in its second iteration, to free memory for the ECO. What grew
in runs row-5 to row-7 were the stubborn-tile passes over the markers left at the via stacks and the stop edge
(38 to 47 GB). With those markers gone and the rail arrays in pieces, the router's later passes here each had
one marker to work on and stayed at 16 GB. We cannot say from these runs which of the two changes kept them
small.

The ECO's first build ran extraction in the same session as the repairs. Extraction drops the router's patches
from the database in memory, and the detailed route after the repairs started from 166,142 markers and crashed
(DRT checkConnectivity on hundreds of nets, then a segmentation fault). Extraction now has a session of its
own (``flow/mesh_row/eco_extract.tcl``). The second build trimmed 13 of 22 register taps by one delay buffer
each (one moves a tap by 24.3 ps at SS and 14.1 ps at FF), from offsets of -14.1 to -25.5 ps at SS on the
extracted row, inserted 1 hold buffer for 75 hold misses, sized 1 cell and routed 167 nets again. Its
detailed route ran 500 315 312 0.

Sign-off
--------

``signoff run signoff/mesh_row.toml --record -j 4``, with the pending list of run row-7:

.. list-table::
   :header-rows: 1

   * - group
     - run row-7
     - run row-8
   * - routing
     - 18 markers (open)
     - clean; the pending row must go
   * - LVS
     - 1 short (open)
     - clean; the pending row must go
   * - electrical
     - 4 hub pins at 0.3225 ns (open)
     - clean (worst 0.222 ns at SS, 0.192 ns at FF; the hub's inputs at most 0.162 and 0.102 ns); the pending
       row must go
   * - grid
     - pass
     - FAIL: the 13 delay buffers that the ECO added were left off VDD and VSS (26 pins), since they were held
       before the supplies were joined
   * - DRC
     - 6 M6.AUX.3 bends in the 156 of 780 windows run (open)
     - clean in the 156 windows run (624 not run); the pending row must go
   * - IR
     - pass (VDD 1.27%, VSS 1.00%)
     - not run: the 13 unjoined delay buffers' current cannot be counted (ERROR)
   * - slack
     - setup +6.0 ps, hold -1.3 ps on 1 endpoint
     - setup -2.4 ps at SS on 5 local inputs (``local_in_valid[7]`` into stop 7), hold -2.0 ps at FF on 29
       endpoints in func and -3.0 ps on 51 in shift (``north_in_flit[292]`` into the north stage of stop 2)
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF FAIL, 23 passed; failed: grid, ir, and routing, drc, lvs and electrical only because their pending
       rows no longer fail; open: slack

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - run row-7
     - run row-8
   * - floorplan, M6 wire or V6 pads of row nets inside a stop
     - 2 nets (``east_stage/_003_``, ``east_stage/net8057``)
     - none, ROW FLOORPLAN PASS
   * - clock report, pairs over the plan's figures
     - 21 at SS (to 118.9 ps), 35 at FF (to 77.1 ps)
     - 17 at SS (to 81.2 ps), 25 at FF (to 52.9 ps)
   * - flat timing, local input setup at SS
     - -1.9 ps on 3 endpoints
     - -20.9 ps on 100 endpoints
   * - flat timing, hold at FF
     - -8.5 ps on 68 scan inputs (shift)
     - scan inputs met (+4.0 ps in shift); stop to row -10.8 ps on 115 endpoints
       (``stop0/egress[1]`` into the south stage of stop 0), inbound link ports -2.0 ps (func)
   * - routed cells (``make cell-classes``)
     - 26,435, 6,013 hold buffers
     - 26,780, 6,192 hold buffers

The stop-edge obstruction, the narrow stacks and the uncapped route closed routing, LVS and the M6 shorts, and
the repeaters closed the hub's slew with margin at both corners. The scan inputs meet hold flat.

The trim did what it was meant to on the clock report, but it moved the row's registers 14 to 26 ps later at
SS, and the local inputs' budget counts from those registers. Flat timing's local setup fell from -1.9 to
-20.9 ps, the row's own sign-off now reads the local setup miss too (-2.4 ps), and the stops' outputs into the
row's boundary registers lost hold (-10.8 ps flat). The local window has no room for the row's registers at the
stops' own arrival until the stop's padding moves past the fanout (design review, row 20). The taps round is
therefore off by default in the next build (commit 0558ebe and later), and the hold repair now runs in a round
of its own, since in the same round as the trims it saw the new delay buffers' nets without parasitics.
Power at the testbench's power-virus activity was 80.3 mW, 70.7 mW of it in the stops.
