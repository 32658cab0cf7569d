Run row-10: a VDD strap in each end channel, on stop-7's views
==============================================================

This run rebuilt the row from its floorplan (commit 1dfaef5) on the views of run stop-7, with two changes
against run row-9:

- one more VDD strap on M7 in each end channel (``flow/mesh_row/pdn.tcl``), at x = 4.4 and 1,295.2 um;
- the routing ECO's repair round keeps 10 ps of setup instead of 5 (hold margin still 5 ps).

Why the straps
--------------

Sign-off's voltage map of run row-9 put the worst VDD drop (1.65%) on M1 at the east end, x = 1,295.7 um, with
the drop rising by 2 mV over the last 3 um of rail. The last VDD strap there stands at x = 1,291.24 um, so the
end channel's easternmost cells, among them five of the east stage's clock buffers, hang 4.5 um out on the
0.018 um M1 and M2 rails, fed through two-column via stacks (17.2 ohm a cut on V1 to V3 in sign-off's
resistances). Inside the row the drop stayed under 0.93%. By region, from the same map:

.. list-table::
   :header-rows: 1

   * - region
     - VDD
     - VSS
   * - east end channel
     - 1.648%
     - 0.681%
   * - west end channel
     - 1.373%
     - 1.159%
   * - north channel
     - 0.931%
     - 0.876%
   * - south channel
     - 0.733%
     - 0.760%
   * - stop pins
     - 0.895%
     - 0.801%

The straps were judged before the build: row-9's routed row was regridded in a scratch OpenROAD session (its
supply wires and V6 obstructions taken off, ``pdn.tcl`` and the rail via pieces run again) and solved with
sign-off's own script, power and sources. The unchanged grid gave back 1.65% (854,410 resistors, as in
sign-off); with the two straps it read 0.99% on VDD and 1.16% on VSS.

Build
-----

- Detailed route: 5662 509 258 13 7 5 5 1 ... 0 in 19 iterations, 26.5 min, 16.9 GB at 8 threads.
- Routing ECO: before the repairs setup +4.47 ps and hold -4.15 ps on the extracted row; 98 new or resized
  cells, 142 nets routed again (345 337 337 0).
- The flow's final report read setup +9.03 ps and hold -2.27 ps (``south_in_flit[497]`` at FF).

Sign-off
--------

``signoff run signoff/mesh_row.toml -j 4``, with the pending list of run row-9: **SIGNOFF FAIL**, 29 passed.

.. list-table::
   :header-rows: 1

   * - group
     - run row-9 (second build)
     - run row-10
   * - ir
     - OPEN: VDD 1.65% (limit 1.4%)
     - VDD 0.99%, VSS 1.16%; FAIL only because the pending row ``mesh_row:ir`` no longer fails
   * - slack
     - FAIL: setup -1.4 ps on ``south_out_credit[5]``
     - setup met (+3.99 ps); hold -0.1 ps (``func``) and -1.09 ps (``shift``) at FF on 2 endpoints,
       ``south_in_flit[497]`` into ``boundary[3].south_stage/inner_in_flit[65]``
   * - drc (156 windows), routing, lvs
     - pass
     - pass: the new stacks in the end channels brought back no M3 spacing marker
   * - power
     - 80.26 mW
     - 80.26 mW

Flat timing (``scripts/flat_timing.sh``) on this row, whose stops are still stop-7's: FLAT TIMING FAIL. Setup
at SS -14.7 ps on 20 local port endpoints (``local_in_valid`` into the stops' ingress flit clock gates, TNS
-85.8 ps); hold at FF -2.6 ps on 37 stop-to-row endpoints (``stop7/egress`` into ``east_stage/outer_out_flit``,
both modes) and -0.1 ps on ``south_in_flit[497]``.

The hold misses are what the ECO left with 5 ps of hold margin on the stop's views. The next build keeps 10 ps
(commit 5abde1e) and runs on the stop of run stop-8.
