# Quabbin-MS mesh row

Quabbin-MS is one row of the 8x8 on-die mesh of a 64-core server processor: eight identical mesh stops, hardened
once as the partition `mesh_stop` and placed eight times east edge against west edge, plus the row's own logic
(`mesh_row`): the throttle hub, boundary stages on the sixteen north and south links, row-end stages, the clock
multiplexer and the reset synchronizer. Each stop routes 144-bit flits on two virtual channels between five ports
(north, south, east, west and the local caching agent) and raises a starvation flag that throttles local
injection at the other seven stops. The target is ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), with static IR closed
under a power-virus load.

![Routed row](runs/mesh_row.png)

The routed row of run signoff-5 (`make routed-pictures`, commit ed3cb62): the whole row on top, then stop 3
with its north and south channels. Stops are grey, flops orange, hold buffers crimson, port buffers blue, the
clock tree green and other logic grey; the M9 bump straps are purple and the M7 straps light blue. The boundary
stages sit in the channels right over and under each stop's pins, and the local port buffers along the east half
of the south channel. `runs/mesh_stop.png` is the routed stop of the same run.

**Version 1.0 (tag `v1.0`) is the released row: both levels read SIGNOFF PASS, and two of our own checks of
the row fail and stand open. The main line mends two faults of its RTL and its shift constraints, and is not
signed off yet.** The hand-off views come from run signoff-5 (commit ed3cb62), whose results this README and
the integration notes give unless a line names run signoff-6; `doc/release-notes.rst` has the release notes and
the faults of release 1.0.

Since release 1.0 (run signoff-6, `runs/signoff-6.rst`):

- The stop's RTL is mended at commit 464a99f. An ingress bank no longer takes part of a flit that arrives in
  its last reset cycle, and an input no longer chooses a head whose output's `ready` was low in the previous
  cycle, so its other channel leaves while a partner is in reset (one cycle of waiting is left, stated in the
  interface specification under Egress). The bench runs `reset_row` and `reset_partner` have cases that fail on
  release 1.0's RTL and pass on the mended one, and one more in `reset_partner` that catches the mutant of the
  output pointer that the change had let survive.
- The shift constraints leave `scan_en` free (commit 7893f92), so that OpenSTA passes the scan clock through the
  clock gates and `shift` times every register; the chip's test controller must then change `scan_en` only
  while `scan_clk` is stopped. With `scan_en` held at 1, as in release 1.0, a plain OpenSTA session left every
  register behind a clock gate unclocked in `shift` (5,198 of a stop's 5,808 registers, `runs/shift-constraints.rst`).
- The row's flow repairs hold at FF against a stop view whose clock-to-output arcs take each output's shortest
  path (commit a00655e), the cause of release 1.0's flat hold miss.
- The stop of run signoff-6, built from the mended RTL and the current constraints, reads SIGNOFF PASS with 27
  groups passed (commit d7dffad, `--record`): setup +2.06 ps at SS, hold +4.97 ps at FF, and in `shift` every
  register behind a clock gate timed (hold +5.0 ps, setup +8.56 ns at the 10 ns scan period). Its scan shift
  and clock report pass. Commit d7dffad keeps a port buffer on a local input whose stretch from the pin holds
  only hold buffers, which the first stop of the run had lost (sign-off's `port_buffers` on
  `local_out_credit[0]`).
- The row of run signoff-6 is not signed off: it routed clean (18 iterations), but its routing ECO, after
  repairs that left setup +10.04 ps and hold +10.02 ps on its own timing, left 12 shorts on M6 and V6 at stop 7's
  east edge, on four eastbound links from stop 7 to the east row-end stage, in each of four router sessions
  (commit 43a662f routes the nets that a marker names again in a new session, which did not clear them). The
  row's build therefore failed, and its sign-off and our own checks of it did not run. Every row figure below is
  release 1.0's.

What stands for release 1.0:

- The row reads SIGNOFF PASS, 31 passed, also with `--release`: setup +8.63 ps at SS, hold +9.34 ps at FF,
  static drop 0.99% (VDD) and 1.18% (VSS) against 1.4%, clock slew 26.8 ps at TT, and DRC, LVS and routing
  clean (run signoff-5, commit ed3cb62). The stop reads SIGNOFF PASS, 28 passed: setup +9.49 ps,
  hold +4.51 ps (runs signoff-4 and signoff-5, the same stop databases; `--release` in run signoff-4).
- Our own checks of that run that pass: scan shift at both levels, the stop's clock report, the floorplan
  checks at both levels, the IR of every stop instance at 1.25 times power-virus power and `make handoff`.
- The row's miss of run signoff-4 (setup -1.36 ps on `south_out_credit[9]`) had its cause in the routing ECO,
  which chose the register that the port budgets count from before it read the extracted parasitics, 11.6 ps
  before sign-off's choice. The ECO now reads them first and gives a hold cell to each endpoint that its hold
  repair leaves under the margin (commit ed3cb62).

What is open (each stands in `signoff/pending` with its figure):

- Flat timing of the row fails hold at FF by 5.3 ps on 132 stop-to-row endpoints (stop 7 into the east
  row-end stage, in `func` and `shift`), where sign-off on the stop's views reads +10.04 ps at worst. The stop's
  timing views carry one clock-to-output arc an output, from its longest path (301 ps at FF on
  `east_out_flit[140]`, whose shortest path takes about 171 ps), so the row's flow and sign-off read those hold paths
  too kindly. The row's flow now repairs against a hold view of the stop (commit a00655e), which no routed row
  has been judged with yet. Flat setup passes (+5.2 ps at SS), the header bits' miss of run row-11 included.
  The row's own Liberty views (`make handoff`) are written the same way: chip integration should time hold
  into the row's outputs flat, or from the row's netlist and SPEF (see the integration notes).
- The clock report finds 25 stop-to-row pairs over the plan's 56 ps setup clock difference at SS (to 86.3 ps)
  and 34 over its 36 ps hold difference at FF (to 56.1 ps), after three attempts (runs row-6 to row-8).
- The two levels have not read SIGNOFF PASS in one `make signoff` from a clean checkout. Run signoff-4 (commit
  8b5e433) was that call: it reached the row's GDS in 6 h 49 min and the row's sign-off missed setup by
  1.36 ps. Run signoff-5 is `make signoff` in that build at commit ed3cb62, which ran again only the row's
  routing ECO and what follows it (52 min to the row's GDS, 1 h 31 min to the row's sign-off). A clean call
  takes about 7.5 hours on this machine. Run signoff-6 is such a call on the mended RTL.

The row's sign-off of `shift` with the current constraints has not been run yet. Release 1.0's row was signed
off with `scan_en` held at 1, which sign-off's own reading clocks through the gates, but which leaves the
registers behind them unclocked in a plain OpenSTA session (5,220 of the row's 5,387 registers on its
synthesized netlist).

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
hand survives every bench run).

## Targets and results

Figures name the run that made them; `runs/README.rst` has the run table.

| target | specification | measured | run |
|---|---|---|---|
| mesh clock, stop (SS, extracted, after the ECO and the local round) | 909 ps, setup and hold met | setup +9.49 ps, hold +4.51 ps (FF); every local input, the header bits included, at 395 ps | signoff-4 (8b5e433) |
| stop sign-off | SIGNOFF PASS | PASS, 28 passed, also with `--release` | signoff-4 (8b5e433); PASS, 28 passed, in signoff-5 (ed3cb62) |
| stop DRC, LVS, routing | clean | DRC 0 in the 36 windows run, LVS and routing pass | signoff-4 (8b5e433) |
| stop static IR at power-virus power | 1.0% (stop's share) | VSS 0.82% | signoff-4 (8b5e433); VDD 0.37% in stop-8 |
| main line's stop: setup and hold (SS and FF, extracted, `func` and `shift`) | 909 ps, setup and hold met | setup +2.06 ps, hold +4.97 ps | signoff-6 (d7dffad) |
| main line's stop: sign-off | SIGNOFF PASS | PASS, 27 passed (`--record`): DRC 0 in the 36 windows run, LVS and routing pass, IR 0.53%, 8.98 mW, 26,175 routed cells | signoff-6 (d7dffad) |
| static IR at 1.25 x power-virus power | at most 3% per rail | worst stop instance 2.46% (stop0 VSS), row's own cells 1.86% (VSS) | `scripts/ir_instances.sh` in signoff-5 (ed3cb62) |
| row static IR at power-virus power | 1.4% (row's share) | VDD 0.99%, VSS 1.18% | signoff-5 (ed3cb62) |
| row sign-off | SIGNOFF PASS | PASS, 31 passed, also with `--release` | signoff-5 (ed3cb62) |
| row setup and hold (sign-off, extracted, on the stop's views) | met | setup +8.63 ps (SS), hold +9.34 ps (FF, `shift`; +10.04 ps in `func`) | signoff-5 |
| row routing, DRC, LVS | clean | no router marker, DRC 0 in the 156 windows run, LVS clean | signoff-5 |
| row slew | at most 0.32 ns | 0.253 ns at SS (`hub/_32_/Y`) | signoff-5 |
| row clock slew at TT | at most 60 ps | 26.8 ps | signoff-5 |
| row flat timing (own check) | met | FAIL: hold -5.3 ps at FF on 132 stop-to-row endpoints (stop 7 into the east stage); setup met (+5.2 ps at SS) | signoff-5 |
| row clock report (own check) | plan's 56 ps (SS) and 36 ps (FF) | FAIL: 25 pairs to 86.3 ps, 34 pairs to 56.1 ps | signoff-5 |
| row scan shift (own check) | every chain shifts | PASS | signoff-5 |
| hand-off views (own check) | every view written and read back | HANDOFF PASS | signoff-5 (ed3cb62) |
| uncontended pass-through | at most 5 cycles | 4 cycles | bench `test=latency` |
| starvation flag to throttle | at most 6 cycles | 4 cycles | bench `test=throttle` |
| credit loop shortfall | 0 | 0 | bench `test=power_virus` |
| SLVT share | at most 32% of cells | stop 3.2% (833 of 26,398) after the ECO, row 4.2% of its logic cells routed | stop-9, row-9 |
| stop outline | about 4:1 at 54%, at most 6,509 um2 | 160.704 x 40.500 um (6,508.5 um2), 54.00% at the floorplan, 66.6% routed | signoff-3 (1263102) |
| row channels | at most 10 um | 8.64 (north), 8.64 (south), 5.18 (ends) um | row-11; floorplan check PASS in signoff-5 |
| row die | at most 78,991 um2 | 1,296.000 x 57.780 um (74,882.9 um2) | signoff-5 |
| cells per stop | 26,000 planned | 18,345 at synthesis (E = 5), 26,398 routed (5,123 hold buffers) | signoff-3 (1263102), `make cell-classes` |
| row's own cells | 13,000 planned | 10,992 at synthesis, 26,690 routed | signoff-5 |
| power at power-virus activity | | row 80.4 mW; one stop 8.86 mW | signoff-5 (ed3cb62); signoff-4 (8b5e433) |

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
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the release notes
(`doc/release-notes.rst`). `runs/` keeps the run table and a
record of each run that decided something.
