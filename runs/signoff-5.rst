Run signoff-5: make signoff in run signoff-4's build, at ed3cb62, from the row's routing ECO on
==============================================================================================

``make signoff`` (``scripts/signoff.sh``) ran in one call at 16:34 in the clone of run signoff-4, moved on to
commit ed3cb62, with that run's ``build/`` kept. The stamps hash their inputs' content, so only the stages
whose inputs changed ran again: the row's routing ECO and everything after it. Every stop stage, the stop's
views and the row up to its detailed route are run signoff-4's, and the stop's sign-off and own checks ran
again on them. This is therefore **not** a run from a clean checkout: the one clean call of both levels needs
about 7.5 hours on this machine (run signoff-4: 6 h 49 min to the row's GDS, then the sign-off and the own
checks), and the fix below came after that run.

The cause of signoff-4's row miss
---------------------------------

Run signoff-4's row read setup -1.36 ps at SS on ``south_out_credit[9]`` into
``boundary[4].south_stage/inner_out_credit[1]``, where its routing ECO had held 10 ps of setup margin on its
own timing. The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``),
and that register is chosen when the SDC is sourced. The ECO sourced the SDC before it read the extracted
parasitics. Timed with sign-off's parasitics on signoff-4's final row, in three OpenROAD sessions:

.. list-table::
   :header-rows: 1

   * - session
     - register the budgets count from
     - its arrival at SS
     - the path's setup at SS
   * - SS alone, parasitics first (as sign-off)
     - ``boundary[5].south_stage/outer_out_flit[75]``
     - 620.5 ps
     - -1.36 ps
   * - SS and FF, SDC before the parasitics (as the ECO)
     - ``west_stage/inner_in_valid``
     - 608.9 ps
     - +10.21 ps
   * - SS and FF, parasitics first (the fix)
     - ``boundary[2].north_stage/outer_out_flit[2]``
     - 621.5 ps
     - -2.36 ps

With the parasitics read first, the two-corner choice reads setup 1.0 ps and hold 0.4 ps (FF: 337.9 against
338.3 ps of arrival) under sign-off's one-corner choices, both on the safe side. Commit ed3cb62 reads the SPEF
first in the row's ECO (``flow/mesh_row/route_eco.tcl``).

With the budgets right, the ECO's ``repair_timing -hold`` stopped with RSZ-0064 and endpoints of the boundary
stages under its 10 ps margin (worst -0.37 ps at FF) that had over 100 ps of setup slack at SS. The same commit
adds ``flow/mesh_row/hold_patch.tcl``: after the setup sizing, each endpoint under the hold margin gets the
smallest HB cell (HB1 to HB4) before its data pin that takes it to the hold margin while it keeps the setup
margin. In a trial on signoff-4's row without routing, with the cells placed before the sizing, the sizing
then took hold from +10.0 to +7.3 ps, so the step comes after the sizing.

Row
---

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - routing ECO, extraction
     - 16:34 to 16:35
     -
   * - routing ECO, one session
     - 16:35 to 17:17
     - budgets from ``boundary[2].north_stage/outer_out_flit[23]``; before the repairs setup +1.03 ps and hold
       -3.53 ps on the extracted row; after ``repair_timing`` (153 cells sized up) setup +10.02, hold -0.37 ps;
       111 endpoints under the hold margin, each given an HB1xp67 (none left without one), after which setup
       +10.02 and hold +10.02 ps; 309 new or resized cells, 376 nets routed again, 23 nets split on a pin taken
       off first; markers 589, 388, 376, 0 (33 min 39 s, 19.2 GB peak), no DRT-1231
   * - clock slew stage (TT, extracted)
     - 17:18
     - every one of the 5,391 register clock pins at 26.8 ps or less, none over 55 ps, no swap
   * - local port buffers
     - 17:18
     - the 8 ``local_out_ready`` port buffers to SLVT
   * - fill, final report and GDS with the stops merged in
     - 17:18 to 17:26
     -
   * - row build in this call
     - 3,112 s
     - PASS

Sign-off
--------

The stop's sign-off ran beside the row's build: SIGNOFF PASS, 28 passed (1,269 s), with the figures of run
signoff-4 (the same databases). The stop's scan shift (``SCAN SHIFT PASS``, 137 s) and clock report
(``CLOCK REPORT PASS``, 36 s) passed.

The row's sign-off (``signoff run signoff/mesh_row.toml``, 1,879 s): **SIGNOFF PASS, 31 passed**; not
applicable: frozen, antenna, rebuilt.

``mesh_row: setup_slack_ns=0.008625 hold_slack_ns=0.009337 power_mw=80.363 placed_cells=26690
ir_drop_pct=1.183 drc_violations=0 router_violations=0 clock_slew_ps=26.758``

.. list-table::
   :header-rows: 1

   * - figure
     - run signoff-5
     - run signoff-4 (the same row up to its ECO)
     - run row-11
   * - setup at SS (``func``)
     - +8.63 ps
     - -1.36 ps
     - +6.6 ps
   * - hold (worst, ``shift`` at FF)
     - +9.34 ps
     - met (figure not read)
     - +3.4 ps
   * - hold at FF (``func``)
     - +10.04 ps
     - met (figure not read)
     - not recorded
   * - static drop, VDD / VSS (power-virus power)
     - 0.99% / 1.18%
     - met (figures not read)
     - 0.93% / 1.18%
   * - clock slew at TT
     - 26.8 ps
     - 26.7 ps (flow stage)
     - 59.8 ps
   * - routed cells of the row's own logic
     - 26,690
     - not read
     - 26,796
   * - DRC, LVS, routing
     - 0 in the 156 windows run, clean, no marker
     - passed
     - the same

Own checks
----------

The call's summary (``build/signoff_logs/summary.txt``), after the row's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - wall time
     - result
   * - row floorplan (``make mesh_row-check-floorplan``)
     - 13 s
     - ROW FLOORPLAN PASS
   * - row scan shift (``scripts/scan_shift.sh mesh_row``)
     - 668 s
     - SCAN SHIFT PASS
   * - row clock report (``scripts/clock_report.sh mesh_row``)
     - 304 s
     - CLOCK REPORT FAIL: 25 pairs over the plan's 56 ps setup clock difference at SS (to 86.3 ps, stop 3's
       starvation flag into the row) and 34 over its 36 ps hold difference at FF (to 56.1 ps, stop 1 east into
       stop 2); run row-11: 20 to 92.9 ps and 29 to 65.1 ps
   * - flat timing (``scripts/flat_timing.sh``)
     - 778 s
     - FLAT TIMING FAIL: ``func`` at SS setup +5.2 ps and hold +21.6 ps (pass); at FF hold -5.3 ps on 132
       stop-to-row endpoints (TNS -281.9 ps), in ``func`` and ``shift``; ``shift`` at SS passes
   * - IR of every stop instance (``scripts/ir_instances.sh``)
     - 1,977 s
     - IR INSTANCES PASS: worst ``stop0`` VSS 2.457% (1.026% its own, 1.457% the row's at its pins), ``stop7`` VDD
       2.125%, the row's own cells VSS 1.863%, against 3%
   * - ``make handoff``
     - 1,473 s
     - HANDOFF PASS: every view written to ``build/handoff`` and read back

The call took 2 h 23 min 45 s (16:34 to 18:57) and exited non-zero for the two failing checks; its peak
resident memory was 19.7 GB (the ECO's router).

The flat hold miss
------------------

The worst flat path launches at ``stop7/egress[2].queue.entry[1].flit[140]`` (clock pin at 340.5 ps at FF)
and reaches ``east_stage/outer_out_flit[140]`` through two cells and the stop's output buffer at 389.4 ps,
against 394.6 ps required. The same endpoint at sign-off, timed at FF alone on the stop's fast view with
sign-off's parasitics, reads +124.8 ps: the view's arc from ``clk`` to ``east_out_flit[140]`` is 301.1 ps, where
the flat path from the stop's clock pin to the same output takes about 171 ps. The view's tables for that pin
read 317 to 330 ps at the lightest load: ``write_timing_model`` wrote the output's longest path, and there is
one arc for each output. The row's hold repair and sign-off both read stop-to-row hold from these arcs, so
the miss was not seen before flat timing. It is listed in ``signoff/pending``; no repair was tried in this
run.

A probe after the run measured the size of the effect. The stop at FF alone, with its final parasitics and an
output delay of 0 on every output, gave the shortest and longest clock-to-output arrival of each of the 762
outputs that a register drives (``east_out_flit[140]``: 176.8 and 328.6 ps at no load; the view's table reads
330.2 ps at its lightest load). A copy of the fast view with each such output's delay tables moved by the
difference, read in place of the fast view on this run's row at FF with sign-off's parasitics, reads hold
-19.40 ps (TNS -1,772.5 ps) on 203 endpoints, worst ``east_stage/outer_out_flit[140]``; with
the view as written the same session reads +10.04 ps, as sign-off does. Such a view is thus about 14 ps more
pessimistic than flat timing on the worst path (375.2 against 389.4 ps of arrival), since the row's 5% early
derate then falls on the whole arc and no variation is taken back inside the stop. A second probe ran the repair part of the
row's routing ECO (``flow/mesh_row/route_eco.tcl`` as committed, up to its hold cells, without routing) on
this run's ECO input with that view for the fast corner: before the repairs hold read -19.50 ps (TNS
-1,810.3 ps); ``repair_timing -hold`` took it to -0.37 ps, the setup sizing left it there with setup +10.02 ps,
and the hold cells (111 HB1xp67) took it to +10.00 ps with setup still +10.02 ps, every endpoint given a cell.
So the repair closes against such a view within both margins on the ECO's own timing; the routed result,
sign-off and flat timing on it are not yet run, and the flow does not yet write or read the view. The probes'
scripts were not committed.

Record and release
------------------

From the checkout of the next commit (documents only since ed3cb62), on this build, each with an ``--out`` of
its own: ``signoff run signoff/mesh_row.toml --record`` (SIGNOFF PASS, 30 passed; the row's lines of
``runs/signoff.csv`` written from it), then ``--release``: SIGNOFF PASS, 31 passed (19:13), with the release bars applied.
