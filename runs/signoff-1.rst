Run signoff-1: make signoff from a clean checkout, stopped in the row's build
============================================================================

``make signoff`` (``scripts/signoff.sh``) was started in one call on a fresh clone of commit 513a506, with
``build/`` a link to an empty folder under ``/var/cache``, at 19:35 on the machine's clock. It was stopped by
hand after 10,868 s, in the row's build, once the row's routing ECO of that commit had been found to crash on
the build of run row-8 (extraction in the same session as the repairs, fixed in 646cddd). The rest of the
script, the row's sign-off and our own checks, did not run.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``stop_build``: ``make mesh_stop-final``
     - PASS; the ECO's detailed route stopped twice on DRT-1231 and routed clean in its third session
     - 9,766 s
   * - ``stop_floorplan``
     - PASS
     - 4 s
   * - ``stop_signoff``: ``signoff run signoff/mesh_stop.toml``
     - SIGNOFF PASS, 28 passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults)
     - 525 s
   * - ``row_build``: ``make mesh_stop-views mesh_row-final``
     - stopped by hand before the routing ECO
     - not finished
   * - the stop's scan shift and clock report, the row's sign-off and every own check of the row
     - not run
     - 

The stop came out the same as in run stop-7 in every figure that sign-off reports: setup +2.57 ps at SS, hold
+0.78 ps at FF, 26,222 placed cells, 6,508.5 um2, 8.84 mW and 0.83% of static drop. The stop's ECO ran with
the retry that commit 4455655 moved into ``flow/eco/route_retry.tcl``, and took the same three sessions.

What this run did not give is the end-to-end result: the one call of ``make signoff`` that reaches SIGNOFF
PASS at both levels and passes every own check is still to be run, from a commit whose row flow has been
through sign-off.
