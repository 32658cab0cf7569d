Run row-11: the row on stop-8, hold kept at 10 ps, clock slew at TT
====================================================================

This run built the row from its synthesis on the views of run stop-8, through ``make signoff``
(``scripts/signoff.sh``) in a checkout of commit 86a8955 whose ``build/`` held the stop of run signoff-1 up to
its timing ECO. Against run row-10 it has the stop's local round and a routing ECO that keeps 10 ps of hold as
well as 10 ps of setup. It was signed off twice: once as built, and once after the clock slew stage that the
first sign-off asked for (commit ac39486).

Build (commit 86a8955)
----------------------

- ``stop_build`` reused the stop up to its ECO and ran the local round and the final stage (1,606 s);
  ``stop_signoff``: SIGNOFF PASS (run stop-8).
- ``row_build`` (``make mesh_stop-views mesh_row-final``), 5,263 s: detailed route 5707 500 258 6 1 ... 0 in
  16 iterations, 24.3 min, 16.7 GB at 8 threads.
- Routing ECO: before the repairs setup +11.24 ps and hold -5.73 ps (TNS -93.8 ps) on the extracted row;
  135 new or resized cells, 270 nets routed again. The detailed route stopped on DRT-1231 at
  ``boundary[1].north_stage/inner_in_flit[107]``'s SE pin, on a net it had not touched; the retry in a new
  session routed clean (403 340 337 5 0).
- The flow's final report read setup -4.15 ps (TNS -35.6 ps) on ``south_in_flit[470]`` into
  ``boundary[3].south_stage/inner_in_flit[38]``, behind two HB4xp67 (107 and 111 ps, the second from the ECO),
  and hold +8.72 ps.

First sign-off
--------------

``signoff run signoff/mesh_row.toml`` (in ``make signoff``, 758 s): **SIGNOFF FAIL**, 30 passed, failed:
clocks. Every timing, IR, DRC, LVS and routing group passed:

- setup +6.50 ps at SS on the same ``south_in_flit[470]`` path that the flow read at -4.15 ps;
- hold +4.58 ps (``func``) and +3.59 ps (``shift``) at FF, on ``north_out_credit[9]`` into
  ``boundary[4].north_stage``;
- static drop VDD 0.93%, VSS 1.18% (limit 1.4%);
- DRC 0 in the 156 windows, LVS clean, routing clean, power 80.38 mW.

The one failed item: clock slew at TT, 61.049 ps against 60 ps, at ``reset_stretch/stop_rst_n[1]``'s clock
pin (1 of 5,391), in both modes. That leaf net (``clkbuf_1_1__f_clock_registers_2``) runs about 100 um, from
its buffer in the south channel at (391.4, 8.1) um across stop 2 to ten flops of ``boundary[2].north_stage``
and to ``stop_rst_n[1]`` 56 um further west. The clock tree stage placed it so; run row-10's tree, on stop-7's
views, had no such net.

Clock slew stage (commit ac39486)
---------------------------------

``flow/mesh_row/clock_slew.tcl`` loads the kit's TT libraries and the stop's TT view, extracts the routed row
and reads every register clock pin: 5,391 pins, worst 61.0 ps, the same pin and figure as sign-off. It moved
the one driver to SLVT (``BUFx12_ASAP7_75t_L`` to ``_SL``, the same layout, no new routing); tried in the same
session, the pin read 59.8 ps. Tried at a limit of 55 ps, the check found the same single pin; the stage fails
if any pin stays over 60 ps after the swaps. A stronger driver can do no more on a wire that long: the margin
is 0.2 ps, which is written down here as a weakness, and the fix that removes it is a tree that keeps its
leaf buffers in the channel of their flops.

Second sign-off and our own checks (commit ac39486)
---------------------------------------------------

``make signoff`` was run again in the same checkout at ac39486. The stop was up to date (``stop_build`` 0 s);
the stop's sign-off ran again beside the row's build, which ran the clock slew stage and the final stage
(523 s).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``stop_signoff``
     - SIGNOFF PASS, 28 passed
     - 481 s
   * - ``stop_scan_shift``, ``stop_clocks``
     - SCAN SHIFT PASS, CLOCK REPORT PASS
     - 73 s, 16 s
   * - ``row_signoff``
     - **SIGNOFF PASS**, 31 passed (not applicable: frozen, antenna, rebuilt); setup +6.58 ps, hold +3.42 ps,
       80.38 mW
     - 841 s
   * - ``row_floorplan``
     - ROW FLOORPLAN PASS
     - 4 s
   * - ``row_scan_shift``
     - SCAN SHIFT PASS
     - 318 s
   * - ``row_clocks``
     - CLOCK REPORT FAIL: 20 pairs over 56 ps at SS (to 92.9 ps, stop 5's flag into the hub), 29 over 36 ps at FF
       (to 65.1 ps, stop 3 east into stop 4)
     - 135 s
   * - ``flat_timing``
     - FLAT TIMING FAIL in ``func`` at SS: -8.7 ps on 16 endpoints (TNS -62.8 ps), ``local_in_flit[138]`` into
       ``stop0/ingress[4].bank.head_route[0][7]`` and the other header bits; hold +1.7 ps at FF; ``shift`` passes
     - 376 s
   * - ``ir_instances``
     - IR INSTANCES PASS: worst stop0 VSS 2.446% (1.026% its own, 1.449% the row's), stop7 VDD 2.119%, the row's
       own cells VSS 1.895% and VDD 1.680% (2.569% in run row-9); limit 3%
     - 665 s
   * - ``handoff``
     - HANDOFF PASS: every view written and read back (``build/handoff``), IR maps drawn again from the hand-off's
       TT parasitics
     - 737 s

The call ended with ``make`` failing (exit 2) on the two own checks that fail, after every step had run.

Flat timing, against run row-9: ``local_in_valid`` no longer misses (it was -15.2 ps on 24 endpoints), and the
hold misses from stop 7 into the east stage are gone (-2.0 ps on 22, now +1.7 ps worst over all paths). What
misses now are the header bits, which the stop keeps at 350 ps (design review, row 23) while the row delivers
them about 32 ps later than that. The worst path, ``local_in_flit[138]`` into
``stop0/ingress[4].bank.head_route[0][7]``, runs inside stop 0 exactly as in stop-7 (the same two hold buffers
ahead of ``input200``, then route compute); the local round did not touch it. What moved is the row's clock:
the budget's reference register, ``boundary[3].south_stage/inner_in_flit[44]``, is clocked at 619.9 ps at SS
through a clock gate and five delay buffers, and stop 0 at the other end of the row. In run row-9 the same
paths met flat timing, so the row's new tree took the difference; how much of it each branch moved has not
been measured. The first build's own checks, run by the first ``make signoff`` before the second one replaced
the row under it, read the same flat figures (-8.7 ps, TNS -64.0 ps) and the same clock report.

That first ``make signoff`` was still running its IR and hand-off steps when the second began; it was stopped by
hand in the hand-off step, and its ``ir_instances`` line in ``build/signoff_logs/summary.txt`` belongs to a
row that changed while it ran, so it is not counted.
