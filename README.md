# Quabbin-MS mesh row

Quabbin-MS is one row of the 8x8 on-die mesh of a 64-core server processor: eight identical mesh stops, hardened
once as the partition `mesh_stop` and placed eight times east edge against west edge, plus the row's own logic
(`mesh_row`): the throttle hub, boundary stages on the sixteen north and south links, row-end stages, the clock
multiplexer and the reset synchronizer. Each stop routes 144-bit flits on two virtual channels between five ports
(north, south, east, west and the local caching agent) and raises a starvation flag that throttles local
injection at the other seven stops. The target is ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with static IR closed
under a power-virus load.

![Routed row](runs/mesh_row.png)

The routed row of run row-11 (`make routed-pictures`): the whole row on top, then stop 3 with its north and
south channels. Stops are grey, flops orange, hold buffers crimson, port buffers blue, the clock tree green and
other logic grey; the M9 bump straps are purple and the M7 straps light blue. The boundary stages sit in the
channels right over and under each stop's pins, and the local port buffers along the east half of the south
channel. `runs/mesh_stop.png` is the routed stop of run signoff-3.

**Status: not signed off and not yet released. The RTL is frozen.** Each level has read SIGNOFF PASS, but
never both in one `make signoff` from a clean checkout, and two of our own checks of the row still fail.

What stands:

- The stop reads SIGNOFF PASS, 28 passed, with setup +9.49 ps at SS and hold +4.51 ps at FF, and also with
  `--release`, from `make signoff` in a clean checkout (run signoff-4, commit 8b5e433). Its build took 3 h 43
  min in that call, with the routing sessions on 14 threads; every database up to the routed one is the same
  as at 4 and 8 threads (run signoff-3), and its ECO and local round each routed in one session.
- The row last read SIGNOFF PASS, 31 passed, with setup +6.6 ps and hold +3.4 ps, static drop 0.93% (VDD) and
  1.18% (VSS) against 1.4%, and DRC, LVS and routing clean (run row-11, commit ac39486). That row was built on
  the stop of run stop-8, not on today's stop. The figures of the row in the table below are run row-11's.
- The row's own scan shift and `make handoff` passed on run row-11.

What is open (each stands in `signoff/pending` with its figure):

- Flat timing of row-11 failed by 8.7 ps of setup at SS on 16 endpoints of the local flit's header bits, which
  that stop closed at 350 ps while the row delivers them at about 382 ps (design review, rows 21 and 23). The
  stop now closes them at 395 ps (design review, row 24), but no row built on it has been timed flat yet.
- The clock report finds stop-to-row clock differences over the plan's figures, after three attempts
  (runs row-6 to row-8).
- The row built on stop-9 stopped at its clock slew stage, with three register clock pins over 60 ps at TT,
  worst 73.7 ps (run row-12). With the tree step's leaf and lockup buffers by their registers (commits bd6604b
  and d1e06ea), the routed row of run signoff-3 read 30.6 ps at worst on every register clock pin, before its
  routing ECO; no row with these steps has reached sign-off yet.
- The one clean run of both levels in one call (run signoff-4, commit 8b5e433) reached the row's GDS in 6 h 49
  min, with the row routed clean and its routing ECO in one session, but the row's sign-off failed setup by 1.36
  ps at SS on 2 endpoints from the input port `south_out_credit[9]` into the south boundary stage of stop 4, and
  the row's own checks were not read before the working session ended. Release 1.0 waits on that row.

Two of the stop's three ECO routing sessions were lost to nets whose wires meet on one of their pins exactly
on a gcell line, which stops the router with DRT-1231 in a later session. The ECO's routing step now takes the
wires off such nets first (commit ab6e428), and in run signoff-4 the stop's ECO and local round each routed
clean in one session.

The RTL is frozen as it stands since commit 7672890, and a later change needs a reason from a report, a review
or a failing test. CI runs the function checks (design, bench, coverage and mutants) on both levels, the
stop's flow through placement and the early sign-off of both levels.

Known weaknesses, besides the open items in `signoff/pending`: in run row-11 one register clock pin
(`reset_stretch/stop_rst_n[1]`) met the 60 ps clock slew limit at TT by 0.2 ps, at the end of a 100 um leaf
net, after its driver moved to SLVT, and in run row-12 the same pin read 73.7 ps (see above); the ECO steps that find changed nets, legalize the new cells
and route them again stand in three scripts (`flow/eco/route_eco.tcl`, `flow/mesh_row/route_eco.tcl` and
`flow/eco/eco_steps.tcl`, which only the stop's local round uses yet), and the stop's two routing retry loops
repeat each other in `flow/mesh_stop/rules.mk`; the first two were left as they were last proven. The swap of a
routed cell to its SLVT twin is also written twice, in `flow/mesh_row/clock_slew.tcl` and
`flow/mesh_row/local_ports.tcl`. The row's tree step does not split a leaf whose registers lie in both channels:
in the trial of run signoff-2, `clkbuf_1_0__f_clock_registers_4` drove 13 registers on both sides of stop 4,
the farthest 53.6 um away. The clock slew stage's search step extracts the row without renaming the 181 nets
that share a name with an instance, so the timer drops the parasitic elements on their nodes (1,000 STA-1652
warnings); on the routed row of run signoff-3 the worst pin read 30.6 ps with and without the renaming, but the
step as committed does not rename.

## Targets and results

Figures name the run that made them; `runs/README.rst` has the run table.

| target | specification | measured | run |
|---|---|---|---|
| mesh clock, stop (SS, extracted, after the ECO and the local round) | 909 ps, setup and hold met | setup +9.49 ps, hold +4.51 ps (FF); every local input, the header bits included, at 395 ps | signoff-4 (8b5e433) |
| stop sign-off | SIGNOFF PASS | PASS, 28 passed, also with `--release` | signoff-4 (8b5e433) |
| stop DRC, LVS, routing | clean | DRC 0 in the 36 windows run, LVS and routing pass | signoff-4 (8b5e433) |
| stop static IR at power-virus power | 1.0% (stop's share) | VSS 0.82% | signoff-4 (8b5e433); VDD 0.37% in stop-8 |
| static IR at 1.25 x power-virus power | at most 3% per rail | worst stop instance 2.45% (stop0 VSS), row's own cells 1.90% (VSS) | `scripts/ir_instances.sh` on stop-8 and row-11 |
| row static IR at power-virus power | 1.4% (row's share) | VDD 0.93%, VSS 1.18% (one more VDD strap in each end channel; 1.65% in row-9) | row-11 (ac39486) |
| row sign-off | SIGNOFF PASS | PASS, 31 passed (the first sign-off of the build failed one clock pin's slew at TT, 61.0 ps against 60; the clock slew stage took it to 59.8 ps) | row-11 (ac39486) |
| row setup and hold (sign-off, extracted) | met | setup +6.6 ps, hold +3.4 ps (FF, `shift`) | row-11 |
| row routing, DRC, LVS | clean | no router marker, DRC 0 in the 156 windows run, LVS clean | row-11 |
| row slew | at most 0.32 ns | 0.222 ns at SS, the hub's inputs 0.162 ns | row-8 |
| row flat timing (own check) | met | FAIL: setup -8.7 ps on 16 endpoints of the local flit's header bits; hold met (+1.7 ps) | row-11 |
| row clock report (own check) | plan's 56 ps (SS) and 36 ps (FF) | FAIL: 20 pairs to 92.9 ps, 29 pairs to 65.1 ps | row-11 |
| row scan shift (own check) | every chain shifts | PASS | row-11 |
| hand-off views (own check) | every view written and read back | HANDOFF PASS | row-11 |
| uncontended pass-through | at most 5 cycles | 4 cycles | bench `test=latency` |
| starvation flag to throttle | at most 6 cycles | 4 cycles | bench `test=throttle` |
| credit loop shortfall | 0 | 0 | bench `test=power_virus` |
| SLVT share | at most 32% of cells | stop 3.2% (833 of 26,398) after the ECO, row 4.2% of its logic cells routed | stop-9, row-9 |
| stop outline | about 4:1 at 54%, at most 6,509 um2 | 160.704 x 40.500 um (6,508.5 um2), 54.00% at the floorplan, 66.6% routed | signoff-3 (1263102) |
| row channels | at most 10 um | 8.64 (north), 8.64 (south), 5.18 (ends) um | row-11 |
| row die | at most 78,991 um2 | 1,296.000 x 57.780 um (74,882.9 um2) | row-11 |
| cells per stop | 26,000 planned | 18,345 at synthesis (E = 5), 26,398 routed (5,123 hold buffers) | signoff-3 (1263102), `make cell-classes` |
| row's own cells | 13,000 planned | 10,992 at synthesis, 26,796 routed (6,213 of them hold buffers) | row-11 |
| power at power-virus activity | | row 80.4 mW; one stop 8.86 mW | row-11; signoff-4 (8b5e433) |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each and our own checks (hours; the routing sessions on 14 threads and the other stages on 8, set by `ROUTE_THREADS` and `STAGE_THREADS`) |
| `make mesh_stop-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-local`, `-final` | the stop's flow stages |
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
