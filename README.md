# Quabbin-MS mesh row

Quabbin-MS is one row of the 8x8 on-die mesh of a 64-core server processor: eight identical mesh stops, hardened
once as the partition `mesh_stop` and placed eight times east edge against west edge, plus the row's own logic
(`mesh_row`): the throttle hub, boundary stages on the sixteen north and south links, row-end stages, the clock
multiplexer and the reset synchronizer. Each stop routes 144-bit flits on two virtual channels between five ports
(north, south, east, west and the local caching agent) and raises a starvation flag that throttles local
injection at the other seven stops. The target is ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with static IR closed
under a power-virus load.

![Routed row](runs/mesh_row.png)

The routed row of run signoff-8 (`make mesh_row-routed-picture`, flow of commit 18901e0): the whole row on top,
then stop 3 with its north and south channels. Stops are grey, flops orange, hold buffers crimson, port buffers
blue, the clock tree green and other logic grey; the M9 bump straps are purple and the M7 straps light blue. The
boundary stages sit in the channels right over and under each stop's pins, and the local port buffers along the
east half of the south channel. `runs/mesh_stop.png` is the routed stop of the same run.

**Version 1.2 (tag `v1.2`) is the released row: both levels read SIGNOFF PASS, also with `--release`, and sign-off
measures the kit's 18 nm M1 to M3 spacing at every edge of each level's whole GDS. Of our own checks the
row's clock report fails, and flat timing of the row misses setup by 2.4 ps on two local ports (below).** Release
1.2 mends the M3 spacing fault of release 1.1 (*Release notes, mesh row*, Faults found after release 1.1). Both
levels come from run signoff-8 (`runs/signoff-8.rst`), built from an empty build folder with the flow of commit
18901e0. This README and the integration notes give its results unless a line names another run. Releases 1.0
(tag `v1.0`, run signoff-5) and 1.1 (tag `v1.1`, runs signoff-6 and signoff-7) are kept as they were; release
1.1's GDS breaks M3.S.1 at 29 pins of every stop and must not be used.

What release 1.2 changes:

- The stop's M5 straps sit on the M3 tracks, and once the grid is built the stop's M3 pins that came within
  18 nm of a grid shape move to the nearest clear track (29 of 907, by at most 0.072 um; commit 7ee604e). In
  release 1.1 they ended 13 nm from the M3 pads of the grid's M2-to-M5 stacks. The row's north, south and local
  pins take their x from the stop pins they serve: take their places from this release's abstract.
- The stop's local round gives a buffer that drives a net over the slew limit a BUFx24 (commit 18901e0).
- Sign-off runs `scripts/metal_spacing.drc` as an own deck (`[decks] own`, item `own/metal_spacing`) on each
  level's whole GDS: every gap on M1 to M3, pin shapes included, Euclidean, at 18 nm (commit 580de9b). The
  flow's deck, which sign-off also runs, drops every M1 to M3 spacing marker in which an edge shorter than
  36 nm takes part.

Results of release 1.2 (run signoff-8):

- The stop reads SIGNOFF PASS, 27 passed (28 with `--release`): setup +1.39 ps at SS, hold +2.84 ps at FF,
  static drop 0.58%, 8.99 mW. Its floorplan check, metal spacing, scan shift and clock report pass.
- The row reads SIGNOFF PASS, 30 passed (31 with `--release`): setup +9.71 ps at SS, hold +9.02 ps at FF (`func`
  and `shift`), static drop 0.99% (VDD) and 1.24% (VSS) against 1.4%, clock slew 25.1 ps at TT, 81.43 mW, DRC,
  LVS and routing clean, no M1 to M3 gap under 18 nm in the whole GDS.
- Our own checks of the row: floorplan, metal spacing, scan shift, the IR of every stop instance at 1.25 times
  power-virus power (worst 2.14%, `stop0` VSS, against 3%) and `make handoff` pass; flat timing and the clock
  report fail (below).

What is open (the clock report, flat timing and the metal spacing stand in `signoff/pending` with their
figures):

- Flat timing of the row misses `func` setup at SS by 2.4 ps from `local_out_ready[6]` into stop 6's
  `ingress[2].bank.head_route[0][0]`, and by 2.3 ps on the same path of stop 7 (2 of 108,188 endpoints); hold at
  FF and `shift` pass. Sign-off on the stop's views reads +9.71 ps, since the views carry no variation inside a
  stop. `local_out_ready` keeps 350 ps inside the stop for its feedthrough to `local_out_valid`, while the row
  delivers it later (design review, row 21); the row's part of the path is an SLVT port buffer already.
  Release 1.1 read +10.0 ps there.
- The clock report finds 29 stop-to-row and stop-to-stop pairs over the plan's 56 ps setup clock difference at
  SS (to 104.6 ps) and 24 over its 36 ps hold difference at FF (to 54.1 ps), after three attempts (runs row-6 to
  row-8). Sign-off meets setup and hold on every such pair.
- The flow's DRC deck drops every M1 to M3 spacing marker in which an edge shorter than 36 nm takes part. Sign-off's
  own deck measures the 18 nm floor at every edge; the kit's wider line-end spacings (S.2 to S.6 on M1 to M3),
  which the flow's deck drops in the same way, are measured by neither. Release 1.1's GDS itself was not
  measured (its build is not on this machine).
- The two levels have not read SIGNOFF PASS in one `make signoff` from a clean checkout. Run signoff-8 built both
  from an empty build folder in two make calls (2 h 26 min) and ran sign-off and the own checks as `make signoff`
  does, one by one.
- The row's own Liberty views (`make handoff`) carry one clock-to-output arc an output, from its longest path,
  so hold into the chip from the row's outputs reads too kind on them: the integration notes tell the chip to
  time hold at the row's outputs from the netlist and SPEF.

Known weaknesses, besides the open items in `signoff/pending`: the stop's ECO (`flow/eco/route_eco.tcl`,
`flow/eco/vt_swap_eco.tcl`) also sources its SDC before it reads the extracted parasitics, so its port budgets
count from a register chosen without them; the stop signs off with +9.49 and +4.51 ps, but the size of that
gap at the stop was not measured. The ECO steps that find changed nets, legalize the new cells and route them
again stand in three scripts (`flow/eco/route_eco.tcl`, `flow/mesh_row/route_eco.tcl` and
`flow/eco/eco_steps.tcl`, which only the stop's local round uses yet), and the stop's two routing retry loops
repeat each other in `flow/mesh_stop/rules.mk`; the first two were left as they were last proven. The swap of a
routed cell to its SLVT twin is also written twice, in `flow/mesh_row/clock_slew.tcl` and
`flow/mesh_row/local_ports.tcl`. The row's tree step does not split a leaf whose registers lie in both channels:
in the trial of run signoff-2, `clkbuf_1_0__f_clock_registers_4` drove 13 registers on both sides of stop 4,
the farthest 53.6 um away. The clock slew stage's search step extracts the row without renaming the 181 nets
that share a name with an instance, so the timer drops the parasitic elements on their nodes (1,000 STA-1652
warnings); on the routed row of run signoff-3 the worst pin read 30.6 ps with and without the renaming, but the
step as committed does not rename. The row ECO's hold repair (`repair_timing -hold`) reports no buffers in its
table while its slack moves, so the number of buffers it added is read from the cell count alone. In the
ingress bank, `rst_n` gates the entries' write enables as well as the channel push, and no test can see the
first: without it a free entry's flit and route registers load in reset, which nothing reads (a mutant tried by
hand survives every bench run). Sign-off's `mutants` group notes two survivors in the ingress bank at the row
(runs signoff-7 and signoff-8): the hop count of a stored configuration packet decremented when it is already 0, and an
entry's route computed again in every cycle. By reading the RTL neither can reach a port (a packet with a hop
count of 0 is consumed by the stop that stores it, and a stored route changes only when the stop's position
or state does, in the cycle that raises `reroute`), so no test was written for them. The row's first detailed route in run signoff-8 ran to its
iteration limit with 2 markers left, a short between the row net `east_stage/_180_` and stop 7's M6 obstruction
at the stop's east edge; the routing ECO, whose obstructions along the stops' edges were made for shorts of
this kind (run signoff-7), routed the net clean, but the first route's global guides do not carry those
obstructions.

## Targets and results

Figures name the run that made them; `runs/README.rst` has the run table.

| target | specification | measured | run |
|---|---|---|---|
| mesh clock, stop (SS and FF, extracted, `func` and `shift`) | 909 ps, setup and hold met | setup +1.39 ps, hold +2.84 ps (FF); in `shift` every register behind a clock gate timed | signoff-8 |
| stop sign-off | SIGNOFF PASS | PASS, 27 passed; 28 with `--release` | signoff-8 |
| stop DRC, LVS, routing | clean | DRC 0 in the 36 windows run, own deck 0 on the whole GDS, LVS and routing pass | signoff-8 |
| stop M1 to M3 spacing at every edge (sign-off's own deck and own check) | kit's 18 nm | PASS; release 1.1: 29 pins 13 nm from a grid pad, 3 more 15 nm | signoff-8; floorplan check on release 1.1's stop in stop-10 |
| stop static IR at power-virus power | 1.0% (stop's share) | 0.58% | signoff-8 |
| static IR at 1.25 x power-virus power | at most 3% per rail | worst stop instance 2.14% (stop0 VSS), row's own cells 1.93% (VSS) | `scripts/ir_instances.sh` in signoff-8 |
| row static IR at power-virus power | 1.4% (row's share) | VDD 0.99%, VSS 1.24% | signoff-8 |
| row sign-off | SIGNOFF PASS | PASS, 30 passed; 31 with `--release` | signoff-8 |
| row setup and hold (sign-off, extracted, on the stop's views) | met | setup +9.71 ps (SS), hold +9.02 ps (FF, `func` and `shift`) | signoff-8 |
| row M1 to M3 spacing at every edge (sign-off's own deck and own check) | kit's 18 nm | PASS over the whole GDS, the eight stops included; release 1.1 not measured | signoff-8 |
| row routing, DRC, LVS | clean | no router marker, DRC 0 in the 156 windows run, own deck 0 on the whole GDS, LVS clean | signoff-8 |
| row slew | at most 0.32 ns | 0.231 ns at SS (`east_stage/outbound_gate/gate/CLK`) | signoff-8 |
| row clock slew at TT | at most 60 ps | 25.1 ps | signoff-8 |
| row flat timing (own check) | met | FAIL: setup -2.4 ps at SS (`local_out_ready[6]` into stop 6; 2 endpoints, TNS -4.6 ps); hold +9.0 ps at FF in both modes | signoff-8 |
| row clock report (own check) | plan's 56 ps (SS) and 36 ps (FF) | FAIL: 29 pairs to 104.6 ps, 24 pairs to 54.1 ps | signoff-8 |
| row scan shift (own check) | every chain shifts | PASS | signoff-8 |
| hand-off views (own check) | every view written and read back | HANDOFF PASS | signoff-8 |
| uncontended pass-through | at most 5 cycles | 4 cycles | bench `test=latency` |
| starvation flag to throttle | at most 6 cycles | 4 cycles | bench `test=throttle` |
| credit loop shortfall | 0 | 0 | bench `test=power_virus` |
| SLVT share | at most 32% of cells | stop 2.0% (518 of 26,418), row 1.3% of its logic cells (382 of 28,492) | signoff-8 (floorplan checks) |
| stop outline | about 4:1 at 54%, at most 6,509 um2 | 160.704 x 40.500 um (6,508.5 um2), 54.00% at the floorplan | signoff-3 (1263102); unchanged since |
| row channels | at most 10 um | 8.64 (north), 8.64 (south), 5.18 (ends) um | row-11; floorplan check PASS in signoff-8 |
| row die | at most 78,991 um2 | 1,296.000 x 57.780 um (74,882.9 um2) | signoff-8 |
| cells per stop | 26,000 planned | 18,482 at synthesis (E = 5), 26,418 placed and routed (sign-off's count; 4,832 hold buffers) | signoff-8 |
| row's own cells | 13,000 planned | 10,992 at synthesis, 28,492 routed (sign-off's count; 7,921 hold buffers) | signoff-8 |
| power at power-virus activity | | row 81.43 mW; one stop 8.99 mW | signoff-8 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench` on both levels, the four-state reset check in Icarus, the stop's
flow through global placement with its constraint and supply checks, the floorplan and scan targets on the
placed stop, `signoff run --early` on both levels, and the negative run of the metal spacing check. It prints
`N passed, N failed` and fails on any miss.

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
| `make mesh_stop-check-spacing`, `make mesh_row-check-spacing` | M1 to M3 spacing at every edge of the level's final GDS (`build/metal_spacing/LEVEL`) |
| `make cell-classes` | routed cells of both levels by class, and the path classes that take the hold buffers |
| `make routed-pictures` | the pictures of the routed row and stop in `runs/` |
| `make handoff` | every hand-off view of the routed row into `build/handoff`, each read back by its consumer |

Our own checks, beside sign-off: `scripts/scan_shift.sh` (scan shift simulation through every chain),
`scripts/flat_timing.sh` (the row timed flat with both levels' parasitics), `scripts/clock_report.sh` (clock
skew and insertion at port registers), `scripts/ir_instances.sh` (IR of every stop instance at 1.25 times its
power-virus power with the row's drop added), `scripts/metal_spacing.sh` (M1 to M3 spacing at every edge of a
level's final GDS: the deck that sign-off also runs as its own deck, alone and with the markers' places),
`scripts/check_row_floorplan.tcl` and `make xcheck`. Each takes `--faults` or has a fault test that it must fail. The stop's floorplan check
(`scripts/check_stop_floorplan.tcl`, in CI) has no fault test; its item for the pins' clearance from the grid
was seen failing once, on release 1.1's placed stop (run stop-10).

Results go to `build/`, which is best made a link to a folder outside the checkout.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs a
level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and, for `make model`, Debian's `rumur`.

## Documents

The specification is in `doc/`: the plan with its floorplan, clocking and budgets (`doc/plan.rst`), the interface
specification (`doc/interface.rst`), the protocol models (`doc/models.rst`), the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the release notes
(`doc/release-notes.rst`). `runs/` keeps the run table and a
record of each run that decided something.
