# Quabbin-MS mesh row

Quabbin-MS is one row of the 8x8 on-die mesh of a 64-core server processor: eight identical mesh stops, hardened
once as the partition `mesh_stop` and placed eight times east edge against west edge, plus the row's own logic
(`mesh_row`): the throttle hub, boundary stages on the sixteen north and south links, row-end stages, the clock
multiplexer and the reset synchronizer. Each stop routes 144-bit flits on two virtual channels between five ports
(north, south, east, west and the local caching agent) and raises a starvation flag that throttles local
injection at the other seven stops. The target is ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with static IR closed
under a power-virus load.

![Routed row](runs/mesh_row.png)

The routed row of run row-9 (`make routed-pictures`): the whole row on top, then stop 3 with its north and
south channels. Stops are grey, flops orange, hold buffers crimson, port buffers blue, the clock tree green and
other logic grey; the M9 bump straps are purple and the M7 straps light blue. The boundary stages sit in the
channels right over and under each stop's pins, and the local port buffers along the east half of the south
channel. `runs/mesh_stop.png` is the routed stop of run stop-7.

**Status: the stop is signed off; the row is not yet. The RTL is frozen.** The stop reads SIGNOFF PASS (run
stop-7), and a rebuild from a clean checkout with `make signoff` gave the same stop and the same verdict (run
signoff-1, stopped by hand in the row's build). The row is routed with no router marker, clean in LVS and in the
DRC windows run, and meets the slew limit with margin (run row-9, commit 751c8e7). Its sign-off passes every
group but two: one credit input 1.4 ps short of setup at SS, and the row's share of static drop on VDD at the
east end, 1.65% against 1.4%, which the narrower via stacks that cleared the router's last markers cost. Our own
clock report and flat timing still fail. The local inputs' window is too narrow at both ends, and the design
review's fix moves the stop's hold padding past the fanout (`doc/design_review.rst`, rows 20 to 22), which the
stop does not carry yet. Every open item stands in `signoff/pending` with its figure. One `make signoff` run
that signs off both levels in one call is still to come. The RTL is frozen as it stands since commit 7672890: a
later change needs a reason from a report, a review or a failing test. CI runs the function checks (design,
bench, coverage and mutants) on both levels, the stop's flow through placement and the early sign-off of both
levels.

## Targets and results

Figures name the run that made them; `runs/README.rst` has the run table.

| target | specification | measured | run |
|---|---|---|---|
| mesh clock, stop (SS, extracted, after the ECO) | 909 ps, setup and hold met | setup +2.6 ps, hold +0.8 ps (FF) | stop-7, again in signoff-1 |
| stop sign-off | SIGNOFF PASS | PASS (26 checks in stop-7, 28 in signoff-1; worst slew 0.273 ns against 0.32 ns) | stop-7 (b517b26), signoff-1 (513a506) |
| stop DRC, LVS, routing | clean | DRC 0 in the 36 windows run, LVS and routing pass | stop-7 |
| stop static IR at power-virus power | 1.0% (stop's share) | 0.83% (5.77 mV) | stop-7 |
| static IR at 1.25 x power-virus power | at most 3% per rail | worst stop instance 2.45% (stop0 VSS), row's own cells 2.57% (VDD) | `scripts/ir_instances.sh` on stop-7 and row-9 |
| row static IR at power-virus power | 1.4% (row's share) | VDD 1.65% at the east end (open), VSS passes | row-9 (751c8e7) |
| row sign-off | SIGNOFF PASS | FAIL on slack (one credit input -1.4 ps at SS), IR open; every other group passes | row-9 (751c8e7) |
| row setup and hold (sign-off, extracted) | met | setup -1.4 ps on 1 of 16,854 endpoints, hold met in both modes | row-9 |
| row routing, DRC, LVS | clean | no router marker, DRC 0 in the 156 windows run, LVS clean | row-9 |
| row slew | at most 0.32 ns | 0.222 ns at SS, the hub's inputs 0.162 ns | row-8 |
| row flat timing (own check) | met | FAIL: local setup -15.2 ps (24 endpoints), hold -2.0 ps (22 endpoints) | row-9 |
| row clock report (own check) | plan's 56 ps (SS) and 36 ps (FF) | FAIL: 22 pairs to 86.9 ps, 30 pairs to 52.5 ps | row-9 |
| row scan shift (own check) | every chain shifts | PASS | row-9 |
| uncontended pass-through | at most 5 cycles | 4 cycles | bench `test=latency` |
| starvation flag to throttle | at most 6 cycles | 4 cycles | bench `test=throttle` |
| credit loop shortfall | 0 | 0 | bench `test=power_virus` |
| SLVT share | at most 32% of cells | stop 3.2% after the ECO, row 4.2% of its logic cells routed | stop-7, row-9 |
| stop outline | about 4:1 at 54%, at most 6,509 um2 | 160.704 x 40.500 um (6,508.5 um2), 54.00% at the floorplan, 65.9% routed | stop-7 |
| row channels | at most 10 um | 8.64 (north), 8.64 (south), 5.18 (ends) um | row-9 |
| row die | at most 78,991 um2 | 1,296.000 x 57.780 um (74,882.9 um2) | row-9 |
| cells per stop | 26,000 planned | 18,345 at synthesis (E = 5), 26,222 routed | stop-7 |
| row's own cells | 13,000 planned | 10,992 at synthesis, 26,770 routed (6,195 of them hold buffers) | row-9 |
| power at power-virus activity | | row 80.3 mW, 70.7 mW of it in the stops; one stop 8.84 mW | row-8, stop-7 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench` on both levels, the four-state reset check in Icarus, the stop's
flow through global placement with its constraint and supply checks, the floorplan and scan targets on the
placed stop, and `signoff run --early` on both levels. It prints `N passed, N failed` and fails on any miss.

Other targets:

| target | what it does |
|---|---|
| `make model` | model-checks the link protocol and the stop pipeline with rumur (outside CI, about 7 minutes) |
| `make bench` | the testbench's runs on the row |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each and our own checks (hours) |
| `make mesh_stop-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final` | the stop's flow stages |
| `make mesh_stop-views` | the stop's abstract and timing views for the row, one OpenROAD session a corner |
| `make mesh_row-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final` | the row's flow stages |
| `make mesh_row-clock` | arrivals at the stop pins and the row's register taps |
| `make mesh_row-check-floorplan` | the row's floorplan targets and the check that no row wire lands on a stop's M6 |
| `make cell-classes` | routed cells of both levels by class, and the path classes that take the hold buffers |
| `make routed-pictures` | the pictures of the routed row and stop in `runs/` |
| `make handoff` | every hand-off view of the routed row into `build/handoff`, each read back by its consumer |

Our own checks, beside sign-off: `scripts/scan_shift.sh` (scan shift simulation through every chain),
`scripts/flat_timing.sh` (the row timed flat with both levels' parasitics), `scripts/clock_report.sh` (clock
skew and insertion at port registers), `scripts/ir_instances.sh` (IR of every stop instance at 1.25 times its
power-virus power with the row's drop added), `scripts/check_row_floorplan.tcl` and `make xcheck`. Each takes
`--faults` or has a fault test that it must fail.

Results go to `build/`, which is best made a link to a folder outside the checkout.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs a
level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and, for `make model`, Debian's `rumur`.

## Documents

The specification is in `doc/`: the plan with its floorplan, clocking and budgets (`doc/plan.rst`), the interface
specification (`doc/interface.rst`), the protocol models (`doc/models.rst`), the review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). `runs/` keeps the run table and a
record of each run that decided something.
