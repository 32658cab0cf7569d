Release notes, mesh row
=======================

Release 1.2
-----------

Release 1.2 mends the M3 spacing fault of release 1.1 (under Release 1.1, Faults found after release 1.1) and
hands over both levels laid out again. RTL, constraints, budgets, floorplans and hand-off views are those of
release 1.1; the stop's pins and the row's north, south and local pins that serve them have moved (below). Both
levels come from run signoff-8 (``runs/signoff-8.rst``), built from an empty build folder with the flow of commit
18901e0 and signed off with the configuration of commit 580de9b.

Status
~~~~~~

Both levels read SIGNOFF PASS from the installed ``signoff`` command, also with ``--release``: the row with 31
groups passed and the stop with 28. Sign-off's drc now runs the project's M1 to M3 spacing deck on each level's
whole GDS, and finds no gap under 18 nm. Our own checks: the stop's floorplan check, metal spacing, scan shift
and clock report pass; the row's floorplan check, metal spacing, scan shift, the IR of every stop instance at
1.25 times power-virus power and ``make handoff`` pass; the row's flat timing misses setup by 2.4 ps on two
endpoints, and its clock report fails (Open items).

Changes
~~~~~~~

* The stop's M5 straps sit on the M3 tracks, and once the grid is built every M3 pin of the stop that, taken
  0.1 um into the die, comes within 18 nm of a grid shape moves to the nearest clear track (29 of 907 pins, by
  at most 0.072 um; commit 7ee604e). The row's north, south and local pins take their x from the stop pins that
  they serve, and the row's own clearance step moves them on from there, so some lie elsewhere than in release
  1.1: take their places from this release's abstract. Release 1.1's pin places were not compared pin by pin.
* The stop's local round gives a buffer that drives a net over the slew limit a BUFx24 (commit 18901e0).
* Sign-off runs ``scripts/metal_spacing.drc`` as an own deck on each level's whole GDS: every gap on M1 to M3,
  pin shapes included, Euclidean, at 18 nm (commit 580de9b). It failed on a stop GDS with one M3 wire drawn
  12 nm beyond a line end, which the flow's deck passed.

Figures
~~~~~~~

Timing is at SS (0.63 V, 100 C) with 5% on-chip variation, and hold at FF as well. Power and IR are at TT
(0.70 V) under the testbench's power-virus activity. Every figure is from run signoff-8.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - stop (``mesh_stop``)
     - row (``mesh_row``)
   * - setup at SS, sign-off
     - met at 909 ps
     - +1.39 ps
     - +9.71 ps (stops as views)
   * - hold at FF, sign-off
     - met
     - +2.84 ps
     - +9.02 ps (``func`` and ``shift``)
   * - flat timing of the row, own check
     - met
     -
     - setup -2.4 ps at SS (2 endpoints); hold +9.0 ps at FF in both modes
   * - M1 to M3 spacing at every edge, sign-off's own deck
     - 18 nm
     - no gap under it
     - no gap under it (the stops included)
   * - static drop at power-virus power, sign-off
     - 1.0% (stop), 1.4% (row)
     - 0.58%
     - VDD 0.99%, VSS 1.24%
   * - static drop at 1.25 times power-virus power, own check
     - 3% per rail
     - worst instance ``stop0``, VSS 2.14%
     - row's own cells, VSS 1.93%
   * - power at power-virus activity (TT)
     -
     - 8.99 mW
     - 81.43 mW
   * - clock slew at TT
     - 60 ps
     - 32.3 ps
     - 25.1 ps
   * - routed cells (sign-off's count)
     -
     - 26,418
     - 28,492 of the row's own, and 8 stops
   * - outline
     - 6,509 um2 (stop), 78,991 um2 (row)
     - 160.704 x 40.500 um
     - 1,296.000 x 57.780 um
   * - DRC, LVS, routing
     - clean
     - 0 in 36 windows, own deck 0, clean, no marker
     - 0 in 156 windows, own deck 0, clean, no marker

Open items
~~~~~~~~~~

* Flat timing (``signoff/pending``): ``func`` setup at SS misses by 2.4 ps from ``local_out_ready[6]`` into
  stop 6's ``ingress[2].bank.head_route[0][0]`` and by 2.3 ps on the same path of stop 7. Sign-off on the stop's
  views reads +9.71 ps, since the views carry no variation inside a stop. ``local_out_ready`` keeps 350 ps
  inside the stop for its feedthrough to ``local_out_valid``, while the row delivers it later; the row's port
  buffer on it is SLVT already. Release 1.1 read +10.0 ps there.
* The clock report (``signoff/pending``): 29 stop-to-row and stop-to-stop pairs over the plan's 56 ps setup
  clock difference at SS (to 104.6 ps) and 24 over its 36 ps hold difference at FF (to 54.1 ps). Sign-off meets
  setup and hold on every pair.
* The kit's wider line-end spacings on M1 to M3 (S.2 to S.6) are measured neither by the flow's deck, which drops
  every marker at an edge shorter than 36 nm, nor by the own deck, which measures the 18 nm floor
  (``signoff/pending``).
* The row's own timing models carry one clock-to-output arc an output, its longest path, so hold into the chip
  from the row's outputs reads too kind on them: time hold at the row's outputs from its netlist and SPEF.
* One ``make signoff`` from a clean checkout has not been run. Run signoff-8 built both levels from an empty
  build folder in two make calls (2 h 26 min) and ran sign-off and the own checks one by one.

The flow's DRC deck ran on 36 of the stop's 85 windows and on 156 of the row's 780, so the other windows were
not checked by it; the own deck read every window. The stops were traced to their pins only in the row's LVS,
and no test pattern was applied in scan shift.

Release 1.1
-----------

Release 1.1 mends the three faults found in release 1.0 (listed under Release 1.0, Faults found after release
1.0) and hands over the row laid out again from the mended RTL. Ports, floorplan, budgets and hand-off views
are those of release 1.0. The RTL is frozen at commit 464a99f, and the shift constraints changed at commit
7893f92.

The stop comes from run signoff-6 (commit d7dffad, ``runs/signoff-6.rst``). The row comes from run signoff-7
(commit 0fdb2c8, ``runs/signoff-7.rst``), which took signoff-6's build on from the row's routing ECO with the
commit that mends it; its views are the hand-off of this release.

Status
~~~~~~

Both levels read SIGNOFF PASS from the installed ``signoff`` command, also with ``--release``: the row with 31
groups passed (run signoff-7) and the stop with 28 (runs signoff-6 and signoff-7). Our own checks of the
release build: scan shift at both levels, the stop's clock report, the row's floorplan check, flat timing of
the row, the IR of every stop instance at 1.25 times power-virus power and ``make handoff`` pass; the row's
clock report fails (Open items). The two levels have not read SIGNOFF PASS in one ``make signoff`` from a
clean checkout (Open items).

Changes
~~~~~~~

* A flit driven at a local pin against a low ``ready`` in the stops' last reset cycle is no longer taken in
  part: no port takes a flit while the logic behind it is in reset (commit 464a99f).
* An input no longer keeps choosing a head whose output received ``ready`` low in the previous cycle, so its
  other channel leaves while that output's partner is in reset. The interface specification states the rule
  under Allocation and Egress, with the one cycle in which the other channel may still wait (commit 464a99f).
* ``mesh_row_shift.sdc`` leaves ``scan_en`` free, so that a plain OpenSTA session clocks every register behind
  a clock gate in ``shift``; the chip's test controller must change ``scan_en`` only while ``scan_clk`` is
  stopped (commit 7893f92; *Integrating the mesh row*, Clocks and modes).
* The row's flow repairs hold against a stop view whose clock-to-output arcs take each output's shortest path
  (commit a00655e). Flat timing of the row, which missed hold by 5.3 ps in release 1.0, passes.

Figures
~~~~~~~

Timing is at SS (0.63 V, 100 C) with 5% on-chip variation, and hold at FF as well. Power and IR are at TT
(0.70 V) under the testbench's power-virus activity.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - stop (``mesh_stop``, run signoff-6)
     - row (``mesh_row``, run signoff-7)
   * - setup at SS, sign-off
     - met at 909 ps
     - +2.06 ps
     - +10.04 ps (stops as views)
   * - hold at FF, sign-off
     - met
     - +4.97 ps
     - +6.09 ps (``shift``), +7.08 ps (``func``)
   * - flat timing of the row, own check
     - met
     -
     - setup +10.0 ps at SS; hold +4.8 ps (``func``) and +3.8 ps (``shift``) at FF
   * - static drop at power-virus power, sign-off
     - 1.0% (stop), 1.4% (row)
     - 0.53%
     - VDD 0.97%, VSS 1.14%
   * - static drop at 1.25 times power-virus power, own check
     - 3% per rail
     - worst instance ``stop0``, VSS 2.10%
     - row's own cells, VSS 1.85%
   * - power at power-virus activity (TT)
     -
     - 8.98 mW
     - 81.65 mW
   * - clock slew at TT
     - 60 ps
     -
     - 21.8 ps
   * - routed cells
     -
     - 26,175
     - 28,544 of the row's own (fill and taps aside), and 8 stops
   * - outline
     - 6,509 um2 (stop), 78,991 um2 (row)
     - 160.704 x 40.500 um
     - 1,296.000 x 57.780 um
   * - DRC, LVS, routing
     - clean
     - 0 in 36 windows, clean, no marker
     - 0 in 156 windows, clean, no marker

Open items
~~~~~~~~~~

* The clock report (``signoff/pending``): 21 stop-to-row and stop-to-stop pairs over the plan's 56 ps setup
  clock difference at SS (to 93.0 ps) and 23 over its 36 ps hold difference at FF (to 63.1 ps). Sign-off and
  flat timing meet setup and hold on every pair.
* The row's own timing models carry one clock-to-output arc an output, its longest path, so hold into the chip
  from the row's outputs reads too kind on them: time hold at the row's outputs from its netlist and SPEF.
* One ``make signoff`` from a clean checkout with SIGNOFF PASS at both levels has not been run: it takes about
  7.5 hours on the build machine. Run signoff-6 was such a call; its row's routing ECO failed, and run
  signoff-7 took its build on from there.

The DRC deck ran on 36 of the stop's 85 windows and on 156 of the row's 780, so the other windows were not
checked; the stops were traced to their pins only in the row's LVS, and no test pattern was applied in scan
shift.

Faults found after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout breaks the kit's M3 spacing rule (M3.S.1, 18 nm) in every stop, and so eight times in the
row's GDS. The outermost rails of the stop are VSS, and where a VSS strap on M5 crosses one, the stop's grid leaves
an M3 pad whose near edge lies 13 nm beyond the end of a north or south pin on its track or the two beside it. In
release 1.1, 29 of a stop's 907 M3 pins end 13 nm from such a pad, and 3 more lie on a track that passes 15 nm from
a pad's side (the stop's floorplan check on the stop placed again from commit 8c7725a, whose stop flow is release
1.1's); a trial that routed only those pins' nets on that placement also left gaps of 14 and 15 nm between the
router's own wires and the pads (19 markers). Release 1.1's GDS itself was not measured with the new check (its
build is not at hand), so other gaps, in the stops or in the row's own wiring, are not ruled out. Sign-off read DRC
clean: the deck that it runs keeps an M3 spacing marker only where both edges are 36 nm or longer, and a pin's end
is 18 nm. The stop's flow is mended on the main line (commit 7ee604e): its M5 straps sit on the M3 tracks, and the
pins move off the pads once the grid is built. The stop laid out again (run stop-10, commit 18901e0) reads SIGNOFF
PASS and has no two edges of M1 to M3 closer than 18 nm (``scripts/metal_spacing.sh``), nor has a row built on that
run's first stop. Release 1.2 carries the fix.

Release 1.0
-----------

Release 1.0 hands the Quabbin-MS mesh row to chip integration as a hard block in ASAP7. The row is one row of
the 8x8 on-die mesh of a 64-core server processor. It holds eight identical mesh stops, hardened once as
``mesh_stop`` and placed east edge against west edge, and the row's own logic (``mesh_row``): the throttle hub,
the boundary stages on the sixteen north and south links, the row-end stages, the clock multiplexer and the
reset synchronizer. Each stop routes 144-bit flits on two virtual channels between its north, south, east, west
and local ports, with five ingress entries per port (E = 5), and raises a starvation flag that throttles local
injection at the other seven stops. The RTL is frozen at commit 7672890.

Every figure below comes from run signoff-5, ``make signoff`` at commit ed3cb62 in the build of run signoff-4
(commit 8b5e433), which ran again the row's routing ECO and every stage after it; the stop's databases are
signoff-4's. The release commit hands over that run's views unchanged (records in ``runs/signoff-4.rst`` and
``runs/signoff-5.rst``).

Status
~~~~~~

Both levels read SIGNOFF PASS from the installed ``signoff`` command, also with ``--release``: the row with
31 groups passed (run signoff-5) and the stop with 28 (runs signoff-4 and signoff-5; its ``--release`` in run
signoff-4). Our own checks of the release build: scan shift at both levels, the stop's clock report, the
floorplan checks at both levels, the IR of every stop instance at 1.25 times power-virus power and ``make
handoff`` pass; flat timing of the row and the row's clock report fail (Open items). The two levels have not read SIGNOFF PASS in one ``make signoff``
from a clean checkout: that call takes about 7.5 hours on the build machine, and the fix of the row's last
sign-off miss (commit ed3cb62) came after the clean call of run signoff-4.

Contents
~~~~~~~~

``make handoff`` writes every view to ``build/handoff/`` with a manifest of sizes, hashes and the commit, and
reads each one back into the tool that uses it. How to place, supply and time the row is given in *Integrating
the mesh row*.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``mesh_row.gds``, with the eight stops merged in
   * - abstract
     - ``mesh_row.lef``, supply pins on M9 alone
   * - timing models
     - ``mesh_row_ss.lib``, ``mesh_row_tt.lib``, ``mesh_row_ff.lib`` (``func``; one clock-to-output arc an
       output, its longest path)
   * - netlists
     - ``mesh_row.v`` and ``mesh_stop.v``
   * - parasitics
     - ``mesh_row_ss.spef``, ``mesh_row_tt.spef``, ``mesh_row_ff.spef`` and the same for ``mesh_stop``
   * - constraints
     - ``mesh_row_func.sdc``, ``mesh_row_shift.sdc``
   * - IR maps
     - ``ir/stop0.csv`` to ``ir/stop7.csv`` and ``ir/row.csv`` (drop at every cell), a picture of each rail of
       each (``ir/stop0_VDD.png`` and so on), ``ir/worst.csv`` and ``ir/worst.txt``

Figures
~~~~~~~

Timing is at SS (0.63 V, 100 C) with 5% on-chip variation, and hold at FF as well. Power and IR are at TT
(0.70 V) under the testbench's power-virus activity.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - stop (``mesh_stop``)
     - row (``mesh_row``)
   * - setup at SS, sign-off
     - met at 909 ps
     - +9.49 ps
     - +8.63 ps (stops as views)
   * - hold at FF, sign-off
     - met
     - +4.51 ps
     - +9.34 ps (``shift``), +10.04 ps (``func``)
   * - flat timing of the row, own check
     - met
     -
     - setup +5.2 ps at SS; hold -5.3 ps at FF on 132 stop-to-row endpoints (FAIL)
   * - static drop at power-virus power, sign-off
     - 1.0% (stop), 1.4% (row)
     - VSS 0.82%
     - VDD 0.99%, VSS 1.18%
   * - static drop at 1.25 times power-virus power, own check
     - 3% per rail
     - worst instance ``stop0``, VSS 2.46%
     - row's own cells, VSS 1.86%
   * - power at power-virus activity (TT)
     -
     - 8.86 mW
     - 80.4 mW
   * - clock slew at TT
     - 60 ps
     -
     - 26.8 ps
   * - routed cells
     -
     - 26,398
     - 26,690 of the row's own, and 8 stops
   * - outline
     - 6,509 um2 (stop), 78,991 um2 (row)
     - 160.704 x 40.500 um
     - 1,296.000 x 57.780 um
   * - DRC, LVS, routing
     - clean
     - 0 in 36 windows, clean, no marker
     - 0 in 156 windows, clean, no marker

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure.

* Flat timing of the row misses hold at FF by 5.3 ps on 132 stop-to-row endpoints (``stop7`` into the east
  row-end stage), in both modes, where sign-off on the stop's views reads +10.04 ps. The stop's views, as
  ``write_timing_model`` writes them, carry each output's longest clock-to-output path alone, so the row's
  hold repair did not see the shortest ones. The row's own models in the hand-off have the same property:
  time hold at the row's outputs from its netlist and SPEF.
* The clock report: 25 stop-to-row pairs over the plan's 56 ps setup clock difference at SS (to 86.3 ps) and
  34 over its 36 ps hold difference at FF (to 56.1 ps), after three attempts. Sign-off meets setup and hold on
  every pair, and flat timing meets setup on every pair.
* One ``make signoff`` from a clean checkout with SIGNOFF PASS at both levels has not been run (see Status).

Not checked
~~~~~~~~~~~

The DRC deck ran on 36 of the stop's 85 windows and on 156 of the row's 780, as sign-off draws them, so the
other windows were not checked. The kit has no LVS deck: sign-off traced the metal and vias to the cells' pins
and extracted no device, and the stops were traced to their pins only in the row's LVS. The scan shift
simulation shifts through every chain but applies no test pattern, so stuck-at coverage was not measured.

Faults found after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults were found in release 1.0 after it was handed over. The RTL and constraints are mended on the main
line (commits 464a99f and 7893f92) and in release 1.1. Release 1.0 has these faults:

* A flit driven at a local pin against a low ``ready`` in the stops' last reset cycle (the 17th cycle after
  ``rst_n`` rises, sampled at the 18th edge) is taken in part: the local bank returns two credits too many on
  that channel, counts discards that were never sent, and loses later flits of that channel until the next
  reset. A sender that keeps the link protocol never sends that flit.
* While the partner of an output is in reset, a head for that output holds its input's other channel, for as
  long as the partner's reset lasts (16 cycles or more). No flit is lost, and the other channel moves again
  when the partner's ``ready`` rises.
* ``mesh_row_shift.sdc`` holds ``scan_en`` at 1. OpenSTA then passes no clock edge through the kit's clock
  gates, so a plain OpenSTA session with that file leaves every register behind a clock gate unclocked in
  ``shift``. Time ``shift`` with the row's shift constraints of commit 7893f92, which leave ``scan_en`` free,
  bound its paths to one scan period and drop its hold check. The chip's test controller must then change
  ``scan_en`` only while ``scan_clk`` is stopped (see *Integrating the mesh row*, Clocks and modes).
