Run signoff-3: make signoff on the database of run signoff-2, commit 1263102
=============================================================================

``make signoff`` (``scripts/signoff.sh``) ran in one call at 00:45 in the checkout of run signoff-2, brought
forward from commit 1832f09 to 1263102. The commits between them change only the row's tree step
(``flow/mesh_row/cts.tcl``, each lockup buffer beside its latch) and documents, so every stop stage's inputs
kept their checksums and the stop's build went on from where run signoff-2 had been stopped: its database at
the end of the timing ECO, routed clean in the third ECO session. Nothing of the row had been built in that
checkout, so the row came from its sources. This is therefore not the clean one-call run that sign-off of the
row needs. It is the first build of both levels from the current commits, and release 1.0 is to be taken from
it.

Stop
----

The stop repeats run stop-9 exactly, as the fixed thread counts should make it: the local round gave the same
markers (830, 305, 262, 19, 11, 11, 0) and sign-off the same figures.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - local round, routing session
     - 63 min 25 s (20 min 40 s in run stop-9, on another machine)
     - routed clean in its first session, 12.5 GB at eight threads
   * - final stage and GDS
     - 5 min
     -
   * - stop build in this call
     - 4,577 s
     - PASS
   * - stop sign-off, beside the row's build
     - 1,012 s
     - SIGNOFF PASS, 27 passed (``lock`` not applicable, since this checkout has no locked copy of the limits beside it)

``mesh_stop: setup_slack_ns=0.008425 hold_slack_ns=0.004546 power_mw=8.8619 placed_cells=26398
ir_drop_pct=0.824``

The stop's sign-off was also run with ``--release`` in the same checkout (``--out`` of its own, four cores):
SIGNOFF PASS, 27 passed, with the release bars applied, so nothing of the stop is open.

Row
---

The row's build started at 02:01 on the stop's views. Its detailed route is far slower on this machine than in
run row-11 on another one: the first iteration took 38 min (5,901 markers; 5,707 in run row-11, whose whole
route took 24.3 min), at 15.8 GB and eight threads. When this record was written the route was in its
second iteration, with the routing ECO, the clock slew stage, the final stage, the row's sign-off and every
own check of the row still to come, so it has no result of the row yet. The run was left going.

The ECO routing trial of run stop-eco-route ran beside the route's first iterations on eight threads of its
own, at a lower priority once that was seen (its scheduling group set to nice 19 at 03:34). The route's thread
count is fixed, so its markers do not depend on that, but its time does.

Not run
-------

Up to the time of this record: the row's sign-off, the row's floorplan check, scan shift and clock report of
both levels, flat timing, the IR of every stop instance and ``make handoff``.
