Run signoff-7: the row of the mended RTL, from its routing ECO to sign-off
=========================================================================

Run signoff-6 built and signed off the stop of the mended RTL, and routed the row clean, but the row's routing
ECO left 12 shorts at stop 7's east edge in each of its four router sessions. Commit 0fdb2c8 mends that ECO
(below). This run took signoff-6's clone and build (the stop's databases and sign-off, the row's routed
database before the ECO) to commit 0fdb2c8 and ran, from 15:56, ``make mesh_stop-views mesh_row-final`` at 8
threads a stage and 14 for routing: the stamps ran again only the row's ECO and the stages after it. Then the
row's sign-off with ``--record`` (its own ``--out``), the plain sign-off that ``make signoff`` runs, and the
row's own checks, each as ``scripts/signoff.sh`` calls it. The stop was not built or signed off again; its
figures are signoff-6's.

Cause of the shorts
-------------------

The ECO's repairs put hold cells on four links from stop 7's ``east_out_flit`` pins to the east row-end stage,
10 to 12 um north or south of the pins, since the 5.2 um end channel had no room beside them. On the retry
database of signoff-6 the guides of all four climbed from M4 to M7 in the pin's gcell column (x = 1290.48 to
1291.05 um), which lies partly over the stop (its edge is at x = 1290.816 um), and ran down that column on M7::

    eastbound_flit[1189]
       M4 1290480 18810 1291050 19380
       M5 1290480 18810 1291050 19380
       M6 1290480 18810 1291050 19380
       M7 1290480 8550 1291050 19380
       ...

The stop's abstract obstructs M1 to M6 and the row's global route leaves M7 open over the stops, so the global
router counted M7 capacity in that column that a pin can reach only through the stop's obstruction, and the
detailed router's via stacks there gave the shorts on M4 to M6 and V6. A region adjustment of M5 to M7 over the
column (``set_global_routing_region_adjustment``) left the guides as they were on the same row. Routing
obstructions on M5 to M7 over the gcell columns on each stop's east and west edges (48 rectangles), set before
the ECO's incremental global route and taken off before it writes its database, gave guides that leave the pins
on M4 and turn in the next column, with the same repairs (127 hold cells, 334 new or resized cells, 604 nets
routed again). That trial ran the ECO script up to its global route, on signoff-6's extracted row, with the
guides written out; it is not kept as a flow step.

Row
---

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - extraction for the ECO
     - 15:57
     -
   * - routing ECO, repairs (extracted row)
     - about 16:05
     - before: setup +6.79 ps, hold -17.81 ps at FF; ``repair_timing`` sized 53 cells (setup +10.04 ps, hold
       -0.91 ps); 127 endpoints under the hold margin each took an HB1xp67; after: setup +10.04 ps, hold
       +10.02 ps; 334 new or resized cells legalized, 604 nets routed again, 16 nets split on a pin taken off
       first; 48 routing obstructions along the stops' edges
   * - routing ECO, detailed route, one session
     - 16:40 (35 min 20 s, 19.2 GB peak)
     - markers 584, 408, 390, 32, 0 after 5 iterations
   * - clock slew, local port buffers, fill, final report, GDS
     - 16:51
     - clock slew 21.8 ps at TT over 5,391 register clock pins, no swap; 8 local port buffers to SLVT; final
       report setup +9.79 ps. Row build 3,296 s
   * - row floorplan check
     - 16:51 (12 s)
     - ``ROW FLOORPLAN PASS``
   * - row scan shift
     - 17:10 (1,158 s)
     - ``SCAN SHIFT PASS``
   * - row sign-off, ``--record``
     - 17:36 (2,676 s)
     - **SIGNOFF PASS mesh_row: 30 passed**; not applicable: frozen, antenna, rebuilt and record (19 figures
       written to ``runs/signoff.csv``)
   * - row sign-off (``signoff run signoff/mesh_row.toml``), beside the checks below
     - 18:21 (2,732 s)
     - **SIGNOFF PASS mesh_row: 31 passed**; not applicable: frozen, antenna and rebuilt (``record`` passes on
       the recorded lines)
   * - row clock report, on the ``--record`` run
     - 17:42 (374 s)
     - ``CLOCK REPORT FAIL``: 21 pairs over the plan's 56 ps setup clock difference at SS (to 93.0 ps, stop 3's
       starvation flag into the row), 23 over its 36 ps hold difference at FF (to 63.1 ps, stop 4 west into
       stop 3)
   * - row flat timing, on the ``--record`` run
     - 18:01 (1,146 s)
     - ``FLAT TIMING PASS`` in ``func`` and ``shift`` at SS and FF (below)
   * - IR of every stop instance
     - 17:41 (2,991 s)
     - ``IR INSTANCES PASS``: worst ``stop0`` VSS 2.101%, ``stop7`` VDD 1.813%, row's own cells VSS 1.854%
       (limit 3%)
   * - ``make handoff``
     - 18:22 (2,501 s)
     - ``HANDOFF PASS``: every view written and read back

The four links, read from the final database: ``eastbound_flit[1189]`` runs on M1 to M4,
``[1205]`` and ``[1218]`` on M1 to M5, ``[1260]`` (whose hold cell stands north of the stop) on M1 to M7; none
has a wire point west of stop 7's edge on any layer but M4.

.. list-table:: Row sign-off (``--record``), worst slack (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - ``func``
     - +10.04
     - +31.90
     - +128.91
     - +16.09
     - +186.03
     - +7.08
   * - ``shift``
     - +835.69
     - +31.12
     - +859.88
     - +14.89
     - +872.87
     - +6.09

The worst setup path in ``func`` is ``north_in_flit[735]`` into ``boundary[5].north_stage/inner_in_flit[15]``
at SS, and the worst hold path in each mode at FF is ``north_in_flit[410]`` into
``boundary[2].north_stage/inner_in_flit[122]``. Other figures of that run: static drop VDD 0.974%, VSS
1.144% (limit 1.4%), 81.65 mW on the power-virus test at TT, slew at most 0.2815 ns at SS
(``east_stage/outbound_gate/gate/CLK``, limit 0.32 ns), 0 opens and 0 shorts on 38,199 signal nets, DRC 0 in
the 156 windows that the deck ran on (of 780), LVS clean (traced to the cells' and the stops' pins), 10,986
cells by sign-off's count (buffers and ties aside; 28,544 of the row's own cells on the final database, fill,
taps and the stops aside, 7,975 of them hold cells)::

    mesh_row: setup_slack_ns=0.010042 hold_slack_ns=0.006093 power_mw=81.65 timed_endpoints=47039
    exceptions=11 excepted_endpoints=10866 max_delays_ns=10.909 cell_area_um2=3875.2 wire_length_um=1.2472e+05

``shift`` now times the registers behind the clock gates. Its worst hold path at FF ends at a register of a
north boundary stage, clocked through the stage's inbound clock gate (``timing/shift/FF/hold.rpt`` of the run;
10 of its lines name a gate's ``GCLK``)::

    Startpoint: north_in_flit[410] (input port clocked by scan_clk)
    Endpoint: boundary[2].north_stage/inner_in_flit[122]$_DFF_P_
    ...
         4   29.5583    0.0450    0.0191    0.2797 ^ clock_gates_2/Y (BUFx4_ASAP7_75t_L)
         1    1.6084    0.0135    0.0574    0.3371 ^ boundary[2].north_stage/inbound_gate/gate/GCLK (ICGx1_ASAP7_75t_R)
         8   16.5620    0.0152    0.0192    0.3563 ^ clkbuf_0_boundary[2].north_stage/inbound_clk/Y (BUFx12_ASAP7_75t_L)
         2    4.0773    0.0077    0.0213    0.3776 ^ clkbuf_3_6_0_boundary[2].north_stage/inbound_clk/Y (BUFx12_ASAP7_75t_L)
        11    8.1549    0.0097    0.0172    0.3947 ^ clkbuf_4_13__f_boundary[2].north_stage/inbound_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0098    0.0005    0.3953 ^ boundary[2].north_stage/inner_in_flit[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                                            0.0061   slack (MET)

Against release 1.0's row (run signoff-5): setup +8.63 to +10.04 ps, hold +9.34 to +6.09 ps (both in
``shift`` at FF), 80.36 to 81.65 mW, 41,608 to 47,039 timed endpoints (``shift`` now times the gated
registers).

Sign-off's ``mutants`` group passed and noted two survivors: 17, ``in_flit[HOPS_MSB:HOPS_LSB] != '0`` stuck at
1 in the stored flit of an ingress bank, and 95, ``reroute && entry_valid[e]`` stuck at 1 in an entry's
reroute enable. By reading the RTL, no test at the ports can see either: a configuration packet whose hop count
is 0 is consumed by the stop that stores it, so the stored count never leaves, and a data entry's route
computed again in any cycle equals its stored route, since the stop's position and state change only in the
cycle that raises ``reroute``. No test was added for them.

Release 1.1
-----------

From 18:27, at commit a3c8515 (which adds this record's first part and changes no input of either level), both
levels were signed off with ``--release``, each with its own ``--out``, side by side:

* ``signoff run signoff/mesh_stop.toml --release`` on the stop of run signoff-6: SIGNOFF PASS mesh_stop: 28
  passed; not applicable: frozen, macros, antenna, rebuilt, levels and faults (19:04, ``record`` 21 of 21).
* ``signoff run signoff/mesh_row.toml --release`` on the row of this run: SIGNOFF PASS mesh_row: 31 passed;
  not applicable: frozen, antenna and rebuilt (19:18).

The hand-off of release 1.1 is this run's ``build/handoff`` (``make handoff``, HANDOFF PASS).

``runs/mesh_row-signoff-7.png`` is this row, drawn by ``make mesh_row-routed-picture
MESH_ROW_ROUTED_PICTURE=runs/mesh_row-signoff-7.png`` in the run's build.

Flat timing
-----------

``scripts/flat_timing.sh`` on the final netlists of both levels with the ``--record`` run's parasitics, worst
slack by class (ps). The stop-to-row hold paths, which failed by 5.3 ps on release 1.0's row (run signoff-5),
now hold with +10.9 ps at FF; the row's flow repaired them against the stop's hold view (commit a00655e).

.. list-table::
   :header-rows: 1

   * - class
     - ``func`` setup SS
     - ``func`` hold FF
     - ``shift`` hold FF
   * - stop internal
     - +15.0
     - +10.0
     - +10.0
   * - stop to stop
     - +38.1
     - +46.4
     - +46.4
   * - row to stop
     - +141.9
     - +18.9
     - +18.9
   * - stop to row
     - +78.5
     - +10.9
     - +10.9
   * - row internal
     - +86.4
     - +9.8
     - +9.8
   * - ports
     - +10.0
     - +4.8
     - +3.8
   * - all
     - +10.0 (108,188 endpoints)
     - +4.8
     - +3.8

Flat hold at the ports (``local_out_ready[3]`` into ``stop3/egress[4].queue.pick[0]``, +4.8 ps in ``func``) and
inside a stop (+10.0 ps) reads differently from sign-off on the stop's views (+7.08 ps at the row, +4.97 ps at
the stop), since the views carry no variation inside a stop; both pass. ``shift`` setup at SS is +835.7 ps.

