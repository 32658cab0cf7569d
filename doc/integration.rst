Integrating the mesh row
========================

The mesh row (``mesh_row``) is one hard block, 1,296.000 um long and 57.780 um high (run signoff-8), which the
chip places once for each of the eight rows of its 8x8 mesh, between the core tiles to the north and the
last-level cache slices to the south. It holds eight mesh stops (``stop0`` at the west end to ``stop7`` at the
east end) and the row's own logic in channels of 8.64 um (north and south) and 5.184 um (ends). It has no
macros. What is seen at its ports is specified in *Interface of the mesh row and the mesh stop*, and its
structure in *Plan of the mesh row*.

**Release 1.2. Both levels read SIGNOFF PASS.** The GDS and views come from run signoff-8 (flow of commit
18901e0): the row reads SIGNOFF PASS with 31 groups passed with ``--release``, and the stop with 28. Sign-off
measures the kit's 18 nm spacing on M1 to M3 at every edge of each level's whole GDS and finds no gap under it.
Of our own checks the row's clock report fails, and flat timing of the row misses setup by 2.4 ps on two local
ports; both are listed under Open items. Release 1.2 mends the M3 spacing fault of release 1.1, whose GDS has
29 north and south pins of every stop 13 nm from a pad of the stop's grid (release notes, Faults found after
release 1.1): do not use release 1.1's GDS. Figures here are release 1.2's unless a line names another run.

Placement
---------

The row is placed unflipped (R0), north edge toward the core tiles, because the bump pattern below is given
from its west edge. It uses every metal layer up to M9, with signals on M1 to M7 and power on M7 to M9, and the
abstract blocks all of them, so the chip routes nothing over it.

Stop n lies from x = 5.184 + 160.704 n um to 165.888 + 160.704 n um and from y = 8.640 um to 49.140 um,
measured from the row's south-west corner. Its north, south and local pins fall within that span of x. Their exact places are those of the hand-off's
abstract; some differ from release 1.1's, since release 1.2 moved 29 of each stop's M3 pins (release notes).

Pins
----

All budgets are external delays, input and output alike, with a minimum of 0 ps. They count from the clock at one
of the row's own registers near the mean arrival, which sign-off found 620.5 ps after ``mesh_clk`` at SS on the row of
run signoff-8; at FF it takes another register, 341.2 ps after ``mesh_clk`` in flat timing, which takes the
same register there (release 1.1, run signoff-7: 617.1 and 339.0 ps). The partner's side of each
path must fit in its budget at SS and hold at FF, its own skew to the row included. Sign-off drives every input
with a ``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF.

.. list-table:: Pins and budgets (pin counts and layers from the abstract of run row-7)
   :header-rows: 1

   * - pins
     - count
     - edge and layer
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``north_*``
     - 2,384 (298 a stop)
     - north, over each stop, M3
     - 500 in, 500 out
     - 500 in, 500 out
   * - ``south_*``
     - 2,384 (298 a stop)
     - south, under the west half of each stop, M3
     - 500 in, 500 out
     - 500 in, 500 out
   * - ``local_*``, ``local_discards``
     - 2,448 (306 a stop)
     - south, under the east half of each stop, M3
     - 320 in, 320 out
     - 320 in, 320 out
   * - ``west_*`` (stop 0's west link)
     - 298
     - west, M4
     - 410 in, 410 out
     - 410 in, 410 out
   * - ``east_*`` (stop 7's east link)
     - 298
     - east, M4, each level with its west partner
     - 410 in, 410 out
     - 410 in, 410 out
   * - ``scan_in[11:0]``
     - 12
     - west, M4
     - 410
     - 3,000
   * - ``scan_out[11:0]``
     - 12
     - east, M4
     - 200
     - 3,000
   * - ``scan_en``
     - 1
     - middle of the north edge, M5
     - held at 0
     - static, see Clocks and modes
   * - ``scan_mode``
     - 1
     - middle of the north edge, M5
     - held at 0
     - held at 1
   * - ``mesh_clk``, ``scan_clk``
     - 2
     - middle of the north edge, M5
     - see Clocks
     - see Clocks
   * - ``rst_n``
     - 1
     - middle of the north edge, M5
     - asynchronous, see Reset
     - asynchronous, see Reset

In ``shift`` the link and local ports keep their ``func`` budgets against ``scan_clk``, so that their hold is
checked in that mode too. The lockup latch at the end of each stop's chains releases its bit in the low phase,
which is why ``scan_out`` leaves only 200 ps outside the row in ``func``.

Each stop has one path through the row within a cycle, from ``local_out_ready[n]`` to ``local_out_valid[n]``
through the stop's send mask. These are the only combinational arcs of the timing model. With 320 ps on each
side the row keeps 242 ps for it, so the local agent must drive ``local_out_ready`` straight from a register and
capture ``local_out_valid`` in one.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``mesh_clk``
     - 909 ps (1.1 GHz)
     - held low
   * - ``scan_clk``
     - held low
     - 10 ns (100 MHz)
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks, with 5% on-chip variation. The sign-off
constraints hold the unselected clock at 0, so the chip must hold it low as well.

``scan_mode`` selects the clock of every register in the row. It drives a plain clock multiplexer at the clock
entry (the kit has no clock multiplexer cell), whose output is the root of the row's own H-tree to the eight stop
clock pins and to the taps of the row's own registers. Because the multiplexer is a plain select, ``scan_mode`` is
static. It may change only while both clocks are stopped, since a change with a clock running can pass a short
pulse to every register. ``scan_en`` switches the scan flops to shift and opens every clock gate through its test
enable. It is held at 0 in ``func`` and left free in ``shift``, so that the scan clock reaches every register of
the row and its stops through the clock gates, and ``shift`` times every scan flop on its scan input and on its
functional input. The constraints take ``scan_en`` as static while ``scan_clk`` runs. Its paths inside the row are
only bounded to one scan period (10 ns), and their hold check is dropped. The chip's test controller must
therefore change ``scan_en`` only while ``scan_clk`` is stopped, at least 10 ns after its last rising edge and at
least 10 ns before its next one. Capture, with ``scan_mode`` high and ``scan_en`` low, is not a mode of its own,
but its paths at the 10 ns scan period are the functional paths that ``shift`` times.

The row's tree is part of its timing model. The chip balances its tree to the ``mesh_clk`` pin with the
model's insertion delay. In run row-7 the eight stop pins were clocked within 4.5 ps of each other at SS (tree
estimate), and sign-off measured 28.6 ps of port skew at SS against 45.5 ps allowed.

The row has twelve scan chains. Each stop's chains and each of the row's own end in a lockup latch.

.. list-table:: Scan chains (run row-7, traced in the routed netlists)
   :header-rows: 1

   * - chains
     - path
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 7
     - through the eight stops, 725 flops in each
     - 5,800
     - same polarity
   * - 8
     - the row's own flops
     - 1,346
     - same polarity
   * - 9 to 11
     - the row's own flops
     - 1,347
     - inverted

One load through the longest chain takes 58 us at 100 MHz.

Reset
-----

``rst_n`` is active low and may be asserted asynchronously. All resets in the design are synchronous, because
ASAP7's scan flops have no asynchronous reset, so ``rst_n`` passes through a two-flop synchronizer on both
edges. The pin must therefore stay low for at least 3 cycles of the selected clock with that clock
running. A stretch then holds the internal reset for 16 cycles after the synchronized reset rises, and one
registered copy goes to each stop and one to the row's own logic, all released on the same edge. Sign-off
bounds the wire from the pin to the synchronizer to 909 ps and checks no hold on it.

Counting the register stages in the RTL, the row's ports show a reset as follows, with edges counted on the
selected clock from the first rising edge after the pin changes.

.. list-table:: Reset seen at the row's ports
   :header-rows: 1

   * - ``rst_n``
     - edge
     - what the ports show
   * - falls
     - 4th
     - every ``ready`` output and every outbound ``valid`` low. The row drops what it holds and every flit that
       arrives while it is in reset
   * - rises
     - 19th
     - ``local_in_ready`` high
   * - rises
     - 19th to 22nd
     - one credit per channel per cycle at every local pin, E - 1 = 4 for each channel (E = 5)
   * - rises
     - 20th
     - ``north_in_ready``, ``south_in_ready``, ``west_in_ready`` and ``east_in_ready`` high, through the
       boundary and row-end stages
   * - rises
     - 21st to 24th
     - one credit per channel per cycle at every north, south, west and east pin, E - 1 = 4 for each channel

A neighbouring row sees our ``ready`` fall on its link and from then on sends nothing, ignores credits and
reloads its counters to E - 1 entries in use. What it holds for our row stays in its banks, and it returns its
free entries to us as credits once our ``ready`` rises again. A flit it sends in the first cycle its counters
allow is accepted. The neighbour's own reset must last at least 16 cycles with its ``ready`` low throughout,
and every other partner's likewise. While it is in reset our row keeps its flits for it and returns its free
entries one credit per channel per cycle afterwards.

What the partners must do
-------------------------

Every partner (the rows to the north and south, the two row-end partners and the eight local caching agents)
follows the link protocol of the interface specification in both directions. In short, it keeps E = 5 entries
on its receiving side with one reserved for each channel, sends only while the credit rule allows, returns one
credit per flit as the flit leaves its buffer and never makes one channel wait for the other. It drives
``ready`` low only in reset.

A partner adds at most six register stages of its own each way. With seven at a north, south or row-end pin, a
credit that the row returns just before it sees the partner's ``ready`` fall reaches the partner after the
partner's 16-cycle reset. The partner counts it on top of its reload and can then overfill the row's bank.

Every stop discards data flits until it has been configured, so the row is configured before any data is sent.
For example, the agent at stop 0 configures the whole row with eight configuration packets with ``start_dir``
2 (east) and ``hops`` 0 to 7, the packet for stop n carrying column n, the row's index in the mesh, the
threshold and the ratio. A local agent must never address its own stop, because such a flit has no path
through the crossbar and is discarded and counted in ``local_discards``. A row end or a north or south link at
the edge of the mesh has its inbound ``valid`` and its outbound ``ready`` tied low.

Supply and bumps
----------------

The row has one supply, VDD and VSS, timed at 0.63 V (SS) and analysed for power and IR at 0.70 V (TT). Supply
enters only through bumps on the package's 50 um grid, and the chip must place that lattice so that one bump
row runs along the row's centre line, 28.890 um above its south edge.

.. list-table:: Bump sites over the row
   :header-rows: 1

   * - rail
     - x from the row's west edge (um)
     - sites
   * - VDD
     - 25 + 50 i for even i from 0 to 24 (25, 125, ..., 1,225)
     - 13
   * - VSS
     - 25 + 50 i for odd i from 1 to 25 (75, 175, ..., 1,275)
     - 13

Each bump's pad must cover the 10 um of M9 centred on its site, where three M9 straps of 1.6 um land at
x - 4.2, x and x + 4.2 um (the deck allows M9 no wider than 2 um). These straps are the abstract's only supply
pins, 39 for each rail. Sign-off and the IR maps feed each strap at the bump row's centre line and assume no
other supply path, so they hold for this placement of the lattice alone (``flow/mesh_row/power_sources.toml``,
written from the floorplan by ``flow/mesh_row/bump_sources.tcl``).

.. list-table:: Row grid (``flow/mesh_row/pdn.tcl``)
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M9
     - vertical
     - three of 1.6 um under each bump, 100 um pitch for each rail
   * - M8
     - horizontal
     - 2.0 um every 6.0 um along the whole row, which carries the current along x
   * - M7
     - vertical
     - 0.544 um in pairs every 5.12 um, landing on the stops' M6 supply straps and on the channels' rails
   * - M1, M2
     - horizontal
     - cell rails in the channels

The weak spans are the row's ends, where one bump feeds the last 71 um of VDD (east end) and the first 75 um of
VSS (west end). The row's worst VDD drop lies at the east end (below).

Power
-----

At power-virus activity (the testbench's run that drives every port of every stop as fast as credits allow for
20,000 cycles, payloads toggling half their bits) sign-off reads 81.43 mW for the row at TT (run signoff-8), about
116 mA for each rail at 0.70 V. One stop alone reads 8.99 mW (run signoff-8).

Timing the row
--------------

``make handoff`` writes the views from the final routed row to ``build/handoff/``, with a manifest of sizes,
hashes and the commit, and reads each one back into the tool that uses it: the GDS in KLayout, the abstract and
the models in OpenROAD, and the netlists with both levels' parasitics and each mode's constraints in OpenSTA.
A view that cannot be read fails the target.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``mesh_row.gds``
     - the whole row with the eight stops merged in
   * - abstract
     - ``mesh_row.lef``
     - outline, 7,841 signal pins, obstructions on every layer, supply pins on M9 alone
   * - timing models
     - ``mesh_row_ss.lib``, ``mesh_row_tt.lib``, ``mesh_row_ff.lib``
     - the row in ``func`` at each corner, one session each, without the port drive
   * - netlists
     - ``mesh_row.v``, ``mesh_stop.v``
     - the final netlists of the row and of the stop, scan stitched
   * - parasitics
     - ``mesh_row_ss.spef``, ``mesh_row_tt.spef``, ``mesh_row_ff.spef`` and the same for ``mesh_stop``
     - each level extracted from its final database, the stop's the same for every instance
   * - constraints
     - ``mesh_row_func.sdc``, ``mesh_row_shift.sdc``
     - the sign-off constraints of each mode
   * - IR maps
     - ``ir/stop0.csv`` to ``ir/stop7.csv``, ``ir/row.csv``, ``ir/*_VDD.png``, ``ir/*_VSS.png``,
       ``ir/worst.csv``, ``ir/worst.txt``
     - the drop at every cell of each stop instance and of the row's own cells, in row coordinates, and each
       one's worst figure for each rail and where it lies

The kit has one extraction rule set, so the three corners' parasitics of a level hold the same values.

The row is timed with ``constraints/mesh_row/func.sdc`` and ``constraints/mesh_row/shift.sdc``, which the
hand-off copies. ``constraints/mesh_row/flow.sdc`` serves place and route alone. Both mode files take their
reference register from ``at_mean_arrival`` in the sign-off tool's SDC library, so outside this repository
they need that library, or the reference written in as ``-clock mesh_clk -reference_pin`` of a register near
the mean arrival.

At the chip the Liberty models stand for the row, but they leave some things out:

- ``shift`` has no model. Time it on the netlists with their parasitics and ``mesh_row_shift.sdc``, in which
  every register has ``scan_clk`` and the paths of ``scan_en`` are bounded (see Clocks and modes).
- Inside the model each stop is its own timing view, written without derates. The row's 5% then applies to a
  stop's delay arcs as a whole and not to its setup and hold checks, and no variation is applied between a
  stop's own tree and its data paths. Flat timing applies it there, and then takes back the part that launch
  and capture share on the stop's tree (common-path credit).
- The models give the row's clock insertion as OpenSTA's ``write_timing_model`` writes it, and there the
  minimum clock tree path stands above the maximum (489 and 540 ps against 332 and 360 ps at SS, run row-7).
  Balance the chip's tree on the mean arrival of the row's port registers from flat timing instead.
- ``write_timing_model`` gives each output one clock-to-output arc, from its longest path, in every corner's
  model. Hold into the chip from the row's outputs, read on ``mesh_row_ff.lib``, is therefore too kind by the
  difference between an output's longest and shortest path. The same holds for the stop's views inside the
  row: in release 1.0 (run signoff-5) the fast view gave ``stop7`` 301 ps from ``clk`` to
  ``east_out_flit[140]``, whose shortest path in the flat row takes about 171 ps, and flat timing missed hold
  by 5.3 ps. The row's flow now repairs hold against a copy of the stop's fast view with each output's arc
  moved to its shortest path, and flat timing passes; the row's own models in the hand-off are still written
  the plain way. Time hold at the row's outputs from the netlist and SPEF in ``build/handoff``, as flat timing
  does, not from the models.

``scripts/flat_timing.sh`` times the row flat, with both levels' final netlists and sign-off's SS and FF
parasitics, in both modes at both corners, with the port budgets counted from the mean arrival of the row's
own registers as at sign-off. Flat timing reads worse than sign-off on the stop's views at the local inputs,
since the views carry no variation inside a stop.

.. list-table:: Sign-off on the stop's views against flat timing (run signoff-8)
   :header-rows: 1

   * - check
     - sign-off, stops as views
     - flat
   * - ``func`` setup, SS
     - +9.71 ps (``north_in_flit[639]``)
     - -2.4 ps from ``local_out_ready[6]`` into stop 6's ``ingress[2].bank.head_route[0][0]``, -2.3 ps on the
       same path of stop 7 (2 endpoints, TNS -4.6 ps); +16.1 ps inside a stop, +22.9 ps stop to stop
   * - ``func`` hold, FF
     - +9.02 ps
     - +9.0 ps inside the row; inside a stop +9.3 ps, stop to row +12.2 ps
   * - ``shift`` hold, FF
     - +9.02 ps
     - +9.0 ps; stop to row +12.2 ps
   * - ``shift`` setup, SS
     - +837.2 ps
     - +837.2 ps

The two setup misses are on ``local_out_ready``, which keeps 350 ps inside the stop for its feedthrough to
``local_out_valid`` while the row delivers it later (design review, row 21); the row's port buffer on it is SLVT
already. They stand under Open items.

Both now time ``shift`` with ``scan_en`` free, and both clock the registers behind the clock gates through them.
In release 1.0 (run signoff-5) flat hold read -5.3 ps on 132 stop-to-row endpoints (``stop7`` into the east
row-end stage), because the row's flow repaired hold on the stop's longest clock-to-output paths (above).

IR per stop instance
--------------------

The IR limit is 3% per rail (21.0 mV at 0.70 V) at 1.25 times power-virus power, and it is held in every stop
instance. ``scripts/ir_instances.sh`` takes each instance's own power-virus activity, scales the stop's map to
1.25 times it, and adds the row grid's drop at that instance's pins at the same scale. Sign-off holds each
level to its own share at power-virus power. The row's grid read VDD 0.99% and VSS 1.24% against 1.4% (run
signoff-8; 1.65% on VDD in run row-9, before one more VDD strap in each end channel), and the stop read 0.58%
against 1.0% (run signoff-8).

.. list-table:: Worst drop at 1.25 times power-virus power (run signoff-8, ``build/handoff/ir/worst.csv``)
   :header-rows: 1

   * - instance
     - VDD (%)
     - VDD at x, y (um)
     - VSS (%)
     - VSS at x, y (um)
   * - ``stop0``
     - 1.170
     - 79.4, 47.5
     - 2.142
     - 5.5, 28.9
   * - ``stop1``
     - 1.064
     - 272.0, 24.3
     - 0.869
     - 240.1, 47.8
   * - ``stop2``
     - 1.216
     - 487.1, 23.2
     - 1.030
     - 432.2, 24.0
   * - ``stop3``
     - 1.280
     - 592.9, 24.3
     - 1.016
     - 612.6, 27.3
   * - ``stop4``
     - 1.245
     - 754.1, 24.3
     - 1.123
     - 722.2, 47.8
   * - ``stop5``
     - 1.173
     - 883.0, 47.5
     - 1.007
     - 812.2, 28.9
   * - ``stop6``
     - 0.985
     - 987.7, 28.1
     - 0.839
     - 1,043.7, 47.8
   * - ``stop7``
     - 1.851
     - 1,284.7, 34.0
     - 1.064
     - 1,235.7, 24.0
   * - row's own cells
     - 1.665
     - 1,293.8, 33.5
     - 1.931
     - 0.1, 24.0

Each figure is the instance's worst point with the row's drop at its nearest tap, and each lies where the hand-off's
``ir/worst.txt`` puts it, in um from the row's south-west corner. The limit is 3% on every line. The worst instance,
``stop0`` VSS, is 0.72% of its own and 1.46% of the row's (run signoff-8, ``build/ir_instances/report.txt``).

Open items
----------

The clock differences, flat timing and the line-end spacings stand in ``signoff/pending`` with their figures,
all from run signoff-8.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - flat timing
     - ``func`` setup at SS misses by 2.4 ps from ``local_out_ready[6]`` into stop 6 and by 2.3 ps into stop 7
       (under Timing the row); sign-off on the stop's views meets it with +9.71 ps
   * - clock differences
     - 29 stop-to-row and stop-to-stop pairs over the 56 ps allowed for setup at SS (to 104.6 ps) and 24 over the
       36 ps allowed for hold at FF (to 54.1 ps); sign-off meets setup and hold on every such pair
   * - timing models
     - the row's minimum clock tree path stands above its maximum, and each output has one clock-to-output arc,
       its longest path (under Timing the row)
   * - M1 to M3 line-end spacing
     - sign-off measures the kit's 18 nm floor at every edge of the whole GDS with the project's own deck; the
       kit's wider line-end spacings (S.2 to S.6), which the flow's deck drops at edges shorter than 36 nm, are
       not measured
   * - clean build
     - the release build is run signoff-8, both levels built from an empty build folder in two make calls and
       signed off one by one; one ``make signoff`` from a clean checkout with SIGNOFF PASS at both levels has not
       been run

The flow's DRC deck ran on 156 of the row's 780 windows, so the other 624 were not checked by it (the own deck
read them all), and the stops were traced to their pins only in the row's LVS.
