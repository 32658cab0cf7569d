# Quabbin-MS mesh row

Quabbin-MS is one row of the 8x8 on-die mesh of a 64-core server processor: eight identical mesh stops, hardened
once as the partition `mesh_stop` and placed eight times east edge against west edge, plus the row's own logic
(`mesh_row`): the throttle hub, boundary stages on the sixteen north and south links, row-end stages, the clock
multiplexer and the reset synchronizer. Each stop routes 144-bit flits on two virtual channels between five ports
(north, south, east, west and the local caching agent) and raises a starvation flag that throttles local
injection at the other seven stops. The target is ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with static IR closed
under a power-virus load.

![Placed stop](runs/mesh_stop-placed.png)

The picture is one stop after detailed placement (run stop-3): scan flops in orange sit by the ports they serve,
and the allocator and crossbar logic in grey fills the middle. The row is eight of these in a line, with its own
logic in channels of 2.2 to 6.9 um around them (`runs/mesh_row-placed.png`, run row-3: the whole row, then its west end and centre).

**Status: not signed off.** The stop is routed, repaired by an ECO and through its whole sign-off run (run
stop-4): 23 checks pass and the slew check stays open on one net. The row has its own clock trunk, balanced to
the routed stop's views, and reaches its clock tree (run row-3). Its global routing stops in pin access, because
the stop's outline (160.650 um wide, placed 2.7 um up) leaves stop pins between the row's tracks, and a trial
with the stop on the row's tracks passed pin access but overflowed in global routing, because the 2.2 um
channels are too thin for the wiring of the boundary stages. So the row has no routed database, GDS or sign-off
run yet. Every open item stands in `signoff/pending` with its figure. The RTL is not frozen
yet. CI runs the function checks (design, bench, coverage and mutants) on both levels, the stop's flow through
placement and the early sign-off of both levels.

## Targets and results

Figures name the run that made them; `runs/README.rst` has the run table.

| target | specification | measured | run |
|---|---|---|---|
| mesh clock, stop (SS, extracted, after the ECO) | 909 ps, setup and hold met | setup +3.6 ps, hold +3.7 ps (FF) | stop-4 |
| stop sign-off | SIGNOFF PASS | OPEN: slew 0.344 ns on one 77-load net (limit 0.32 ns) | stop-4 |
| stop DRC, LVS, routing | clean | DRC 0 in the 36 windows run, LVS and routing pass | stop-4 |
| stop static IR at power-virus power | 1.0% (stop's share) | 0.56% (3.9 mV) | stop-4 |
| static IR at 1.25 x power-virus power | at most 3% per rail | worst stop instance 1.98% (stop0 VSS), row's own cells 1.96%, on the placed row | `scripts/ir_instances.sh` on stop-4 and row-3 placed |
| row clock trunk | stop pins balanced, row registers at the stops' insertion | stop pins within 3.2 ps (SS), taps within 7 ps of target | row-3 |
| uncontended pass-through | at most 5 cycles | 4 cycles | bench `test=latency` |
| starvation flag to throttle | at most 6 cycles | 4 cycles | bench `test=throttle` |
| credit loop shortfall | 0 | 0 | bench `test=power_virus` |
| SLVT share | at most 32% of cells | stop 2.7% after the ECO, row 0.9% placed | stop-4, row-3 |
| stop outline | about 4:1 at 54% | 160.650 x 40.500 um, 54.01% at the floorplan, 65.8% routed | stop-4 |
| row channels | at most 10 um | 2.16 (north), 2.43 (south), 6.91 (ends) um | row-3 |
| row die | one stop high plus channels | 1,299.024 x 45.630 um | row-3 |
| cells per stop | 26,000 planned | 18,345 at synthesis (E = 5), 25,567 routed | stop-4 |
| row's own cells | 13,000 planned | 10,992 at synthesis, 19,059 placed | row-3 |
| row routing, DRC, LVS, sign-off | sign-off | not run: global routing stops in pin access | row-3 |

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
| `make mesh_row-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final` | the row's flow stages |
| `make mesh_row-clock` | arrivals at the stop pins and the row's register taps |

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
