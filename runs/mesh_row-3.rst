Run row-3: the row's own clock trunk, on the routed stop's views
================================================================

This run rebuilt the row from synthesis on the views of the routed and repaired stop (run stop-4), written one
OpenROAD session a corner. It added the row's own clock tree and took the row to global routing. Four threads a
stage.

Floorplan changes
-----------------

The per-instance IR check, run on the placed row of run row-2, found the row's own cells at 226% drop on VSS.
The VSS rails along the stops' north and south edges had no via stack anywhere, because the grid keeps its vias
off the stops, so 1,338 channel cells drew their ground current along 1.3 mm of M1 and M2 from the end channels.
The two channel rows on those rails are now removed, and the outline gives each channel one row more for them.
The row is 45.630 um high instead of 45.090 um, and the bump row's centre line moves to y = 22.815 um.

Three faults stopped the first placements:

- The scan swap makes new cells under the old names, outside the centre group, so the hub's flops had left the
  centre region. The row's swap hook now puts them back (10 flops).
- The centre region's edges were not on sites. With the hub's flops back in it, legalization left 13 hub cells
  between sites (DPL-0033). Its edges are now snapped to sites.
- The placement improvement step after legalization then moved 30 of the region's cells off the sites again,
  although the legalized placement was clean. It is switched off for the row (``ENABLE_DPO = 0``).

Clock tree
----------

The trunk, the register taps and their balancing are described in the plan (Clocking). On this run, with
placement estimates and the clock wires at M5's resistance:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - stop's insertion delay, from its view
     - 222.1 ps
     - 135.0 ps
   * - arrival at the stop clock pins, spread
     - 3.2 ps
     - 2.5 ps
   * - row register taps against their target
     - -4.4 to +7.0 ps
     - -5.5 to +7.0 ps

The row's chains were reordered after the tree as the stop's are: 1,677 of 5,383 links were on one clock leaf
before, 4,643 after. Repair after the tree started from -141.8 ps of setup and -85.7 ps of hold, and found 3,557
hold endpoints under the 10 ps margin, most of them on the row's flit inputs, whose minimum input delay of 0 ps
counts from the mean arrival and gets no credit for the 5% derate on about 350 ps of tree. It ended at -6.1 ps
of setup and +3.9 ps of hold, with about 820 hold cells (placement estimates). These are the figures of the last
attempt below; the two before it gave the same spreads within 1 ps.

Global routing
--------------

The first global route failed. The stop is 4,462.5 M3 pitches wide, so the odd stops' 18 nm wide M3 pins lie
halfway between the row's tracks, and an earlier trial on the row of run row-2 had stopped in pin access on
``stop1/clk`` to ``stop7/clk``. For this run the floorplan had added each stop's whole track pattern on every
layer where its origin was off the row's grid (4 patterns on M3, 7 on M5 and M7, one on M4 and M6). The global
router then took the average spacing of the merged tracks as each layer's pitch (0.025 um on M3 against 0.036,
0.026 on M4 and M5) and found overflow in every iteration, 8,592 congested tiles after 25 of them::

   [INFO GRT-0088] Layer M3      Track-Pitch = 0.0250  line-2-Via Pitch: 0.0360
   [INFO GRT-0101] Running extra iterations to remove overflow.

Most of the overflow was horizontal, in the tiles along the stops' north and south edges, and vertical in tiles
over the stops where only M7 is free and a supply strap covers the tile. The run was stopped.

The second attempt added one M3 track at the centre of each stop pin off the grid (3,448 tracks) and no other
pattern. The clock pins were then reached, and pin access stopped on two M4 pins at the row's ends, which lie
half an M4 pitch off the row's tracks because the stops sit 2.7 um above the die's edge::

   [ERROR DRT-0073] No access point for stop0/scan_in[0] (mesh_stop).
   [ERROR DRT-0073] No access point for stop7/east_in_credit[0] (mesh_stop).

The third attempt gives every stop pin that the row routes to, and that lies off its layer's grid, a track of its
own (3,448 on M3, 306 on M4). Pin access then slowed down badly: the instances came to over 1,000 access patterns
in 35 minutes, where the first attempt had 156 in 7 minutes, because the single tracks differ under every cell
beside them. The vertical tracks cross the channels under every cell there. The run was stopped.

The fourth attempt kept single tracks only under the odd stops' clock pins, whose trunk wire has double
spacing, and under the off-grid M4 pins at the row's two ends (306), which run over the stops and the end
channels only. Pin access took its usual 7 minutes and reached those pins, and stopped on the odd stops'
``local_discards[0]``. The fifth gave a track to every off-grid clock or control pin as well (172 on M3), and
then stopped on ``stop7/local_in_flit[0]``, a flit pin. Which off-grid pins the router can reach depends on what
lies beside them in the channel (the supply via stacks under the M7 straps among others), so no choice of pins
short of all of them is safe, and all of them is too slow.

Trial: the stop on the row's tracks
-----------------------------------

At the end of the session the stop was placed again in a build folder of its own, with two settings given on
the command line and not committed: its width rounded to a whole number of 1.728 um steps (160.704 um, 53.99% at
the floorplan) and its M4 and M6 tracks offset by 0 and 4 nm, so that they meet the row's where the row places
the stop, 2.7 um up. The row was then built on that stop's views after its clock tree, with no track added.

Pin access then passed in 257 s, with no pin left without access, so the alignment is the fix for it. Global
routing did not converge. After 30 extra iterations some 20,000 tiles still overflowed, most of them over the
stops, where only M7 is free, and along the channels:

.. list-table::
   :header-rows: 1

   * - tiles
     - horizontal, overflowed tiles
     - vertical, overflowed tiles
   * - north channel
     - 956
     - 7
   * - over the stops
     - 8,095
     - 9,705
   * - south channel
     - 949
     - 288

The nets on the overflowed tiles are mostly the link flits between the stops' pins, the boundary stages and the
row's pins, and the clock nets of the register taps. The channels were sized for the cells they hold, at 60% use
of their rows, and a 2.2 um channel has about 150 horizontal tracks on M2, M4 and M6 for every net that runs
along it. Global placement already reported 88% of its tiles over capacity on the placed row of this run.

What is open
------------

Two things stand between the row and a routed database. First, the stop's outline must put its pins on the row's
tracks: a width of a whole number of 1.728 um steps and horizontal tracks that meet the row's at the height where
it is placed. The trial shows that this is enough for pin access. Second, the north and south channels must be
sized for their wiring as well as their cells, within the 10 um that the specification allows, and the boundary
stages placed under the pins they serve. Both need a new stop run from its floorplan and then this one. Until
then the row has no global route, no detailed route, no GDS and no sign-off run, and the row's figures above
rest on placement estimates.
