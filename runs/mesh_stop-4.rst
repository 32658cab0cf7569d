Run stop-4: scan reorder, detailed routing, ECO and sign-off of the stop
=========================================================================

This run rebuilt the stop from a clean build folder with ``make mesh_stop-final`` (four threads a stage, eight
for detailed routing), on the RTL and floorplan of run stop-3. Synthesis and placement repeat stop-3 exactly
(5,800 flops, 57% placed). The run then went through the clock tree, global and detailed routing, an ECO stage,
fill and GDS, and ``signoff run signoff/mesh_stop.toml`` read the result.

Scan reorder after the tree
---------------------------

Run stop-cts had 8,539 hold buffers, 5,095 of them on scan links. The chains are stitched by location before the
tree exists, so most links joined flops on different clock leaves, and the spread between leaves (about 34 ps at
FF) is more than a scan flop's clock-to-output less its SI hold. The tree hook now reorders every chain leaf by
leaf before it repairs (``flow/scan/scan_reorder.tcl``). Chain membership, length and parity stay as stitched::

   Scan reorder: 517 of 5792 links on one clock leaf before, 4534 after

.. list-table::
   :header-rows: 1

   * - after the tree
     - run stop-cts
     - run stop-4
   * - endpoints under the 10 ps hold margin
     - 8,108
     - 4,611
   * - hold buffers at global route
     - 8,539
     - 4,236
   * - area and utilization at global route
     - 4,538 um2, 71%
     - 4,225 um2, 66%
   * - setup at global route (flow's figure)
     - -4.5 ps
     - -0.7 ps

Global routing had no overflow (M2 at 58.7% of its free tracks, the fullest layer).

Detailed routing
----------------

The router started from 12,551 violations after its first pass and was down to 185 after four, then needed
26 more iterations for the last two, 62 minutes in all at eight threads. It ended with none.

ECO
---

On the extracted stop, setup missed at SS by 35.1 ps on 92 endpoints, on allocator paths into the egress
entries that came out slower than their global-route estimate. The slowest segment is an OA211x2 driving 23.5 fF
of crossbar select wire. The ECO stage (``flow/eco/vt_swap_eco.tcl`` and ``apply_eco.tcl``) swaps every cell on
the paths within 10 ps of failing to its SLVT twin. The kit's flavours share one layout, so no wire moves and the
extracted parasitics stay valid::

   ECO setup round 1: 326 cells swapped, worst setup slack 2.22 ps
   ECO slew: 4 drivers swapped
   ECO: 2 supply via stacks beside an M3 edge pin, 8 shapes removed

The first sign-off run had found four M3.S.6 markers (corner spacing under 20 nm) at two places on the south
edge, where a grid via stack's M3 patch on the first rail ends beside a local port pin. The router's LEF has no
such rule. The ECO removes those two stacks; the rail keeps its other stacks.

A first ECO that repaired with buffers and routed the touched nets again came to 793,109 router violations and
was stopped. A second one wrote its database after extraction, which drops the router's patches, and sign-off
then found 7,995 minimum-area markers on M2 among others. Since then the swaps are found in one session and made
on the routed database in a second one.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS at SS (func)
     - -35.1 ps, 92 endpoints, TNS -697 ps
     - +3.6 ps
   * - hold WNS at FF
     - +3.7 ps
     - +3.7 ps
   * - slew over 0.32 ns at SS
     - 66 pins
     - 40 pins, worst 0.344 ns
   * - DRC markers (36 of 85 windows)
     - 4 (M3.S.6)
     - 0
   * - static IR at power-virus power
     - 0.56% (3.9 mV)
     - 0.56% (3.9 mV)
   * - power (power-virus run, TT)
     - 8.78 mW
     - 8.82 mW
   * - cells, utilization
     - 25,567, 65.8%
     - 25,567, 65.8%

``signoff run`` on the repaired stop passes 23 checks, among them routing, LVS, equivalence, gate-level
simulation, crossings, the clock check (insertion 251 ps at SS, skew 60 ps, port skew 38 ps) and IR. Setup in
``shift`` has 1.85 ns to spare. Only the slew check stays open: all 40 pins are loads of one net, ``net4187``,
a BUFx10 driving 77 crossbar gates whose extracted wire is longer than the one repair sized it for. Swapping its
driver to SLVT took it from 0.357 to 0.344 ns. Splitting the net needs a routing ECO, or a slew margin in repair
from placement on, and neither was done in this run. The DRC deck ran on 36 of the die's 85 windows, as sign-off
chooses them, so the other windows were not checked.
