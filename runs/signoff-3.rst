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

The stop's own checks were run on this stop beside the row's build, each with a folder of its own, since
``make signoff`` runs them only after the row's build: ``scripts/scan_shift.sh mesh_stop`` passed (8 chains of
725 flops, each through its lockup latch, 181 s) and ``scripts/clock_report.sh mesh_stop`` passed at both
corners (45 s; mean setup difference east to west 24.5 ps and west to east 45.0 ps at SS, against 56 ps).

The stop's sign-off was also run with ``--release`` in the same checkout (``--out`` of its own, four cores):
SIGNOFF PASS, 27 passed, with the release bars applied, so nothing of the stop is open.

Row
---

The row's build started at 02:01 on the stop's views. Its detailed route converged to no marker in 16 iterations
(5,901, 491, 221, 2, then 1 until the last) in 80 min at 16.9 GB and eight threads, where run row-11's took 24.3
min on another machine. Its routing ECO read setup +1.47 ps and hold -0.08 ps on the extracted row before the
repairs, legalized 203 new or resized cells and took the wires off 82 nets, and after the repairs, with every net
estimated from global routing, read setup -9.03 ps and hold -21.24 ps (on the stop the same estimate read hold
-31 ps where sign-off found it met, run stop-6). Its first routing session stopped on DRT-1231 after 37 min, in
its first iteration, at ``east_stage/outer_out_flit[19]``'s scan enable, one of the 21 nets that the ECO's
routing step now takes off first (run stop-eco-route), and the second session stopped the same way after 65 min,
at the start of its third iteration, at ``boundary[5].south_stage/outer_out_flit[102]``'s scan enable, also one
of the 21. The third session (06:03) stopped the same way after 66 min, at the start of its third iteration, at
``boundary[2].north_stage/outer_out_flit[33]``'s scan enable, again one of the 21. The fourth and last session
began at 07:09 and was at 80% of its first iteration when the working session ended and the run with it. So the
routing ECO, the clock slew stage, the final stage, the row's sign-off and every own check of the row were not
run, and this record has no result of the row after its detailed route. Resuming the run at this commit would
route the ECO again from its first session (the round removes its retry database) and, since the flow repeats,
stop on the same three pins.

The ECO routing trial of run stop-eco-route ran beside the route's first iterations on eight threads of its
own, at a lower priority once that was seen (its scheduling group set to nice 19 at 03:34). The route's thread
count is fixed, so its markers do not depend on that, but its time does.

Not run
-------

The row's routing ECO to its end, its clock slew and final stages, its sign-off, floorplan check, scan shift and
clock report, flat timing, the IR of every stop instance and ``make handoff``.
