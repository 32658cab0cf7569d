Run signoff-6: both levels laid out again from the mended RTL
==============================================================

Two faults of the stop's RTL and a weakness of the shift constraints were mended after release 1.0 (commits
464a99f and 7893f92; the faults are described in the release notes). Both change a laid-out design, so
``make signoff`` was started at 02:07 in a new clone of commit 464a99f, with ``build/`` a link to an empty folder
outside the checkout (this machine had no earlier build). Later commits were pulled into the clone while it ran,
each before the stage that reads it: the row's hold view (a00655e) before the stop's views, the shift
constraints and their ``[[crossing]]`` entries (f529c3f) before the stop's sign-off, and the local round's fix
below (d7dffad).

Stop
----

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - synthesis to global route, 8 threads
     - 02:35 (28 min)
     - after the tree's repair: setup -1.11 ps, hold +9.85 ps
   * - detailed route, 14 threads
     - 04:00 (1 h 23 min), 13.9 GB peak
     - markers 12,857, 2,640, 2,131, 217 ... 3, 1, 0 after 30 iterations
   * - timing ECO and its routing, one session
     - 04:44 (44 min)
     - before: setup -51.93 ps, hold +5.58 ps; 356 cells swapped (setup +2.52 ps), 3 buffers, 16 nets routed
       again; markers 1,092, 605, 542, 10, 3, 3, 0
   * - local round, first attempt
     - 05:29
     - local window before the round: setup -35.3 ps on ``local_in_valid``, -15.3 ps on
       ``local_out_credit[0]``; after: setup +10.08 ps, hold +9.37 ps on the ECO's own timing; markers 553,
       263, 248, 9, 1, 1, 0

The first stop read SIGNOFF FAIL (26 passed): setup +2.05 ps at SS, hold +5.38 ps at FF, and every group
passed but two::

    FAIL  electrical   12 of 13 items passed, 157 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: local_out_credit[0]
    FAIL  record       16 of 20 items passed, 0 s

``record`` compares the figures with ``runs/signoff.csv``, which still held release 1.0's stop, and the new
shift constraints changed its endpoint and exception counts. The port buffer is a fault of the flow. The
global route stage's repair had taken out ``input304``, the port buffer of ``local_out_credit[0]``, so the
stretch from that pin held three hold buffers and nothing else. The local round takes the hold buffers off
such a stretch and moves the port buffer to the pin, and here it took all three off and left the pin's net on
six gates. Commit d7dffad keeps the first hold buffer of a stretch that holds no other buffer, as the port
buffer. The call was stopped at 05:56, while the row's flow was placing, and started again at d7dffad; the
stamps ran again only the local round and the stages after it.

.. list-table:: After the restart
   :header-rows: 1

   * - step
     - end
     - result
   * - local round, one session
     - 06:35 (local extraction from 05:57)
     - ``local_out_credit[0]``: 2 of its 3 hold buffers taken off, the first kept as the port buffer;
       ``local_in_valid`` setup -35.3 to +15.6 ps, ``local_out_credit[0]`` -15.3 to +55.5 ps; the ECO's own
       timing setup +10.08 ps, hold +9.37 ps; markers 470, 260, 248, 9, 1, 1, 0 (30 min 47 s, 14.6 GB peak)
   * - fill, final report and GDS
     - 06:40
     - stop build in this call 2,600 s
   * - stop sign-off, ``--record`` (run by hand from 06:43, beside the row's flow)
     - 07:07 (1,427 s)
     - SIGNOFF PASS, 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults and record
       (19 figures written to ``runs/signoff.csv``)

The plain sign-off that ``make signoff`` starts was stopped after three minutes, because its ``record`` group
could only fail on the shift constraints' new counts, and the ``--record`` run that writes them took its place
(its own ``--out``). Figures of that run::

    mesh_stop: setup_slack_ns=0.002057 hold_slack_ns=0.004969 power_mw=8.9846 placed_cells=26175
    ir_drop_pct=0.531 timed_endpoints=30745 exceptions=3 excepted_endpoints=11730 max_delays_ns=9

Shift now times the registers behind the clock gates. The worst hold path of ``shift`` at FF in that run ends
at a flit register of an ingress bank entry, clocked through its gate (the stop's clock tree shortened)::

    Startpoint: west_in_flit[137] (input port clocked by clk)
    Endpoint: ingress[3].bank.entry[0].flit[137]$_DFF_P_
    ...
         1    1.5868    0.0122    0.0152    0.1112 ^ ingress[3].bank.entry[0].flit_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
        16   31.8949    0.0240    0.0209    0.1321 ^ clkbuf_0_ingress[3].bank.entry[0].flit_clk/Y (BUFx12_ASAP7_75t_L)
        10    9.4951    0.0112    0.0305    0.1626 ^ clkbuf_4_15_0_ingress[3].bank.entry[0].flit_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0116    0.0010    0.1636 ^ ingress[3].bank.entry[0].flit[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                                            0.0050   slack (MET)

.. list-table:: Stop sign-off, worst slack (ns)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +0.0021
     - +0.0274
     - +0.0575
     - +0.0050
   * - ``shift``
     - +8.5622
     - +0.0274
     - +8.6929
     - +0.0050

Against release 1.0's stop (run signoff-4): setup +9.49 to +2.05 ps, hold +4.51 to +5.0 ps. The worst setup
paths are register-to-pin: ``ingress[3].bank.in_ready`` to ``west_in_ready`` (+2.1 ps, against 740 ps
outside), the scan chains' lockup latches to ``scan_out`` (+3.5 ps and up) and ``west_in_credit[1]`` (+5.2 ps).
The timing ECO's third round of VT swaps found nothing more to swap at +2.52 ps on its own timing, short of its
10 ps margin; these paths were not looked at further. The stop's own checks, run by hand on this build: scan shift ``SCAN SHIFT PASS`` (295 s; the shift bench
with its new ``scan_en`` assertion) and clock report ``CLOCK REPORT PASS`` (87 s, on the ``--record`` run's
parasitics).

``runs/mesh_stop-signoff-6.png`` is this stop, drawn by ``make mesh_stop-routed-picture
MESH_STOP_ROUTED_PICTURE=runs/mesh_stop-signoff-6.png`` in the run's build (flops orange, hold buffers crimson,
port buffers blue, the clock tree green, other logic grey).

Row
---

The row's flow started again at 06:40 from the new stop's views. The fast view's session wrote the hold view:
762 output arcs moved to their shortest paths, ``east_out_flit[140]`` from 328.75 to 183.70 ps at no load (the
first build's stop). Synthesis and the floorplan were those of the first attempt (their inputs had not
changed), placement ended at 06:57, and the tree step's repair at both corners, with the hold view at FF,
inserted 1,713 hold buffers and left setup -2.17 ps and hold +10.01 ps on placement estimates. Global routing
(07:36, 15 min) inserted 727 more and left setup -3.87 ps and hold +10.00 ps.

The working session ended there, and the call with it. In the next session ``make signoff`` was started again
at 08:00 in the same clone and build, at commit 57ae4cf (the commits after d7dffad change documents and the run
record only); the stamps ran again only the stop's sign-off and the row's stages from detailed routing.

.. list-table:: Row, from global route
   :header-rows: 1

   * - step
     - end
     - result
   * - stop sign-off, beside the row (``signoff run signoff/mesh_stop.toml``)
     - 08:33 (1,975 s)
     - SIGNOFF PASS, 28 passed (``record`` now passes on the stop's recorded lines)
   * - detailed route, 14 threads
     - 08:47 (48 min 46 s), 18.8 GB peak
     - markers 5,960, 482, 312, 10, 3, 3, 1 ... 1, 0 after 18 iterations
   * - routing ECO, repairs (extracted row, ``flow/mesh_row/route_eco.tcl``)
     - 08:59
     - before: setup +6.79 ps, hold -17.81 ps; ``repair_timing`` sized 53 cells (setup +10.04 ps, hold
       -0.91 ps); 127 endpoints under the hold margin each took an HB1xp67, none left without one; after: setup
       +10.04 ps, hold +10.02 ps; 334 new or resized cells legalized, 604 nets routed again, 16 nets split on a
       pin taken off first
   * - routing ECO, detailed route
     - stopped at 10:03 by hand
     - markers 590, 409, 394, 44, 44, 39, then 38 from the 6th to the 12th iteration (the router's numbering), 46, 19, 16, 14 ... and 10
       or 11 in the last ten of the 37 iterations run: shorts on M6 and cut shorts on V6. The session would have run to the
       64th iteration and then stopped on FLW-931 without writing a database.

The ECO now stops its route after 24 iterations, takes the wire off every signal net that a marker names, and
writes the retry database that its DRT-1231 path already uses, so that the next session of the make loop
routes those nets again (commit 43a662f). The call was started again at 10:16 with it; the stamps ran the stop's sign-off
(SIGNOFF PASS, 28 passed, 1,854 s) and the ECO
again from the routed row, with the same repairs.

.. list-table:: Routing ECO at commit 43a662f
   :header-rows: 1

   * - session
     - end
     - markers
   * - first (repairs and route, 24 iterations)
     - 11:32
     - 590 ... 14: shorts on M6 and V6 at x = 1290.8 um, stop 7's east edge, between the eastbound links
       ``eastbound_flit[1189]``, ``[1205]``, ``[1218]``, ``[1219]`` and ``[1260]`` (stop 7's
       ``east_out_flit`` to the east row-end stage) and stop 7's obstruction and M6 supply pins; 5 nets lose
       their wires
   * - second (route only)
     - 12:21
     - 273, 246, 232, 34 ... 12 (its first iteration routes the whole row again, 12 min); 4 nets lose their wires
   * - third
     - 13:03
     - 240 ... 12, the same 4 nets
   * - fourth
     - 13:39
     - 220 ... 12, the same 4 nets; the make loop ends: **row build FAIL** (11,785 s in this call)

Each session ends on the same 12 markers on the same 4 nets, whose wires it routes back along stop 7's east edge
on M6, so routing them again from their guides does not clear them. The detailed route before the ECO left no
marker on them; why the ECO's incremental global route takes their guides onto M6 at the stop's edge was not
found. The retry database of the last session (``build/mesh_row/results/asap7/mesh_row/eco/5_6_eco_retry.odb``)
is kept in the build.

Not run in this record
----------------------

The row's sign-off in both modes, with its timing report of ``shift``, the row's own checks (floorplan, scan
shift, clock report, flat timing with the hold view, the IR of every stop instance, ``make handoff``), the
row's ``--record`` and ``--release`` at either level: the row has no routed database. The call's summary
lists each of them as FAIL, not run.
