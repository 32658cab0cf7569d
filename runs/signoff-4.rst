Run signoff-4: make signoff from a clean checkout of 8b5e433, in one call
=========================================================================

``make signoff`` (``scripts/signoff.sh``) ran in one call at 08:09 in a new clone of commit 8b5e433, with
``build/`` a link to an empty folder outside the checkout and the machine otherwise idle but for the landing
checks of one commit, run at the lowest priority. The commit gives the flow's thread counts as two make
variables, ``STAGE_THREADS`` and ``ROUTE_THREADS``, and ``make signoff`` sets them to 8 and 14 (before: 4 and
8), since this call has the machine to itself and its stages run one after another. At 4 and 8 threads a
clean run needed about 9.5 hours on this machine (runs signoff-2 and signoff-3), more than a working session.

Thread counts
-------------

The counts are no input of any stage's stamp, since no result depends on them. Two tests were run:

* The flow's test design (``gcd`` on the kit) through detailed routing at 2 and at 7 threads: every database,
  from synthesis to the routed one, had the same checksum at both counts.
* The stop in this run against run signoff-3 (commit 1263102, whose stop stages have the same inputs up to the
  timing ECO) at 4 and 8 threads: the databases after synthesis, floorplan, global placement, placement, the
  clock tree, global routing, detailed routing (``5_2_route.odb``) and fill have the same checksums. The router
  gave the same markers in each of its 33 iterations (12,412, 2,679, 2,186, 217, ... 2, 0).

Stop
----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis to global route, 8 threads
     - 27 min (39 min at 4 threads in run signoff-3)
     - global route 11 min 18 s (19 min 51 s)
   * - detailed route, 14 threads
     - 1 h 36 min 56 s (2 h 25 min 9 s at 8 threads), 958% CPU, 13.7 GB peak
     - no marker after 33 iterations, the same database as at 8 threads
   * - timing ECO and its routing, one session
     - 46 min (10:14 to 10:59)
     - 19 nets split on a pin taken off first; markers 980, 615, 600, 8, 1, 0: the same as the trial of run
       stop-eco-route on the same input (three sessions in run signoff-2)
   * - local round, one session
     - 47 min (11:00 to 11:47), 14.4 GB peak
     - 11 nets split on a pin taken off first; markers 839, 307, 265, 11, 9, 9, 0
   * - fill, final report and GDS
     - 5 min
     -
   * - stop build in this call
     - 13,368 s (3 h 43 min)
     - PASS
   * - stop sign-off, beside the row's build
     - 1,292 s
     - SIGNOFF PASS, 28 passed (lock included); not applicable: frozen, macros, antenna, rebuilt, levels,
       faults

``mesh_stop: setup_slack_ns=0.00949 hold_slack_ns=0.004514 power_mw=8.8609 placed_cells=26398
ir_drop_pct=0.824``

Setup is +9.49 ps at SS (run stop-9 and signoff-3: +8.43 ps) and hold +4.51 ps at FF (+4.55 ps): the ECO's and
the local round's routes differ from run signoff-3 on the nets that the routing step now takes off first.

Row
---

The row's build began at 11:52 on the stop's views, beside the stop's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis to global route, 8 threads
     - 11:52 to 12:50
     -
   * - detailed route, 14 threads
     - 1 h 3 min 20 s (80 min at 8 threads beside another route in run signoff-3), 957% CPU, 18.0 GB peak
     - no marker after 18 iterations (5,989, 536, 229, 5, 2, 2, 1, ... 1, 0)
   * - routing ECO, extraction
     - 13:50 to 13:51
     -
   * - routing ECO, one session
     - 13:52 to 14:47
     - before the repairs setup +14.42 ps and hold -1.80 ps on the extracted row; 132 new or resized cells, 264
       nets routed again, 23 nets split on a pin taken off first; markers 541, 388, 373, 0 and no DRT-1231 (run
       signoff-3, without that step, stopped on it in each of its first three sessions)
   * - clock slew stage (TT, extracted)
     - 14:47 to 14:49
     - every one of the 5,391 register clock pins at 26.7 ps or less, none over 55 ps, no swap (run row-12:
       73.7 ps)
   * - local port buffers
     - 14:49
     - the 8 ``local_out_ready`` port buffers to SLVT
   * - fill, final report and GDS with the stops merged in
     - 14:49 to 14:58
     -
   * - row build in this call
     - 11,177 s (3 h 6 min)
     - PASS

The call reached the row's GDS at 14:58, 6 h 49 min after its start (stop 13,368 s, row 11,177 s).

The stop's scan shift (``SCAN SHIFT PASS``, 146 s) and clock report (``CLOCK REPORT PASS``, 29 s) passed
beside the row's sign-off. The row's sign-off (``signoff run signoff/mesh_row.toml``, from 15:00) failed
``slack``: setup -1.36 ps at SS in ``func`` on 2 of 16,854 endpoints (TNS -1.37 ps), worst from the input port
``south_out_credit[9]`` into ``boundary[4].south_stage/inner_out_credit[1]``, the same class of path as
``south_out_credit[5]`` in run row-9 (-1.4 ps), which the routing ECO's 10 ps setup margin was set to cover.
Every other group read up to 15:18 passed (lock, size, placement, structure, grid, design, equiv, parasitics,
electrical, crossings, corners, rtl, macros, bench, coverage, gatesim, routing, power, lvs, ir, mutants). The
working session had to end at that point, so the rest of the row's sign-off and the row's own checks (floorplan
check, scan shift, clock report, flat timing, the IR of every stop instance and ``make handoff``) were not
read in this record, and the run ended with the session. The setup miss is listed in ``signoff/pending``; its
repair was not tried.

Own checks
----------

Beside the run, on this build's stop, in the checkout of the next commits (documents only since 8b5e433), each
with an ``--out`` of its own: ``signoff run signoff/mesh_stop.toml --record`` (SIGNOFF PASS, 27 passed; the
figures above written into ``runs/signoff.csv``, whose stop lines were still run stop-7's), then ``--release``:
SIGNOFF PASS, 28 passed, with the release bars applied.

On the routed row of run signoff-3 (before its routing ECO, whose only new cells are on data nets), the clock
slew stage's search step (``flow/mesh_row/clock_slew.tcl``) read every one of the 5,391 register clock pins at
30.6 ps or less at TT (run row-12: 73.7 ps), none over its 55 ps, so the tree step's move of leaf and lockup
buffers to their registers holds after routing. The same step warns 1,000 times that a node of the extracted
parasitics is not found (STA-1652): 181 nets share their name with an instance, which the final stage renames
but this step does not. With the same renaming added in the probe's own copy of the step, there was no such
warning and the same 30.6 ps, so the figure stands; the step as committed still drops those elements.
