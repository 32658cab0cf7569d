Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty unless a note says otherwise. Hold is at FF. Overflow and DRC count only from global and detailed
routing; runs that did not reach them read "not run".

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - stop-1, E = 4
     - ``mesh_stop``
     - detailed placement
     - -368.4
     - -543,358
     - not run
     - not run
     - not run
     - 2,537 (synthesis)
     - ``mesh_stop-trial.rst``
   * - stop-2, E = 5 (trial)
     - ``mesh_stop``
     - detailed placement
     - -145.9
     - -13,266
     - not run
     - not run
     - not run
     - 3,600 (58%)
     - ``mesh_stop-trial.rst``
   * - stop-3, final stop RTL
     - ``mesh_stop``
     - detailed placement
     - -28.2
     - -263
     - not run
     - not run
     - not run
     - 3,655 (57%)
     - ``mesh_stop-3.rst``
   * - stop-3, stock tree (trial)
     - ``mesh_stop``
     - clock tree, stopped in repair (RSZ-0060)
     - -349 (ideal-clock port delays)
     - -35,462
     - -338
     - not run
     - not run
     - not kept
     - ``mesh_stop-cts-trial.rst``
   * - stop-cts, tree and global route on stop-3
     - ``mesh_stop``
     - global route
     - -4.5
     - -7.4
     - +9.8 (FF)
     - 0
     - not run
     - 4,538 (71%, 8,539 hold buffers)
     - ``mesh_stop-cts.rst``
   * - stop-4, scan reorder, route and ECO
     - ``mesh_stop``
     - GDS and sign-off (OPEN, slew on one net)
     - +3.6 (sign-off, extracted; -35.1 before the ECO)
     - 0
     - +3.7 (FF)
     - 0
     - 0 (36 of 85 windows)
     - 4,203 (65.8%)
     - ``mesh_stop-4.rst``
   * - stop-5, outline in 1.728 um columns, slew margin
     - ``mesh_stop``
     - GDS and sign-off (OPEN, slack and slew)
     - -2.8 (sign-off, extracted; -39.1 before the ECO)
     - -5.2
     - +2.1 (FF)
     - 0
     - 0 (36 of 85 windows)
     - 4,197 (65.7%)
     - ``mesh_stop-5.rst``
   * - stop-6, routing ECO (slew split, output sizing)
     - ``mesh_stop``
     - GDS and sign-off (PASS)
     - +5.6 (sign-off, extracted)
     - 0
     - +1.6 (FF)
     - 0
     - 0 (36 of 85 windows)
     - 4,199 (65.7%)
     - ``mesh_stop-6.rst``
   * - stop-7, local inputs with -36 ps, ECO routing retried in new sessions
     - ``mesh_stop``
     - GDS and sign-off (PASS)
     - +2.6 (sign-off, extracted)
     - 0
     - +0.8 (FF)
     - 0
     - 0 (36 of 85 windows)
     - 4,234 (65.9%)
     - ``mesh_stop-7.rst``
   * - row-3, own clock trunk on stop-4's views
     - ``mesh_row``
     - clock tree; global routing stopped in pin access (stop pins off the row's tracks)
     - -6.1 (placement estimate)
     - not run
     - +3.9 (FF, estimate)
     - not run
     - not run
     - not run
     - ``mesh_row-3.rst``
   * - row-4, stops on the row's tracks, 8.64 um channels
     - ``mesh_row``
     - detailed routing, stopped at 287 violations in iteration 16 (pins over rail via stacks, stop crossings)
     - -27.0 (global route, one port)
     - -27.0
     - +0.1 (FF, global route)
     - 3,100 (1,917 from the 27 stop crossings)
     - 287 (router, iteration 15)
     - 55,810 um2 die-level design area (75%)
     - ``mesh_row-4.rst``
   * - row-5, M7 open over the stops, pins off the via stacks, on stop-6's views
     - ``mesh_row``
     - GDS and sign-off (FAIL: clocks; OPEN: routing, DRC, parasitics, slack)
     - -10.5 (sign-off, extracted; one port)
     - -10.5
     - -26.0 (FF, shift)
     - 0
     - 84 (router, after nine iterations)
     - 3,701 outside the stops
     - ``mesh_row-5.rst``
   * - row-6, grid cut pitch and narrow M9 straps, trunk on M4 to M7, lockup taps, abutment wires
     - ``mesh_row``
     - GDS and sign-off (FAIL: ir, lvs, electrical; OPEN: routing, slack)
     - +0.008 (sign-off, extracted)
     - 0
     - -4.1 (FF, shift; 10 local-port endpoints)
     - 0
     - 42 (router, after eight iterations)
     - 3,773 outside the stops
     - ``mesh_row-6.rst``
   * - row-7, on stop-7's views, a bump source on every strap, slew margin
     - ``mesh_row``
     - GDS and sign-off (OPEN: routing, drc, lvs, slack, electrical; a first run FAILED on stale pending
       rows)
     - +6.0 (sign-off, extracted)
     - 0
     - -1.3 (FF; one scan path)
     - 0
     - 18 (router, after eight iterations); 6 in the deck's 156 windows
     - 3,674 outside the stops
     - ``mesh_row-7.rst``
   * - row-8, stop edges, narrow stacks, rail vias in pieces, leaf buffers, routing ECO with tap trims
     - ``mesh_row``
     - GDS and sign-off (FAIL: grid, ir; routing, drc, lvs, electrical pass with stale pending rows; OPEN:
       slack)
     - -2.4 (sign-off, extracted; 5 local inputs)
     - 0
     - -3.0 (FF, shift; 51 inbound link inputs)
     - 0
     - 0 (router, converged in 22 iterations); 0 in the deck's 156 windows
     - 3,711 outside the stops
     - ``mesh_row-8.rst``
   * - row-9, routing ECO without tap trims, repair round alone (two builds)
     - ``mesh_row``
     - GDS and sign-off (second build: FAIL: slack; OPEN: ir)
     - -1.4 (sign-off, extracted; one credit input)
     - 0
     - met (FF, both modes)
     - 0
     - 0 (router and ECO route); 0 in the deck's 156 windows
     - 3,710 outside the stops
     - ``mesh_row-9.rst``
   * - signoff-1, ``make signoff`` from a clean checkout of 513a506
     - both
     - the stop to GDS and SIGNOFF PASS; stopped by hand in the row's build
     - +2.57 (the stop, as in stop-7)
     - 0
     - +0.78 (FF)
     - 0
     - 0
     - 6,508.5 (die, stop)
     - ``signoff-1.rst``
   * - stop-8, local round on stop-7's routed ECO stop (two builds)
     - ``mesh_stop``
     - GDS and SIGNOFF PASS (second build)
     - +6.42 (sign-off; first build -36.95 in the flow's report)
     - 0
     - +4.97 (FF)
     - 3 (incremental, left to the router)
     - 0 (router)
     - 6,508.5 (die)
     - ``mesh_stop-8.rst``
   * - row-10, a VDD strap in each end channel, on stop-7's views
     - ``mesh_row``
     - GDS and sign-off (FAIL: ir, whose pending row no longer fails; OPEN: slack, hold)
     - +3.99 (sign-off, extracted)
     - 0
     - -1.09 (FF, shift; 2 inbound link inputs)
     - 0
     - 0 (router, converged in 19 iterations); 0 in the deck's 156 windows
     - 3,709 outside the stops
     - ``mesh_row-10.rst``
   * - row-11, on stop-8's views, ECO keeping 10 ps of hold, clock slew stage (two sign-offs)
     - ``mesh_row``
     - GDS and SIGNOFF PASS, 31 passed (second sign-off; the first failed clock slew at TT on one pin)
     - +6.58 (sign-off, extracted)
     - 0
     - +3.42 (FF, shift)
     - 0
     - 0 (router, converged in 16 iterations; ECO route retried once on DRT-1231); 0 in the deck's 156 windows
     - 3,712.7 outside the stops
     - ``mesh_row-11.rst``
   * - stop-9, the header bits at 395 ps with their padding kept (local round on stop-7's routed ECO stop)
     - ``mesh_stop``
     - GDS and SIGNOFF PASS, 28 passed
     - +8.43 (sign-off, extracted)
     - 0
     - +4.55 (FF)
     - 0
     - 0 (router; the round's reroute 830 ... 0)
     - 6,508.5 (die)
     - ``mesh_stop-9.rst``
   * - row-12, on stop-9's views
     - ``mesh_row``
     - routing ECO; stopped at the clock slew stage (3 clock pins over, worst 73.7 ps at TT, 72.5 ps at SLVT)
     - not run (sign-off)
     - not run
     - not run
     - 0
     - 0 (router)
     - not read
     - ``mesh_row-12.rst``
   * - signoff-2, ``make signoff`` from a clean checkout of 1832f09
     - both
     - the end of the stop's timing ECO, 5 h 51 min after the start (detailed route as in stop-7, 2 h 25 min;
       three ECO routing sessions); the row, sign-off and own checks not reached
     - not run (sign-off)
     - not run
     - not run
     - 0 (stop)
     - 0 (stop's router)
     - 6,508.5 (die, stop)
     - ``signoff-2.rst``
   * - signoff-3, ``make signoff`` on signoff-2's database at 1263102
     - both
     - stop: GDS and SIGNOFF PASS, 27 passed, also with ``--release``, scan shift and clock report pass;
       row: routed clean; routing ECO stopped on DRT-1231 in three sessions, the fourth ended with the
       working session
     - +8.43 (stop, sign-off, extracted)
     - 0
     - +4.55 (FF, stop)
     - 0 (stop)
     - 0 (stop's router; the local round's reroute 830 ... 0)
     - 6,508.5 (die, stop)
     - ``signoff-3.rst``
   * - signoff-4, ``make signoff`` from a clean checkout of 8b5e433, routers on 14 threads
     - both
     - stop: GDS and SIGNOFF PASS, 28 passed (lock included), also with ``--release``, in 3 h 43 min; row:
       GDS in 3 h 6 min (routed clean, ECO in one session); its sign-off failed slack (-1.36 ps setup on an
       input port path); own checks of the row not read before the session ended
     - +9.49 (stop, sign-off, extracted)
     - 0
     - +4.51 (FF, stop)
     - 0 (stop)
     - 0 (stop's and row's routers)
     - 6,508.5 (die, stop)
     - ``signoff-4.rst``
   * - signoff-5, ``make signoff`` in signoff-4's build at ed3cb62 (the row's routing ECO onward)
     - both
     - row: ECO routed clean in one session, GDS in 52 min; SIGNOFF PASS, 31 passed, also with ``--release``;
       stop: SIGNOFF PASS, 28 passed (signoff-4's databases); own checks: scan shift (both), stop clock report,
       floorplans, IR instances and hand-off pass; row clock report and flat timing (hold -5.3 ps, stop to row)
       fail
     - +8.63 (row, sign-off, extracted)
     - 0
     - +9.34 (FF, row, ``shift``)
     - not run (incremental)
     - 0 (row's ECO router: 589, 388, 376, 0)
     - 74,882.9 (die, row)
     - ``signoff-5.rst``
   * - shift-constraints, ``shift`` with ``scan_en`` free, on the stop through its tree and the synthesized row
     - both
     - stop: clock tree; row: synthesis
     - +1,837.96 (stop, ``shift``, tree, placement parasitics)
     - 0
     - -38.26 (stop, ``shift`` and ``func`` alike, before global routing's repair)
     - not run
     - not run
     - 6,508.5 (die, stop)
     - ``shift-constraints.rst``
   * - signoff-6, ``make signoff`` in a new clone of 464a99f (mended RTL), restarted at d7dffad after the stop's
       first sign-off
     - both
     - stop: GDS, SIGNOFF PASS, 27 passed (``--record``), scan shift and clock report pass; first stop: FAIL on
       ``port_buffers`` (``local_out_credit[0]``); stop sign-off in the call PASS, 28 passed; row: routed clean
       (18 iterations), routing ECO left 12 shorts on M6 and V6 at stop 7's east edge after four sessions, row
       build FAIL, not signed off
     - +2.06 (stop, sign-off, extracted)
     - 0
     - +4.97 (FF, stop)
     - 0 (stop)
     - 0 (stop's routers: 30 iterations, ECO 1,092 to 0, local round 470 to 0)
     - 6,508.5 (die, stop)
     - ``signoff-6.rst``
   * - signoff-7, signoff-6's build at 0fdb2c8 (the row's routing ECO onward), then the row's sign-off and own
       checks
     - ``mesh_row``
     - row: ECO routed clean in one session (584, 408, 390, 32, 0), GDS; SIGNOFF PASS, 31 passed (30 with
       ``--record``); own checks: floorplan, scan shift, flat timing, IR instances and hand-off pass; clock
       report fails
     - +10.04 (row, sign-off, extracted)
     - 0
     - +6.09 (FF, row, ``shift``)
     - not run (incremental)
     - 0 (row's ECO router)
     - 74,882.9 (die, row)
     - ``signoff-7.rst``
   * - stop-10, the stop with its M5 straps on the M3 tracks and its M3 pins off the grid's pads (7ee604e), from
       the floorplan; local round again with its slew step (18901e0)
     - ``mesh_stop``
     - GDS; first sign-off FAIL on slew at FF (9 pins, 0.3226 ns); after the local round again SIGNOFF PASS, 26
       passed (``--record``); metal spacing PASS (release 1.1: 29 pins 13 nm from a pad); a row built on the
       first stop: metal spacing PASS, sign-off FAIL on ``levels`` alone (30 passed)
     - +1.39 (sign-off, extracted)
     - 0
     - +2.84 (FF)
     - 0
     - 0 (router: 12,555 ... 0 in 7 iterations, 34 min; ECO 1,031 ... 0; local round 816 ... 0)
     - 6,508.5 (die)
     - ``mesh_stop-10.rst``
   * - signoff-8, both levels from an empty build folder with the flow of 18901e0 (``make mesh_stop-final``,
       then ``make mesh_stop-views mesh_row-final``), sign-off at 580de9b's configuration (own M1 to M3
       spacing deck)
     - both
     - GDS of both; stop SIGNOFF PASS, 27 passed (``--record``), 28 with ``--release``; row SIGNOFF PASS, 30
       passed (``--record``), 31 with ``--release``; metal spacing, floorplan, scan shift, IR instances and
       hand-off pass; flat timing FAIL (setup -2.4 ps at SS, ``local_out_ready[6]`` and ``[7]``); row clock
       report FAIL
     - +1.39 (stop), +9.71 (row), sign-off, extracted
     - 0
     - +2.84 (FF, stop), +9.02 (FF, row)
     - 0
     - 0 (stop's router 7 iterations; row's first route ended with 2 markers at stop 7's east edge, routing ECO
       660 ... 0)
     - 6,508.5 (stop), 74,882.9 (row)
     - ``signoff-8.rst``
   * - stop-eco-route, the stop's ECO routing with nets split on a pin taken off first
     - ``mesh_stop``
     - ECO detailed route, one session, routed clean (three sessions in signoff-2)
     - not read
     - not read
     - not read
     - not run (incremental)
     - 0 (router: 980, 615, 600, 8, 1, 0)
     - 6,508.5 (die)
     - ``stop-eco-route.rst``
   * - row-1 (trial)
     - ``mesh_row``
     - detailed placement
     - +59.7
     - 0
     - -3.9 (before the tree)
     - not run
     - not run
     - 2,411 (row's own cells)
     - ``mesh_row-trial.rst``
   * - row-2, on stop-3's views
     - ``mesh_row``
     - detailed placement
     - -44.1
     - -44.1
     - not run
     - not run
     - not run
     - 19,052 own cells
     - ``mesh_row-2.rst``
