Run stop-5: stop outline in whole track columns, slew margin in repair
========================================================================

This run rebuilt the stop from an empty build folder with ``make mesh_stop-final`` (four threads a stage, eight
for detailed routing) and read it with ``signoff run signoff/mesh_stop.toml --record``. Two settings changed
against run stop-4.

The width is now rounded to 1.728 um, the least common multiple of the site and the M3, M5 and M7 pitches.
Run row-3 had shown that a stop 160.650 um wide (4,462.5 M3 pitches) leaves every other stop's pins between the
row's tracks. The outline script now gives::

   Stop outline: 18345 cells, 5800 flops, cell area 3022.6 um2, scan growth 422.8 um2, about 740 taps (21.6 um2)
   Stop outline: die 160.704 by 40.500 um, core 148 rows, utilization 53.99%

Repair now sizes slews to 15% under the limit (``SLEW_MARGIN``), because run stop-4 ended with 40 pins of one
crossbar select net over 0.32 ns on its routed wire.

Flow
----

Global routing had no overflow (40.3% of the free tracks in use). Detailed routing ended with no violation after
65 minutes at eight threads. On its own extraction the ECO found setup at SS 39.1 ps short on the allocator
paths, as in run stop-4, and swapped 361 cells to SLVT::

   ECO setup round 1: 361 cells swapped, worst setup slack 0.40 ps
   ECO setup round 2: 0 cells swapped, worst setup slack 0.40 ps
   ECO slew: 0 drivers swapped

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run stop-4
     - run stop-5
   * - die
     - 160.650 x 40.500 um
     - 160.704 x 40.500 um
   * - setup WNS at SS (func, extracted)
     - +3.6 ps
     - -2.8 ps, 3 of 762 output endpoints
   * - hold WNS at FF
     - +3.7 ps
     - +2.1 ps
   * - slew over 0.32 ns
     - 40 pins at SS, worst 0.344 ns
     - 18 pins at FF, worst 0.332 ns
   * - DRC markers (36 of 85 windows)
     - 0
     - 0
   * - static IR at power-virus power
     - 0.56% (3.9 mV)
     - 0.82% (5.8 mV)
   * - power (power-virus run, TT)
     - 8.82 mW
     - 8.75 mW
   * - clock insertion at SS, skew
     - 251 ps, 60 ps
     - 259 ps, 60 ps
   * - cells, utilization, SLVT share
     - 25,567, 65.8%, 2.7%
     - 25,726, 65.7%, 2.8%
   * - hold buffers
     - 4,236
     - 4,448

The verdict is SIGNOFF OPEN: 24 checks pass, among them routing, LVS, DRC in the windows run, equivalence,
gate-level simulation, clocks, IR and power, and two stay open with their figures in ``signoff/pending``.

The slew margin did not clear the slew check. The same kind of net (B1 inputs of the crossbar's AO cells on one
select net) still ends 3.6% over the limit on its routed wire, against 7.5% in run stop-4, now at FF. Two
attempts have missed. A fanout limit of 32 in the flow's SDC was then tried in a scratch build, and placement
repair inserted no buffer for it, so that build was stopped before routing. The next attempt splits the net by a
routing ECO.

Setup misses by 2.8 ps on three output paths from the west port's credit registers to ``west_in_credit``. The
ECO's own extraction gave +0.4 ps on these paths and found no further cell to swap, and sign-off's extraction is
3.2 ps slower on them. IR rose from 0.56% to 0.82%, still under the stop's 1.0% share, and has not been looked
into. The DRC deck ran on 36 of the die's 85 windows, as sign-off chooses them, so the other windows were not
checked.
