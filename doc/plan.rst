Plan of the mesh row
====================

Quabbin-MS is one row of the 8x8 on-die mesh of a 64-core server processor. The row holds eight mesh stops in
a line, each stop's east edge against the next one's west edge, and the row's own logic in narrow channels
around them. It lies in a long strip between the core tiles to the north and the last-level cache slices to the
south. Every stop connects the caching agent of its tile (the local port) to the mesh and passes traffic between
its four neighbours. The row's throttle hub watches every stop's starvation flag and slows local injection at
the other stops while one of them starves.

We build the row in ASAP7 (asap7sc7p5t, 0.27 um rows) for 1.1 GHz, with OpenROAD-flow-scripts and our own Tcl
for the floorplan, power grid, clock tree and repair. There are no memory macros, so every buffer is made of
flip-flops. What is seen at the ports and registers is specified in *Interface of the mesh row and the mesh
stop*. Figures marked "planned" here are estimates that no run has measured yet.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - top module
     - contents
     - planned size
   * - ``mesh_stop``
     - ``mesh_stop``
     - one stop, hardened once and placed eight times
     - 26,000 cells
   * - ``mesh_row``
     - ``mesh_row``
     - ``stop0`` to ``stop7`` from west to east, and the row's own logic
     - 13,000 cells of its own, 221,000 in all

.. list-table:: Modes and clocks
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clock at every stop's ``clk``
     - period
   * - ``func``
     - 0
     - 0
     - ``mesh_clk``
     - 909 ps (1.1 GHz)
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - 10 ns (100 MHz)

The row has two clock pins and a clock multiplexer. A stop has a single clock pin, ``clk``, which carries
whichever clock the multiplexer selects. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
5% on-chip variation and an uncertainty of 27 ps for setup and 8 ps for hold.

The stop
--------

A stop has five ports (north, south, east, west and local). Each port has an inbound and an outbound channel
carrying 144-bit flits on two virtual channels, and each channel returns a credit per virtual channel and a
``ready`` bit to its sender.

.. list-table:: Units of a stop
   :header-rows: 1

   * - unit
     - function
   * - ingress banks
     - one bank per input port with E entries, each holding flit, channel and route. One entry is reserved for
       each channel and E - 2 are shared. Arrival order is kept per channel.
   * - route compute
     - dimension order (X first, then Y, then local) at the write into the bank. In the cycle after a
       configuration write, every stored route is computed again.
   * - switch allocator
     - separable and input first. Each input chooses by round-robin between those of its two channel heads that
       can leave, then each output grants one of the inputs that chose it, also by round-robin.
   * - crossbar
     - 5x5 without U-turns, a 4:1 one-hot multiplexer of 144 bits for each output
   * - egress queues
     - two entries per output, one for each channel, with the credit counters and ``ready`` of the outbound link.
       The local output is built the same way.
   * - starvation monitor
     - one wait count for each channel of the local bank. ``starve_flag`` is a register holding the OR of
       "count at or over the threshold and at least 1" over both channels.
   * - throttle
     - registers ``throttle``. While it is high and the stop's own flag is low, local injection is allowed in the
       last R of every 16 cycles, the window starting when the register rises.
   * - configuration
     - consumes configuration packets addressed to the stop by hop count, and holds ``coord_x``, ``coord_y``,
       ``threshold``, ``ratio`` (1 to 15) and ``configured``
   * - discard counter
     - ``local_discards``, counting discarded data flits up to 255

The pipeline has three stages. Take a flit that enters by the north port and leaves by the south port:

.. list-table:: Uncontended pass through a stop
   :header-rows: 1

   * - cycle
     - stage
     - what happens
   * - 0
     - ingress
     - ``north_in_valid`` is high. The flit is written into the north bank at the end of the cycle, with the
       route computed from its header.
   * - 1
     - allocation and traversal
     - the north input chooses the flit, the south output grants it, and it crosses the crossbar into the south
       egress entry of its channel. It leaves the bank, so the north credit register is set.
   * - 2
     - egress
     - the egress entry drives ``south_out_valid`` as soon as the receiver has room on that channel and
       ``ready`` is high. ``north_in_credit`` shows the returned credit.

An egress entry counts as free when it is empty or when its flit leaves in the same cycle, so one channel can
stream one flit per cycle. A stop adds two cycles to an uncontended flit. If placed timing ever needs allocation
and traversal split into two stages, the pass-through becomes 5 cycles in the row and the abutted round trip 4.
Both would still meet the limits, but the interface changes, so such a split gets the same review as the plan.

The row
-------

.. list-table:: Units of the row
   :header-rows: 1

   * - unit
     - module
     - copies
     - function
   * - stops
     - ``mesh_stop``
     - 8
     - ``stop0`` at the west end to ``stop7`` at the east end
   * - clock multiplexer
     - ``clock_mux``
     - 1
     - ``mesh_clk`` or ``scan_clk`` by the static pin ``scan_mode``, at the clock entry
   * - reset synchronizer
     - ``reset_sync``
     - 1
     - two ordinary flops on both edges of ``rst_n``
   * - reset control
     - ``reset_control``
     - 1
     - stretches the internal reset and drives one registered copy to each stop and one to the row's own logic
   * - throttle hub
     - ``throttle_hub``
     - 1
     - for each stop, registers the OR of the other seven flags onto that stop's ``throttle``
   * - boundary stages
     - ``link_stage``
     - 16
     - one register stage on each direction of each north and south link, credits and ``ready`` included
   * - row-end stages
     - ``link_stage``
     - 2
     - one register stage each way on the west link of stop 0 and the east link of stop 7
   * - local port buffers
     - buffer cells
     - 2,448
     - one buffer on each local port signal between the stop and the row's pin. These are the buffers that the
       flow places on every row port, so the RTL joins the local pins straight to the stops.

The link stages hold most of the row's flops, 18 stages of 298 bits each, about 5,390 flops with the hub and the
reset registers.

Sizing
------

The number of ingress entries per port, ``INGRESS_ENTRIES`` (E) in the design package, moves the size most. It
is planned at 4 and may be set from 3 to 5. Every step of E adds or removes one entry in each of the five banks,
about 750 flops per stop and some 7% of its cell area. At the first synthesis we count the cells and set E to the
value in that range that comes nearest the estimates. If the count is still off, we correct the planned size in
the documents and pad or cut nothing.

.. list-table:: Ingress size
   :header-rows: 1

   * - 
     - E
     - cells per stop
     - flops per stop
     - row's own cells
     - stop cell area after scan and taps
   * - planned
     - 4
     - 26,000
     - 4,410
     - 13,000
     - about 4,400 um2
   * - first synthesis (runs stop-1 and row-1)
     - 4
     - 15,764
     - 4,856
     - 10,992
     - 2,537 um2 before scan
   * - chosen, final stop RTL (run stop-3)
     - 5
     - 18,345
     - 5,800
     - 10,992
     - 3,467 um2

Even at E = 5 a stop comes to about 70% of the planned 26,000 cells, so we chose E = 5, the value nearest the
estimate, and corrected the planned size to the measured one: about 18,300 cells per stop at synthesis and
about 11,000 of the row's own. Flops are 5,800 of a stop's cells, because every entry holds a whole flit and the
datapath around them is mostly multiplexers. The row's own cells grow to about 18,900 in placement, because every
DFFHQN flop takes an inverter and every switching row port a buffer. The specification's cell ceilings (52,000
for a stop, 26,000 for the row) are twice the estimates, and sign-off reads them as planned sizes, so its size
check allows 1.5 times those figures. Our own comparison is against the estimates above.

Every allowed E meets the link rate, because the abutted round trip is 3 cycles and the north and south round
trip 7 (see Latencies). At E = 3 a single channel alone streams two flits in three cycles on an abutted link,
and both channels together stream one per cycle.

Floorplan
---------

Stop outline
~~~~~~~~~~~~

The crossbar and banks are bound by wiring, so the stop starts at 54% utilization. Starting means after the scan
flops are swapped in and the taps placed, because the scan swap adds about 0.073 um2 for every flop. With that
cell area A, a 4:1 outline is the square root of A / (0.54 x 4) high and four times that wide.

.. list-table:: Stop outline at E = 5 (run stop-5)
   :header-rows: 1

   * - item
     - value
   * - cell area from synthesis
     - 3,022.6 um2
   * - scan swap, 5,800 flops at 0.073 um2
     - 422.8 um2
   * - taps
     - about 21.6 um2
   * - A
     - 3,467 um2
   * - core area, A / 0.54
     - 6,420 um2
   * - height, sqrt(A / (0.54 x 4))
     - 40.0 um, rounded to 148 rows of 0.27 um
   * - width, four times the height in whole 1.728 um columns
     - 160.704 um (93 columns)
   * - die
     - 160.704 x 40.500 um, one empty row above and below the core

The die keeps one empty row above and below the core, because pdngen cannot put a via on a rail that lies on the
die edge. Sized on the area before the scan swap, the same stop would place at 59%. The outline is recomputed from the
synthesized area, so it follows the measured size. The width is rounded to 1.728 um, the least common multiple
of the site (0.054 um) and the M3, M5 and M7 pitches, so that the abutted stops keep their pins on the row's
tracks (see Row outline).

Stop pins
~~~~~~~~~

.. list-table:: Pin sides of ``mesh_stop``
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``north_*``, ``clk``, ``rst_n``, ``scan_en``, ``starve_flag``, ``throttle``
     - 303
   * - south, west half
     - ``south_*``
     - 298
   * - south, east half
     - ``local_*`` and ``local_discards``
     - 306
   * - west
     - ``west_*``, ``scan_in[7:0]``
     - 306
   * - east
     - ``east_*``, ``scan_out[7:0]``
     - 306

A link port has 298 pins (149 each way: valid, channel, 144 flit bits, two credits and ``ready``). Pins on the
short edges use M4, because the M6 straps run to those edges. The 306 pins of a 40.5 um edge come to one every
0.13 um, about every third M4 track. Pins on the long edges use M3, each a stub of 0.24 um from the die's edge.

The outermost rails are VSS, 0.27 um inside the north and south edges, and where a VSS strap on M5 crosses
one, the grid's M2-to-M5 stack leaves an M3 pad of 90 by 34 nm whose near edge lies 13 nm beyond the end of a
pin on its track or on the two beside it. Pin and pad are both fixed shapes: the detailed router neither
reports nor mends the gap, and the flow's deck, which sign-off runs, does not measure it either, since the
pin's end is an edge shorter than 36 nm; the project's own deck, which sign-off runs beside it, does (see
Verification). Once the grid is built, ``flow/mesh_stop/pin_clearance.tcl``
moves every M3 pin that, taken 0.1 um further into the die for its wire, comes nearer to a grid shape than
M3's spacing of 18 nm, to the nearest track that is clear of the grid and three tracks or more from every other
pin on that edge (29 of 907 pins, by at most 0.072 um, in run stop-10). The floorplan check fails on any pin
still too close (seen failing on release 1.1's placed stop: 32 pins with their reach, 29 of them 13 nm from a pad without it).

The east and west edges are built in level pairs, so that stops abut without a flip. Each east pin has the same
y as its partner on the west edge:

.. list-table:: Level pairs for abutment
   :header-rows: 1

   * - east pin
     - level with
   * - ``east_out_valid``, ``east_out_vc``, ``east_out_flit[i]``, ``east_out_credit[v]``, ``east_out_ready``
     - ``west_in_valid``, ``west_in_vc``, ``west_in_flit[i]``, ``west_in_credit[v]``, ``west_in_ready``
   * - ``east_in_valid``, ``east_in_vc``, ``east_in_flit[i]``, ``east_in_credit[v]``, ``east_in_ready``
     - ``west_out_valid``, ``west_out_vc``, ``west_out_flit[i]``, ``west_out_credit[v]``, ``west_out_ready``
   * - ``scan_out[k]``
     - ``scan_in[k]``

Stop n's ``east_out_flit[i]`` therefore lands on stop n+1's ``west_in_flit[i]``, and the credits and ``ready``
of the same link land in the other direction.

The router leaves these nets without a wire, since their pins touch, and an extraction then writes no parasitics
for them. Before the row's final report, ``flow/mesh_row/abutment_wires.tcl`` gives each such net one straight
M4 wire of the default width from the centre of one pin to the centre of the other, which lies wholly on the two
pins' own metal (2,142 nets), and it fails on any such net whose pins do not touch on one line.

Inside the stop, each unit is placed by the edge its port uses. The west bank and egress entries sit at the west
end and the east ones at the east end, the north ones under the north edge, and the south and local ones over
the south edge, each in its own half. The allocator and crossbar take the middle, and each output multiplexer is
placed next to its egress entries. Signals use M1 to M6, and the supply pins are M6 straps.

Row outline
~~~~~~~~~~~

The row is one stop high plus a plain channel on each side, none wider than 10 um.

.. list-table:: Row outline (run row-4)
   :header-rows: 1

   * - item
     - value
   * - eight stops, 8 x 160.704 um
     - 1,285.632 um
   * - end channels, 2 x 5.184 um
     - 10.368 um
   * - row length
     - 1,296.000 um
   * - height, north channel, stop and south channel, each from the die's edge
     - 8.640 + 40.500 + 8.640 = 57.780 um
   * - longest hub wire, stop 0 or 7 to the centre
     - about 650 um

The stop sits 8.64 um above the die's south edge. That is the least height that is a whole number of rows
(0.27 um) and of the M4 and M6 pitches (0.048 and 0.064 um), which carry the stop's east and west pins, so the
stop's horizontal tracks continue the row's. Its x is a whole number of 1.728 um columns, like its width, so the
vertical tracks line up as well, and every stop pin lies on a row track. The floorplan script stops with an error
if one does not. In run row-3 the stop (160.650 um wide, 2.7 um up) had pins between the row's tracks, and the
router found no access point for them.

The north and south channels are each one such step, 8.64 um from the die's edge. Their cells need far less. The
outline script sizes each channel from the cells' area in the netlist, 0.073 um2 for each flop's scan swap, one
buffer for each port on that side and 20% more for the tree, repair and taps, which at 60% use of the rows comes
to about 2.2 um. At that size (a trial after run row-3) the placer spread the stages along the row, away from
the pins they join, and global routing overflowed in about 20,000 tiles, because all horizontal wiring of the row
must run in the channels (the stops block M1 to M6). At 8.64 um the cells fill about 15% of the rows, and each
stage sits between its row pin and its stop pin. The ends are rounded to 1.728 um. The row on the VSS rail along
the stops' edge is removed. The grid can put no via stack on that rail without landing on the stops' pins, so
cells in that row would draw their ground current along 1.3 mm of M1 and M2 from the end channels.

Only M7 can carry a wire across a stop, since the stops block M1 to M6. About 27 nets must cross from the north
channel to the south one: the south stages' clock taps, their reset and scan enable buffers, and links of the
row's own scan chains. OpenROAD's global router blocks the layer just above a block's top obstruction whenever
that layer is the highest routing layer, so with M7 on top it counted no M7 over the stops (run row-4), and the
crossings overflowed by one on every tile of a stop's height. With extra iterations it moved some of them round
the row's ends (one south stage's clock tap came to 100 fF and 360 ps), and without them their guides lay on M3
over the stops, where the detailed router left shorts on the stops' M6. The row's global route therefore runs up
to M8 with all of M8's capacity taken away, which leaves M7 open over the stops, and sets the top layer back to
M7 for detailed routing (``flow/mesh_row/global_route_setup.tcl`` and ``global_route_done.tcl``). With the
flow's usual extra iterations, a trial on the clock tree of run row-4 then routed with no overflow and every
crossing on M7.

Row pins sit 0.192 um deep at the die's north and south edges, and the outer rails of the channels 0.27 um inside
those edges. Under each M7 strap the grid drops a via stack onto every rail, with pads on M3 to M6. A pin over
such a stack is 0.06 um from its pad, too close for the via and jog its wire would need to pass it, and in run
row-4 that gave 220 of the last 287 routing markers. Once the grid is built, ``flow/mesh_row/pin_clearance.tcl``
moves every north or south pin that lies over or within one pitch of such a pad to the nearest free track of
its layer (1,747 of 7,221 pins, by at most 0.36 um), and its wire jogs lower in the channel. It then fails on any
pin still too close (seen failing on the floorplan of run row-4: 1,747 pins).

.. list-table:: Placement in the channels
   :header-rows: 1

   * - channel
     - contents
   * - north
     - the north boundary stages, each right over its stop's north pins. The hub, the clock multiplexer and the
       reset synchronizer and stretch at the row's centre, by the clock and reset pins. One reset copy over each
       stop's ``rst_n`` pin. The clock trunk, and the flag and throttle wires on M6.
   * - south
     - the south boundary stages under each stop's south pins, and the local port buffers under its local pins
   * - west and east ends
     - the row-end stages, and taps that our own script places, because the stock tap script skips rows under
       14 um beside a macro

A stop's boundary stage is 298 scan flops, about 110 um2, and with its port buffers and repeaters the north
channel over a stop (160.7 um by 8.4 um of rows) is about 15% full.

.. list-table:: Pin sides of ``mesh_row``
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``north_*`` over each stop, and ``mesh_clk``, ``scan_clk``, ``scan_mode``, ``scan_en`` and ``rst_n`` at
       the middle
   * - south
     - ``south_*`` and ``local_*`` (``local_discards`` included) under each stop, in the same halves as the
       stop's pins
   * - west
     - ``west_*``, ``scan_in[11:0]``
   * - east
     - ``east_*``, ``scan_out[11:0]``, each level with its west partner

Row signals may use M7. M8 and M9 carry only power.

The stops' abstract obstructs M1 to M6 but says nothing of V6, so the router may drop a V6 via from an M7 track
that runs over a stop's edge. In run row-7 it did so twice at stop 7's east edge, and the vias' M6 pads shorted
the stop's supply straps, which run to its edges. Once the grid is built, ``flow/mesh_row/stop_edges.tcl``
obstructs V6 over every stop and 0.2 um around it, which keeps any V6 pad and its spacing outside the stops and
leaves M7 open for the crossings. The row's floorplan check reads every routed row net and fails on any M6 wire
or V6 pad inside a stop (seen failing on run row-7's database: the two nets of the shorts).

The routing ECO on the routed row (``flow/mesh_row/route_eco.tcl``) legalizes its hold cells where the channels
have room, which in the 5.2 um end channels can be 10 to 15 um from the pin they serve. Its incremental global
route then took such nets up to M7 in the gcell column on a stop's edge, which lies partly over the stop where
M7 is open, and down again by the cell. In run signoff-6 four links from stop 7's ``east_out_flit`` pins were
guided so, and every detailed route of the ECO left the same 12 shorts on M4 to M6 and V6 inside the stop's
edge. The ECO therefore puts routing obstructions on M5 to M7 over the gcell columns on each stop's east and west
edges for its own global and detailed routing, and takes them off before it writes its database, so that such a
net leaves its pin on M4 and turns in the next column. A region adjustment of those layers left the guides as
they were. With the obstructions, the same repairs on the same row routed clean in one session (run signoff-7).

The outline at RTL freeze is a goal of sign-off for both levels. The stop may cover at most 6,509 um2, its
160.704 x 40.500 um outline. The row may cover at most 78,991 um2, which is eight such stops in a line with a
10 um channel on every side, (8 x 160.704 + 20) x (40.5 + 20) um. The row's own outline of 1,296.000 x
57.780 um is 74,883 um2.

Clocking
--------

The clock multiplexer sits at the clock entry in the middle of the north channel, and its output is the root of
our own H-tree (``flow/mesh_row/clock_trunk.tcl``). The trunk is built of BUFx12 (LVT, like the stop's own tree)
in the north channel rows. It splits into two, four and eight taps of equal length and ends at the eight stop
clock pins, each in the middle of its stop's north edge.

.. list-table:: Trunk taps, x from the row's west edge (run row-4)
   :header-rows: 1

   * - level
     - x (um)
   * - root, next to the multiplexer
     - 648
   * - two taps
     - 326, 969
   * - four taps
     - 165, 487, 808, 1,130
   * - eight stop pins
     - 85.5 + 160.704 n for stop n

Every path from the root to a stop pin is seven segments of 80.4 um (562 um) through seven buffers, so the stop
pins are clocked within 3.0 ps of each other at SS and 2.4 ps at FF (run row-4, placement estimates). Inside a
stop, the stock tree builder serves the stop's registers from its pin.

Each stop pin has a BUFx12 of its own beside it (``clock_leaf_N``). Without it the pins hung on the leaf nets,
whose branches each reach two stops 80 um apart, and on the extracted row of run row-7 they saw 63 to 93 ps of
slew at SS and 52 to 86 ps at FF. The stop's timing views are written with a sharp edge at the pin, so in place
each stop's own tree saw a slower edge than its view assumes, and a different one in each stop.

The row's own registers hang from 22 taps: over each stop, one for the boundary stages behind their clock gates
and one for the ungated registers (valid, credit, ``ready``, the reset copy), at stops 0 and 7 one of each for
the row-end stages, and two for the hub, the multiplexer and the reset synchronizer in the centre region, so
that the hub's flag registers are not a minority of a stop's tap. The tree builder builds only below these taps. Ahead of each tap, a chain of LVT delay
buffers brings its registers to the arrival at its stop's pin plus the stop's own insertion delay, which is read
from the stop's timing view (233 ps at SS, 138 ps at FF for the routed stop of run stop-5). The chains are sized
at SS from the measured arrivals, and each tap's buffer drive is then trimmed against the worse corner. In run
row-4 every tap's mean lies within 4.0 ps of its target at SS and 3.7 ps at FF.

Those estimates do not hold once the row is routed: on the extracted row of run row-7 the ungated taps stood 11 to
25 ps before their targets at SS and the gated ones from 27 ps before to 12 ps after. The routing ECO
(``flow/mesh_row/route_eco.tcl``) therefore measures every tap on the extracted row and adds or takes off whole
delay buffers, one of which moves a tap by about 24 ps at SS and 14 ps at FF, to the count that leaves the
smaller offset in the worse corner. It then repairs hold and setup against the new arrivals.

The trunk nets carry a non-default rule of double spacing at the layer's own width, since a double width is no
legal wire on ASAP7 (run row-5: 60 router markers and 96 width and bend errors in the deck). Every clock net is
routed on M4 to M7 (``MIN_CLK_ROUTING_LAYER``), whose resistance per um is close to the M5 figure that the tree's
estimate uses. In run row-5 the clock nets could take M2 and M3, the trunk ran up to 40 um on M2, and the stop
pins came 36 ps later at FF than the estimate on M5 had them, so the row's registers stood early against the
stops after routing.

The lockup latches at the ends of the row's own chains pass their bit while the clock is low, so the falling
edge is the one that counts at them, and a delay chain delays it more than the rising edge that the taps are
balanced on. Each latch therefore has a tap buffer of its own beside the tap that it sat on, and a delay chain
sized so that its falling edge lands on that tap's target in the worse corner. In run row-5, on the tree of the
stop 7 tap, the chain 8 latch took its falling edge 85 ps after the port registers' mean at SS.

Neighbouring stops always sit on different taps, and stops 3 and 4 share only the root. With 5% variation on
both unshared branches, each about 560 ps at SS, two neighbours can differ by about 56 ps for setup at SS and
36 ps for hold at FF. The port budgets and the scan lockup latches allow for both, and our clock report holds
every abutted link and every path between a stop and the row to those two figures.

Reset
-----

All resets in the design are synchronous, because ASAP7's scan flops have no asynchronous reset. Even the
synchronizer samples ``rst_n`` with ordinary flops. What a reset of the row alone does at its ports is given in
the interface specification, section Resets.

.. list-table:: Reset path
   :header-rows: 1

   * - step
     - place
     - function
   * - ``rst_n`` pin
     - middle of the row's north edge
     - active low, may be asserted asynchronously
   * - synchronizer
     - next to the pin
     - two ordinary flops on both edges, with no asynchronous clear
   * - stretch
     - row's centre
     - holds the internal reset until the synchronized ``rst_n`` has been high for 16 cycles
   * - registered copies
     - one over each stop's ``rst_n`` pin, one for the row's own logic
     - loaded from one term, so all copies release on the same edge

The pin must stay low for at least 3 mesh clock cycles with the clock running. Such a pulse is sampled low on at
least two edges, so it is never lost even when the first sample goes metastable. The stretch is longer than the
``ready`` round trip of any link (7 cycles on a north or south link), so a flit sent before a short reset never
enters a bank after it. The interface requires the same 16 cycles of every partner's reset. The copies reach the
end stops over up to 730 um of wire in one cycle, as the hub's wires do.

Scan
----

Every flop is scanned. Each stop has eight chains, from ``scan_in[k]`` on its west edge to ``scan_out[k]`` on its
east edge, and each chain ends in a lockup latch. The latch is open while ``clk`` is low, so the last bit leaves
the stop half a period after the edge. That gives the next stop's first flop half a period of hold margin
against the 36 ps between the two branches.

Abutment joins chain k of every stop into row chain k. The row's own flops form four more chains, so the row has
``scan_in[11:0]`` and ``scan_out[11:0]``.

.. list-table:: Scan chains (runs stop-3 and row-2)
   :header-rows: 1

   * - chains
     - path
     - length
   * - 0 to 7
     - through all eight stops
     - 5,800 flops (725 and a lockup latch in each stop)
   * - 8 to 11
     - through the row's own flops
     - 1,346 to 1,347 flops and a lockup latch

Chains are stitched by location after global placement, before any clock tree exists. Each stop's flops are
split into eight horizontal bands of equal count, and each band is chained west to east. Once the stop's tree is
built, each chain is reordered leaf by leaf: the same flops in the same chain, but grouped by the clock leaf that
drives them, the leaves in order from west to east. A link between two flops on one leaf sees almost no skew,
while one between leaves sees up to the tree's spread (about 34 ps at FF), more than a scan flop's clock-to-output
less its SI hold. Before the reordering 517 of the 5,792 links in a stop shared a leaf and hold repair buffered
nearly every link; after it 4,534 do (run stop-4).

Shift time is set by the longest chain, about 58 us per load at 100 MHz. Synthesis adds no clock gates of its
own: Yosys's clock gate pass ties the test enable low, which would stop those registers in ``shift``, so every
gate is written in the RTL. Clock gates are the kit's ICG cells
behind a wrapper, with ``scan_en`` as their test enable, so every gated flop shifts. Only flit and channel bits
sit behind clock gates, opened by their write enables. Valid, credit and ``ready`` flops load every cycle, and an
egress entry's valid clears when its flit leaves, so nothing is presented twice.

Power
-----

Supply enters only through VDD and VSS bumps on the package's 50 um grid. We need one bump row along the row's
centre line (y = 28.890 um in the outline of run row-4) at x = 25 + 50 i um from the row's west edge, with VDD on
even i and VSS on odd i. Over 1,296 um that is i = 0 to 25, 13 VDD and 13 VSS sites, about 3.2 over each stop.
Sign-off feeds the grid at those sites alone (``flow/mesh_row/power_sources.toml``, written from the floorplan),
with one source point on each M9 strap under a bump's 10 um pad.
The end spans, fed by one bump of a rail, are the weak part of this grid. Our per-instance IR script, on the
placed row of run row-3 with the routed stop of run stop-4, found 1.98% at worst at 1.25 times power-virus power
(stop0, VSS). The routed row has not been run yet.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - use
   * - M9
     - vertical
     - straps under the bumps: three of 1.6 um, 2.6 um apart, over the 10 um centred on each bump, since the
       deck allows M9 no wider than 2 um (run row-5's single 10 um straps broke that rule 24 times) and straps of
       1 um or more need 1 um of spacing. Each strap under a bump is one of sign-off's source points
   * - M8
     - horizontal
     - wide straps along the whole row, since the current flows mostly in x, up to 50 um from the nearest bump
       of its net
   * - M7
     - vertical
     - straps over the stops that land on the stops' M6 supply pins, and on the channels' grid. The via stacks
       from the channels' M2 rails up to M7, like the M6 to M7 vias over the stops, are drawn at a cut pitch of
       0.078 um: at pdngen's default the V6 cuts stand under the deck's 45 nm spacing (run row-5: 55,897 markers).
       They have two columns of cuts, not the seven that fill a strap, so that each pad on M3 and M5 closes about
       4 vertical tracks instead of 14 (run row-7 left 12 spacing markers between signal wires and those pads)
   * - M6, M5
     - horizontal, vertical
     - a stop's own straps, carrying current down to the rows. Their pitch over the crossbar is set from the
       stop's drop budget and the tracks that the five buses need (to be measured at the first power run).
       Each M5 strap is centred on an M3 track, its VDD strap six M3 pitches after its VSS one, so that the
       M3 pads of the M2-to-M5 stacks (90 nm wide) cover their own track and the two beside it and a wire on
       the next track keeps 18 nm from them
   * - M1, M2
     - horizontal
     - cell rails, in the stops and in the channels. In the channels pdngen joins the two by one via array the
       length of the rail, up to 36,000 cuts, which the detailed router loads whole into every worker that
       touches it. ``flow/mesh_row/rail_vias.tcl`` cuts each array into pieces of at most 128 cuts on the same
       positions

The limit is 3% per rail at 1.25 times power-virus power. Static drop scales with current, so the limit at the
power-virus power itself is 3% / 1.25 = 2.4%, which we share between the two levels.

.. list-table:: Drop budget per rail
   :header-rows: 1

   * - share
     - at power-virus power
     - at 1.25 times that power
   * - inside a stop
     - 1.0%
     - 1.25%
   * - row grid, bumps to a stop's pins
     - 1.4%
     - 1.75%
   * - sum
     - 2.4%
     - 3.0%

Sign-off holds each level to its share at its own power-virus power. Since the drops add, our own script also
takes each of the eight stop instances, scales the stop's map to 1.25 times that instance's own power-virus
activity, adds the row's drop at that instance's pins at the same scale, and holds the sum to 3%.

Budgets
-------

A path between two registers on the mesh clock has 909 - 27 = 882 ps. A stop budget of b ps on a port is the time
outside the stop, so the stop keeps 882 - b ps between that port and its register. Minimum delays are 0 ps
except where noted. The derivations use about 100 ps for a flop's clock-to-output and 30 ps for its setup at SS.

.. list-table:: Port budgets of ``mesh_stop`` in ``func``
   :header-rows: 1

   * - ports
     - input (ps)
     - output (ps)
     - kept inside (ps)
   * - ``east_*``, ``west_*`` (flits)
     - 470
     - 470
     - 412
   * - ``P_out_credit``, ``P_out_ready`` of every mesh port
     - 200
     - 
     - 682
   * - ``east_in_credit``, ``east_in_ready``, ``west_in_credit``, ``west_in_ready``
     - 
     - 740
     - 142
   * - ``north_*``, ``south_*`` (the rest)
     - 300
     - 300
     - 582
   * - ``local_*``
     - 350
     - 350
     - 532
   * - ``starve_flag``, ``throttle``
     - 650
     - 650
     - 232
   * - ``rst_n``
     - 300
     - 
     - 582
   * - ``scan_in``, ``scan_out``
     - 640
     - 300
     - 242, 582

East and west
   An abutted path runs from a register in stop n straight onto stop n+1's pins and into a register there. The
   two stops hang from different taps, so up to 56 ps of skew comes off the 882 ps. The two inside parts must fit
   in 882 - 56 = 826 ps, so the two budgets must add up to at least 882 + 56 = 938 ps. We split it evenly at
   470 ps, which leaves each stop 412 ps, 824 ps together, with 2 ps to spare. For hold, the same pair of taps
   can differ by 36 ps at FF. The receiving stop carries that margin itself, with a minimum input delay of
   -36 ps on its east and west inputs, so nothing is taken from the sender's clock-to-output.

North and south
   The boundary stage sits in the channel right over or under the pins, less than 10 um away. Outside the stop
   there is one flop's clock-to-output or setup, a few um of wire and at most 56 ps of skew, about 170 ps in
   all. A budget of 300 ps keeps some 130 ps of margin in the row and leaves the stop 582 ps, which the inbound
   side needs for route compute and the bank write.

Credits and ready
   A sender acts on the ``ready`` and credits it receives in the same cycle: ``ready`` masks the send
   (``P_out_valid``), and both feed the credit counters. Both come straight from a register on the far side, the
   next stop's or a boundary stage's. We give the far side 142 ps from its clock edge to the pin (an output budget
   of 740 ps on ``east_in_*`` and ``west_in_*`` credits and ``ready``), and the receiving input 200 ps, which add
   to 940 ps, over the 938 ps that an abutted path needs. The ``ready`` to ``P_out_valid`` path then fits:
   200 + 470 ps of budgets leave 212 ps for a gate and two wires. Allocation reads ``ready`` only through a
   register, apart from the last gate of each grant (see the interface specification, Egress), so no long path
   starts at these pins.

Local
   The row's local pins have 320 ps outside the row. The port buffer and the wire across the south channel add
   about 30 ps, so the stop's budget was set at 350 ps each way (see below for the skew it left out). ``local_out_ready`` reaches ``local_out_valid`` through
   the send mask in the same cycle, which leaves 882 - 700 = 182 ps inside the stop, and at the row 882 - 640 =
   242 ps for the two port buffers and the stop.

   Weakness found at layout (runs row-5 and row-6): the stop's minimum input delay of 0 ps on its local inputs
   leaves nothing for the variation between the row's clock and the stop's. The row's budgets count from a
   register at the mean clock arrival, a branch of the trunk that shares nothing with the stop's clock pin after
   the root, so 5% variation on both branches (about 400 ps and 265 ps at FF) costs some 30 ps of hold at the
   stop's local pins. The row cannot pad those paths: its one buffer and wire feed both the stop's shortest
   and its longest paths from a pin, and the delay that hold needs at FF breaks setup on the long ones at SS.
   Global routing's repair in run row-6 left 17 ps of hold at FF for want of setup room. The stop now keeps a
   minimum input delay of -36 ps on its local inputs, as on its east and west ones, so that it pads only its
   short paths (run stop-7).

   The same variation costs setup as well. The budget's reference register sits 557 ps down the row's tree
   at SS (sign-off's mean arrival in run row-7), and the timer gives a port path no common-path credit against
   it, so its late arrival (5% more) launches the data while the stop's pin takes its early one (5% less). Global
   routing's estimate in run row-7 put the local inputs 31.8 ps short for that reason, and our flat timing of
   the routed row read -1.9 ps on three of them, so the local window is narrow at both ends.

   The design review of this weakness (rows 20 to 22) found the cause inside the stop: its hold padding stands
   ahead of the fanout, so the long path to the ingress clock gates' enable carries 63 ps at SS that only the
   registers' short paths need. The fix keeps the -36 ps minimum and puts the padding on the branches to the
   registers, which gives back about 60 ps at SS. The stop's local input budget then counts the row-to-stop
   skew as the link budgets do. The row delivers its local inputs at about 382 ps (320 outside, 20 for the port
   buffer and wire, and about 41 ps of skew that nothing credits), so the stop takes about 395 ps on the inputs
   that end at a register or clock gate, 487 ps inside. The ``local_out_ready`` to ``local_out_valid``
   feedthrough keeps 350 ps each way. A register at each local pin was rejected (row 22).

   The stop carries the fix as a local round after its timing ECO, on the routed stop: its sign-off modes read
   the window (``constraints/mesh_stop/local_window.sdc``), and the round takes the hold padding off the
   stretch from each local pin that misses it to its first fanout, moves that pin's port buffer to the pin,
   and pads the short branches past the fanout. The header bits of the local flit, ``local_in_flit[143:134]``,
   keep their padding: their branches into route compute and into the banks' gated registers carry the padding
   that hold needs on their own, its buffers carry the signal from the pin, and the first build, which took it
   off, read them 37 ps short at 395 ps (design review, row 23). At 350 ps they read 8.7 ps short in flat
   timing of run row-11. They now take 395 ps with their padding in place, and the round closes them by sizing
   their paths into route compute, which nothing had sized while they met 350 ps (row 24). ``local_out_ready``
   keeps 350 ps for its feedthrough; its paths into the banks' registers read 6.6 ps short in flat timing of run
   row-11, and the row gives its eight port buffers the SLVT cell (``flow/mesh_row/local_ports.tcl``), about
   8 ps faster there.

Flag and throttle
   ``starve_flag`` runs from the stop's flag register to the hub's register at the row's centre, up to about
   730 um away, and ``throttle`` returns the same way to the stop's throttle register. On M6 with strong
   repeaters the wire takes about 400 ps at SS. The hub adds the OR of seven flags and its setup on the way in, or
   its clock-to-output on the way out, about 100 ps, and skew adds up to 56 ps. That is about 556 ps. A budget
   of 650 ps keeps some 94 ps of margin in the row and leaves the stop 232 ps for a register by the pin.

Reset
   ``rst_n`` comes from a copy register over the stop's pin. Its clock-to-output, a short wire and the skew come
   to about 170 ps. A budget of 300 ps leaves the stop 582 ps to fan the reset out to its flops.

Scan ports
   The lockup latch releases the last bit when ``clk`` falls, 455 ps after the edge, so the output side takes
   the larger share (582 ps inside) and the input side keeps 242 ps. The two budgets add to 940 ps, over the
   938 ps that an abutted path needs. In ``shift`` the 10 ns period leaves ample room, and we set 3,000 ps each
   way. The other ports keep their ``func`` budgets in ``shift``, so that their hold is checked there too.

Scan enable
   ``scan_en`` is held at 0 in ``func``. In ``shift`` it is not held at 1, because OpenSTA passes no clock edge
   through an ICG whose test enable is held at 1 and would leave every register behind a clock gate unclocked.
   It changes only while the scan clock is stopped, a full scan period clear of its rising edges, so it gets no
   budget against ``scan_clk`` and no hold check. Its wires are bounded instead: one scan period (10 ns) from
   the row's pin and 9 ns from the stop's, which leaves the row 1 ns to carry it to the farthest stop.

The row's own ports have the specification's external delays, input and output alike, with a minimum of 0 ps.
They are 500 ps on the north and south links, 320 ps on the local ports and 410 ps at the row ends.

Margins
~~~~~~~

Each level is signed off at 0 ps of slack or more. The margins lie in the constraints, on top of the 5% early
and late derates on every cell and net, so that they are counted once and in the same way at both levels.

.. list-table:: Margins at sign-off
   :header-rows: 1

   * - class
     - margin
     - reason
   * - setup, SS
     - 27 ps of clock uncertainty
     - the specification's setup uncertainty, on every path at both levels
   * - hold, FF
     - 8 ps of clock uncertainty
     - the specification's hold uncertainty, on every path at both levels
   * - flat timing
     - the same uncertainties, on the flat row
     - the stops' views carry no on-chip variation inside a stop, so flat timing is the check of the stops'
       own paths in place (in run row-7 their worst was +6.1 ps of setup and +2.4 ps of hold)
   * - slew
     - the flow repairs to 15% under the 0.32 ns limit, and the row adds a repeater at least every 80 um
     - the estimate before routing read the longest hub wire 18% low (run row-7)
   * - static IR
     - none beyond the specification's limits
     - the loads are already 1.25 times the power-virus power

The row's flow repairs hold on the scan inputs against 20 ps more than sign-off, since the views leave out the
stops' own on-chip variation and flat timing of run row-7 read those inputs 8.5 ps short at FF.

The flows' repairs keep margins of their own over these, for the gaps between a flow's timing and sign-off's.
The stop repairs hold to 10 ps, which covers the few ps by which flat timing reads hold inside a stop worse
than the stop alone. The row's routing ECO keeps 10 ps of hold and 10 ps of setup: with 5 ps each, in run
row-9, flat timing read 22 stop-to-row endpoints 2.0 ps short of hold and sign-off read one credit input 5.6 ps
worse than the flow. The stop's local round keeps 10 ps of setup on the paths it changes. It also reads the
slew limit on its own extraction, the last before sign-off, and gives the buffer that drives a net over the
limit at either corner the kit's strongest buffer of its Vt (BUFx24); the timing ECO's slew repair before it
works on the parasitics from before its own routing.

Latencies
---------

.. list-table:: Latencies in mesh clock cycles
   :header-rows: 1

   * - path
     - planned
     - limit
   * - pass-through, a row input pin to a row output pin through one stop
     - 4
     - 5
   * - starvation flag to the other stops holding local injection, shown at their ports
     - 4
     - 6
   * - credit round trip, abutted link or local port
     - 3
     - 
   * - credit round trip, north or south link
     - 7
     - 

Pass-through
   A flit at the row's ``north_in`` pin in cycle 0 is captured by the boundary stage at the end of cycle 0. It
   is written into the stop's north bank at the end of cycle 1 and into the south egress entry at the end of
   cycle 2. The stop drives it in cycle 3, the south boundary stage captures it, and it is at the row's
   ``south_out`` pin in cycle 4. A row-end pin through stop 0 or stop 7 is the same, and a local pin to a north
   or south pin is 3, since the local port has no register stage.

Throttle
   Cycle 0 is the cycle at whose end a local head's wait count reaches the threshold. The stop's flag register
   is set at the end of cycle 0, the hub's register at the end of cycle 1, and every other stop's throttle
   register at the end of cycle 2. The window starts with its 16 - R held cycles, at least one for every R
   from 1 to 15, so every other stop holds its local flit in cycle 3 and the credit it would have returned is
   missing at its local port in cycle 4.

Credit round trips
   On an abutted link a flit crosses in cycle 0, leaves the downstream bank in cycle 1, and its credit reaches
   the sender's counter at the end of cycle 2. A north or south link adds our boundary stage and the
   neighbouring row's on each way, 4 cycles, for 7. A link carries at most one flit per cycle, so it passes
   min(E, round trip) flits per round trip with both channels offered. That is 3 flits per 3 cycles on an
   abutted link and E per 7 cycles on a north or south link, with no shortfall for any allowed E. A row-end
   link takes 5 cycles with a partner that answers like a stop, and one more for each register stage the
   partner adds.

Cell mix
--------

At most 32% of the cells at each level may be SLVT, counted separately in the stop and in the row's own logic.
We synthesize with RVT cells and let timing repair use SLVT cells where it must. Our own check counts the share in
each level's final netlist.

Verification
------------

The self-checking row testbench runs in Verilator and is written from the interface specification alone, not from
the RTL. The stops are tested where they stand in the row, all eight copies. A partner model sits on every row
port (neighbouring rows, the two row ends and the eight local agents). Each partner keeps the link protocol on its
side and checks the row's side of it. The reference model is a transaction-level model of the row, a SystemVerilog
package that the testbench imports, written from the same specification. For every flit taken at a row input it
predicts the output port, channel and payload and the order within its channel, and it follows the configuration
registers, discards and discard counts.

.. list-table:: Testbench runs (selected with ``+test=NAME``)
   :header-rows: 1

   * - run
     - traffic
     - checks
   * - ``power_virus``
     - every port of every stop as fast as credits allow for 20,000 cycles, payloads toggling half their bits
     - delivery and order against the reference model, round trip and flits per round trip of every link. It
       prints ``credit_loop_shortfall`` and gives the activity for power and IR.
   * - ``latency``
     - one flit at a time through every stop, between every pair of row pins that one stop joins
     - the exact latency of each. It prints ``pass_through_cycles``.
   * - ``single``
     - single, isolated flits on every link and through every stop
     - delivery exactly once and the credit counts, on RTL and on both netlists
   * - ``random``
     - mixed traffic on both channels with random destinations and random credit stalls at the partners
     - every output against the reference model
   * - ``scan_clock``
     - traffic with ``scan_mode`` high and ``scan_en`` low, clocked by ``scan_clk`` at 10 ns
     - delivery through the clock multiplexer's other input
   * - ``blocked_channel``
     - one channel's credits withheld at a port for over 1,000 cycles
     - the other channel keeps the rate its own credits allow through the same input and output
   * - ``discard``
     - self-addressed local flits, flits misrouted by wrong coordinates, and data before configuration
     - the discard, the returned credit, ``local_discards`` up to 255, and that the flits behind pass
   * - ``config``
     - configuration packets among data, coordinate changes with flits stored, two packets consumed in one
       cycle
     - stored routes recomputed, no bank exit in the cycle after a write, port order
   * - ``throttle``
     - one stop starving at R = 1, 8 and 15, and a written 0
     - the held cycles of the window at every other stop. It prints ``throttle_latency_cycles``.
   * - ``starvation``
     - two and all eight stops starving at once at thresholds 0 and 255 and R = 1, a local head behind a
       congested east link, traffic on one local channel while the other starves
     - the wait count of each channel, the flag, and that every local flit is delivered
   * - ``reset_row``
     - row reset in mid-traffic while the partners keep running, a ``rst_n`` pulse of 3 cycles, sending in the
       first cycle that the protocol allows after ``ready`` rises, and a flit driven against a low ``ready`` in
       the stops' last reset cycle, at one local pin and then at every pin
     - no credit lost, no bank overfilled, nothing taken in reset (E - 1 credits a channel and no discard after
       the stray flit), the first flit accepted
   * - ``reset_partner``
     - each partner model reset alone in mid-traffic, sending in its first cycle after reset; a head for an
       output in reset beside a flit on the other channel (seven input and output pairs); two inputs taking
       turns at one output across its partner's reset (every output)
     - the row keeps its flits, returns its free entries as credits one per channel per cycle, and the
       partner streams again without overfilling any bank; the other channel's flit leaves at its uncontended
       latency; the turns go on as if the withdrawn grant had not been made

The runs together stay under 40 seconds. Each ends with ``BENCH PASS``, and sign-off runs every one on RTL and on
the synthesized and final netlists.

Sign-off's mutants left survivors that the runs above now catch: a stored successor in the bank's first entry
(``config``, a lead flit ahead of the pair), the egress share count after a reset with the partners' banks full
(``reset_row``, both channel mixes), the channel turn after a stall at an abutted output (``blocked_channel``),
stored routes after a coordinate change (``config``) and an output's round-robin pointer moved by a grant that a
reset of the output's partner withdraws (``reset_partner``, two inputs taking turns at one output across that
reset). On the draw of the current bench, 29 of 30 row mutants and 28 of 30 stop mutants are caught, and 19 of 20
control mutants at each level. Three survivors change nothing that the ports show:

- a configuration packet that arrives with a hop count of 0 stored with 7 (``rtl/ingress_bank.sv``). A consumed
  packet is never routed or read again past payload bits 19:0, so the stored count is never seen. All runs pass
  with this change in every bank; no formal proof was made;
- a stored route reloaded for an invalid entry (``rtl/ingress_bank.sv``, the row's control draw and the stop's).
  Every invalid entry is written before it is read;
- an outbound ``vc`` and ``flit`` that toggle while ``valid`` is low (the stop's draw). The interface
  specification leaves both free while ``valid`` is low, so no test can fail on it.

.. list-table:: Figures printed by the testbench
   :header-rows: 1

   * - figure
     - run
     - measures
     - planned
     - limit
   * - ``credit_loop_shortfall``
     - ``power_virus``
     - over every link with both channels offered, the largest of min(E, round trip) less the flits that pass
       in one round trip at steady state
     - 0
     - 0
   * - ``pass_through_cycles``
     - ``latency``
     - the largest uncontended latency from a row input pin to a row output pin through one stop, from the cycle
       valid is high at the input to the cycle it is high at the output
     - 4
     - 5
   * - ``throttle_latency_cycles``
     - ``throttle``
     - from cycle 0 (the cycle at whose end a local head's count reaches the threshold) to the cycle in which the
       last of the other seven stops shows a held local flit at its ports
     - 4
     - 6

The credit and ``ready`` protocol of a link, and the stop's pipeline over it, are model-checked in Murphi before
the ingress and egress RTL is written. ``make model`` runs both models outside CI. What they find, and what they
leave out, is given in the protocol models document, and each counterexample becomes a testbench case.

.. list-table:: Our own checks, beside sign-off
   :header-rows: 1

   * - check
     - what it holds
   * - scan shift (``scripts/scan_shift.sh``)
     - a simulation that shifts random and walking patterns through every chain of each level's final netlist,
       with every chain's length and parity traced from the netlist against the stitch report, and with
       ``scan_en`` changing only while the clock is stopped, a full period clear of its rising edges
   * - four-state reset (``make xcheck``)
     - a short Icarus simulation in which no control output is unknown after reset
   * - flat timing (``scripts/flat_timing.sh``)
     - both levels' final netlists and extracted parasitics linked in one session, func and shift at SS and FF,
       no negative slack. The port budgets count from the mean clock arrival of the row's own registers, as at
       the row, where the stops are timing views; flat, the stops' registers would move that mean by about 80 ps
       at SS
   * - clock report (``scripts/clock_report.sh``)
     - insertion and spread at the registers of every port group, and at most 56 ps (setup, SS) and 36 ps
       (hold, FF) between the clocks on the two sides of every abutted link and every stop-to-row path
   * - SLVT share and channels (``scripts/check_row_floorplan.tcl``, ``scripts/check_stop_floorplan.tcl``)
     - at most 32% of cells at each level, channels of at most 10 um, stops abutted and unflipped
   * - IR per stop instance (``scripts/ir_instances.sh``)
     - each stop instance's map at 1.25 times its own power-virus power plus the row's drop at its pins, at
       most 3% per rail, and the row's own cells likewise
   * - floorplan and scan targets
     - in CI, the placed design against utilization, pin sides, keep-outs, chains and routing layers, and
       the stop's pins against the grid (every M3 and M4 pin, taken 0.1 um into the die, at least its layer's
       spacing from every grid shape)
   * - metal spacing (``scripts/metal_spacing.drc``, run by sign-off as an own deck, item
       ``own/metal_spacing``; ``scripts/metal_spacing.sh``, ``make mesh_stop-check-spacing`` and
       ``mesh_row-check-spacing`` run it alone)
     - on each level's whole final GDS, the stops' included in the row's, no two edges of M1, M2 or M3 closer
       than the kit's 18 nm, Euclidean, however long the edges. The flow's deck, which sign-off also runs,
       keeps its S.1 marker on these layers only where neither edge is shorter than 36 nm, and its S.2 marker
       only where no edge is 36 nm or longer, so a gap at a line end beside a long edge, or between two line
       ends, is reported by neither (found by reading the deck). The check does not measure the wider line-end
       spacings of the kit's S.2 to S.6 rules, which the flow's deck drops in the same way. Sign-off's drc
       failed on the item once, on a routed stop's GDS with one M3 wire drawn 12 nm beyond a line end. Its
       negative run
       (``scripts/metal_spacing_fault.sh``, in CI) draws four such gaps and two legal controls and must fail
       with five markers on M3

RTL freeze
----------

The RTL is frozen at commit 464a99f, which run signoff-6 lays out at both levels. Release 1.0 was built from
commit 7672890; the later commit mends two faults in the stop, a flit taken in part in the last reset cycle of an
ingress bank and the allocation for an output whose ``ready`` is low (design review, row 25). A later RTL change
needs a reason from a report, a review or a failing test, and it says which.
