Run signoff-8: both levels from an empty build on the stop with its pins clear of the grid
===========================================================================================

This machine had no build. From 22:25, in the main checkout at ee1d384 (the flow of 18901e0: the stop's M5
straps on the M3 tracks, its M3 pins moved off the grid's pads, and its local round's slew step), an empty
``build/``: ``make mesh_stop-final``, then ``make mesh_stop-views mesh_row-final``, each at 8 threads a stage and
14 for routing. Then, each with its own ``--out``: ``signoff run`` on the stop with ``--record`` and with
``--release``, the same on the row, and the own checks of both levels as ``scripts/signoff.sh`` calls them.
``make signoff`` itself was not called. The commits after ee1d384 (c430f9b, e933c05, 580de9b) change no flow
input; 580de9b makes sign-off run the M1 to M3 spacing deck as an own deck, and every sign-off run here is at
that commit's configuration.

Stop
----

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - synthesis to the clock tree
     - 22:36
     -
   * - global route
     - 22:41
     - no overflow
   * - detailed route (14 threads)
     - 23:09 (27 min 25 s, 13.9 GB peak)
     - markers 12,555, 2,003, 1,551, 70, 2, 2, 0 in 7 iterations
   * - timing ECO, detailed route
     -
     - markers 1,031, 617, 593, 4, 4, 0
   * - local round
     -
     - before the changes ``local_in_valid`` setup -27.8 ps; markers 816, 302, 282, 15, 2, 2, 0
   * - fill, final report, GDS
     - 23:46
     - the flow's final report: setup +1.07 ps, TNS 0

Every count and figure above equals that of the stop of run stop-10 at 18901e0, which was built in a clone at
six threads for its local round: its sign-off figures below are the same to the last digit.

Row
---

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - the stop's views (one session a corner), synthesis to the clock tree
     - 00:00
     -
   * - global route
     - 00:04
     - no overflow (total 0 on M1 to M8)
   * - detailed route (14 threads)
     - 00:29 (24 min 54 s, 18.7 GB peak)
     - markers 5,840, 572, 246, 9, ... 2: the router ran to its iteration limit with 2 markers left, a short
       on M6 and a cut short on V6 between ``east_stage/_180_`` and stop 7's obstruction at x = 1290.74 um,
       the stop's east edge (``5_route_drc.rpt``)
   * - routing ECO, repairs (extracted row)
     -
     - 48 routing obstructions on M5 to M7 along the stops' east and west edges; one endpoint under the hold
       margin took an HB1xp67 (``boundary[6].south_stage/inner_in_flit[77]``, hold 9.29 to 20.47 ps); 96 new
       or resized cells legalized; 41 nets routed again, one of them for the router's marker
   * - routing ECO, detailed route, one session
     -
     - markers 660, 404, 403, 26, 1, 1, 0
   * - clock slew, local port buffers, fill, final report, GDS
     - 00:51
     - clock slew 25.1 ps at TT, no driver moved; 8 local port buffers to SLVT; the flow's final report setup
       +9.59 ps

The row's first detailed route did not end clean, as it did in runs signoff-6 (18 iterations) and stop-10 (the
row on the first stop); the ECO's edge obstructions, made for the same kind of short (run signoff-7), routed
the net clean.

Checks
------

Stop (``build/mesh_stop``):

- ``signoff run signoff/mesh_stop.toml --record`` (main checkout, ``-j 6``): **SIGNOFF PASS, 27 passed**, the
  lock read 2 of 2; setup +1.39 ps at SS, hold +2.84 ps at FF (``func`` and ``shift``), static drop 0.58%,
  8.99 mW, clock slew 32.3 ps, DRC 0 in the 36 windows run and ``own/metal_spacing`` passed on the whole GDS,
  LVS and routing clean. ``runs/signoff.csv``'s stop lines did not change.
- ``signoff run signoff/mesh_stop.toml --release``: **SIGNOFF PASS, 28 passed**.
- ``make mesh_stop-check-final``: every item passes, ``pins/clearance/M3`` and ``/M4`` with 0 pins; SLVT 518 of
  26,418 cells (2.0%).
- ``make mesh_stop-check-spacing``: ``METAL SPACING PASS``.
- ``scripts/scan_shift.sh mesh_stop``: ``SCAN SHIFT PASS``, 76 s of simulation.
- ``scripts/clock_report.sh mesh_stop``: ``CLOCK REPORT PASS``.

Sign-off's own deck seen to fail: the stop's GDS of this run with one M3 wire of 18 x 100 nm drawn 12 nm beyond
a line end at (80.33, 14.99) um, in a scratch clone whose ``[files] gds`` named that copy, ``signoff run
--only drc``: ``SIGNOFF FAIL``, item ``own/metal_spacing/M3.S.1.floor``, 1 marker, while the flow's deck on its
36 windows read 0.

Row (``build/mesh_row``):

- ``signoff run signoff/mesh_row.toml --record`` (``-j 8``, 28 min): **SIGNOFF PASS, 30 passed**, the lock read 2
  of 2, ``levels`` reading the stop's PASS above; setup +9.71 ps at SS, hold +9.02 ps at FF (``func`` and
  ``shift``), static drop VDD 0.99% and VSS 1.24% against 1.4%, 81.43 mW, clock slew 25.1 ps at TT, port skew
  21.7 ps at SS, DRC 0 in the 156 windows run and ``own/metal_spacing`` passed on the whole GDS (the eight
  stops' layout included), LVS and routing clean. It wrote the row's lines of ``runs/signoff.csv``.
- ``signoff run signoff/mesh_row.toml --release`` (``-j 6``): **SIGNOFF PASS, 31 passed**.
- ``make mesh_row-check-floorplan``: ``ROW FLOORPLAN PASS``; SLVT 382 of 28,492 logic cells (1.3%); 0 row nets
  with M6 inside a stop.
- ``make mesh_row-check-spacing``: ``METAL SPACING PASS`` (the eight stops' layout included).
- ``scripts/scan_shift.sh mesh_row``: ``SCAN SHIFT PASS``, 350 s of simulation.
- ``scripts/ir_instances.sh``: ``IR INSTANCES PASS``; worst stop instance ``stop0`` VSS 2.142%, row's own cells
  VSS 1.931%, against 3%.
- ``scripts/clock_report.sh mesh_row``: ``CLOCK REPORT FAIL``: 29 stop-to-row and stop-to-stop pairs over the
  plan's 56 ps setup clock difference at SS (to 104.6 ps, stop 0's starvation flag into the row) and 24 over
  its 36 ps hold difference at FF (to 54.1 ps, stop 4 west into stop 3). Sign-off meets setup and hold on
  every such pair.
- ``scripts/flat_timing.sh`` (408 s): ``FLAT TIMING FAIL``, on ``func`` at SS alone: setup -2.4 ps from
  ``local_out_ready[6]`` into ``stop6/ingress[2].bank.head_route[0][0]`` and -2.3 ps on the same path of stop 7
  (TNS -4.6 ps, 2 of 108,188 endpoints); inside a stop +16.1 ps, stop to stop +22.9 ps. ``func`` and ``shift``
  hold at FF +9.0 ps (row internal; stop to row +12.2 ps, inside a stop +9.3 ps); ``shift`` setup +837.2 ps.
  On stop 6's path (``build/flat_timing/func_slow_setup.rpt``) the input reaches the stop's pin at 974.9 ps
  through the SLVT port buffer ``input1344`` (29.4 ps), and the path inside the stop takes 441 ps to the
  register, whose clock arrives at 549.7 ps; the stop holds ``local_out_ready`` at 350 ps for its feedthrough to
  ``local_out_valid`` (design review, row 21). Release 1.1 (run signoff-7) read +10.0 ps.
- ``make handoff``: ``HANDOFF PASS``: every view written and read back by its consumer.

``runs/mesh_row-signoff-8.png`` and ``runs/mesh_stop-signoff-8.png`` are this run's row and stop (``make
mesh_row-routed-picture`` and ``make mesh_stop-routed-picture``).
