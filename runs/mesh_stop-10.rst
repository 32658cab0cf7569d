Run stop-10: the stop with its M3 pins clear of the grid's pads
================================================================

This run lays the stop out again from its floorplan with the M5 straps centred on the M3 tracks and the north and
south pins moved off the grid's M3 pads (commit 7ee604e), and measures M1 to M3 spacing at every edge of its
GDS with ``scripts/metal_spacing.sh`` (commits 28f1106 and e2f4dc1). This machine had no earlier build:
``make mesh_stop-final`` ran from synthesis at 16:33 on commit 8c7725a (release 1.1's stop flow, which no commit
from d7dffad to 8c7725a changes) and was stopped in detailed routing at 17:16; the build below started at
17:37 from the floorplan, its synthesis reused (its inputs had not changed). The floorplan's inputs are
those of commit 7ee604e.

Why
---

Release 1.1's GDS breaks the kit's M3 spacing (M3.S.1, 18 nm) at the stop's north and south pins, and sign-off
read DRC clean. Read on the stop of the stopped build (release 1.1's floorplan, placement and global route):

- The outermost rails are VSS, 0.27 um inside the north and south edges. Where a VSS strap on M5 crosses one,
  the grid's M2-to-M5 stack leaves an M3 pad of 90 by 34 nm (its V2 and V3 parts and pdngen's fill) from
  0.253 um, 13 nm beyond the end of a 0.24 um pin on the pad's track or the two beside it. The VSS straps stood
  3 nm off the M3 grid (centre at x = 0.3 + 5.4 k um, tracks at 0.009 + 0.036 k um) and the VDD straps 15 nm,
  so a wire on the track beside a VSS pad came 15 nm from it.
- ``stop_pin_conflicts`` (``flow/mesh_stop/pin_clearance.tcl``) on that placement: 29 of the 907 M3 pins end
  13 nm from a pad, and 32 come nearer than 18 nm once each is taken 0.1 um into the die for its wire (3 more,
  on a track 15 nm from a pad's side). No M4 pin comes within M4's 24 nm.
- A trial in a scratch session routed only the 907 nets on those pins from that global route (the other
  25,605 nets deleted, four threads, 10 iterations, three router markers left). The DEF, read in KLayout with
  the kit's LEFs and measured at 18 nm on M3: 19 gaps of 14 and 15 nm between the router's wires and the pads
  (the router's V2 at the pin's end, 14 nm below a pad, and wires running past a pad's side at 15 nm), and 32
  with the pins' shapes counted. The places match those of the fault as found on release 1.1, for example a
  marker at (54.267, 40.254) beside north_in_flit[28] and one at (11.129, 0.246).
- Pin and pad are both fixed shapes, so the detailed router neither reported nor mended the gap. The deck that
  sign-off runs keeps an M3 S.1 marker only where both edges are 36 nm or longer, and an S.2 marker only where
  neither is, so a gap at a pin's end (18 nm) or a pad's side (34 nm) is reported by neither (read in
  ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``).

Changes
-------

- ``flow/mesh_stop/pdn.tcl``: M5 offset 0.297 and spacing 0.096, so each VSS strap is centred on an M3 track and
  its VDD strap six M3 pitches after it; the stacks' M3 pads cover their track and the two beside it, and a
  wire on the next track keeps 18 nm.
- ``flow/mesh_stop/pin_clearance.tcl``, from ``flow/mesh_stop/supply_pins.tcl`` once the grid is built: each M3
  pin that, taken 0.1 um into the die, comes nearer to a grid shape than 18 nm moves to the nearest clear
  track three tracks or more from every other pin on its edge. In this run: 29 of 907 pins moved, by at most
  0.072 um (``2_4_floorplan_pdn.log``). It stops the flow on any pin left too close.
- ``scripts/check_stop_floorplan.tcl``: item ``pins/clearance`` for M3 and M4. On release 1.1's placed stop it
  reads ``FAIL pins/clearance/M3: 32 M3 pins within 0.018 um of the grid with 0.1 um of reach``, and passes
  M4 (run by hand with the flow's ``run`` target on a copy of that database).
- ``scripts/metal_spacing.sh`` and ``scripts/metal_spacing.drc``: every gap on M1 to M3, drawing and pin
  shapes together, Euclidean, at 18 nm; ``scripts/metal_spacing_fault.sh`` (in CI) draws four such gaps and two
  legal controls and must see five markers on M3.

The same trial route on the new placement and global route (two threads) left no router marker and no gap
under 18 nm on M3, with or without the pins' shapes.

Build (14 threads for routing, 8 for the other stages)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - floorplan to global route
     - 17:58 (21 min)
     - 29 pins moved; after global route's repair setup -3.53 ps (flow's figure)
   * - detailed route
     - 18:32 (33 min 52 s, 13.7 GB)
     - markers 12,555, 2,003, 1,551, 70, 2, 2, 0 after 7 iterations (release 1.1's stop, run signoff-6: 30
       iterations, 1 h 23 min)
   * - timing ECO and its routing
     - 18:55
     - before: setup -37.76 ps, hold +2.25 ps; 148 cells to SLVT (146 on setup paths, 2 slew drivers), setup
       +1.00 ps; 4 buffers in 6 nets, 3 cells sized; 13 nets routed again, 20 nets split on a pin lose their
       wires; markers 1,031, 617, 593, 4, 4, 0
   * - local round
     - 19:20
     - window before: ``local_in_valid`` setup -27.8 ps, header bits to -34.2 ps (bit 143); one hold buffer
       taken off ``local_in_valid``; after, on the round's own timing: setup +10.40 ps, hold +4.27 ps; 133 new
       or resized cells, 242 nets routed again; markers 772, 301, 281, 15, 2, 2, 0
   * - fill, final report and GDS
     - 19:22
     - the flow's final report: setup +1.32 ps, TNS 0

Checks
------

``scripts/metal_spacing.sh mesh_stop`` on the final GDS (sha256 64e09e92...), 48 s::

    M1: no two edges closer than 18 nm
    M2: no two edges closer than 18 nm
    M3: no two edges closer than 18 nm
    METAL SPACING PASS

The same with the drawing shapes alone (before commit e2f4dc1) also read no marker.

First sign-off
--------------

``signoff run signoff/mesh_stop.toml --record`` on this build, 1,369 s: **SIGNOFF FAIL, 26 passed**; failed
``electrical``; setup +2.02 ps at SS, hold +2.76 ps at FF, 8.99 mW, DRC 0 in the 36 windows run, LVS and
routing clean::

    FAIL  electrical   11 of 13 items passed, 444 s
            fail slew/func/FF: 9 pins over; worst _21096_/A2 0.3226 ns (at most 0.32), _21111_/A2 0.3225 ns (at most 0.32)
            fail slew/shift/FF: 9 pins over; worst _21096_/A2 0.3226 ns (at most 0.32), _21111_/A2 0.3225 ns (at most 0.32)

The nine pins are loads of ``net4362``, which ``place4363`` (BUFx10, SLVT) drives to 72 loads; at SS the worst
reads 0.303 ns. The local round saw the same nine at 322.4 ps on its own extraction before its changes and
after them, and has no slew repair of its own; the ECO's ``repair_design`` had run on the parasitics from
before its routing. Its figures were not kept in ``runs/signoff.csv``.

``signoff run signoff/mesh_stop.toml --only drc --seed 2`` on the same GDS (its own ``--out``): DRC PASS,
3 items, 0 violations in 36 of the 85 windows (seed 2's draw covers (11.133, 0.246), one of the places where
release 1.1 breaks M3.S.1); 14,037 markers of the 13 rules that stock blocks break too, not judged.

Local round again (commit 18901e0)
----------------------------------

The local round now reads the slew limit on its own extraction and gives the buffer that drives a net over it
the strongest buffer of its Vt. On this build's final stop with sign-off's parasitics, ``place4363`` read
322.6 ps at its worst load as BUFx10, 320.1 ps as BUFx12f, 317.0 ps as BUFx16f and 314.8 ps as BUFx24 (a
scratch session with ``replace_cell``). A first attempt with ``repair_design`` in the round stopped on RSZ-0074
after the hold repair, and moved before it, judged the nets on wire load models (EST-0027) and changed nothing.

The round and the final stage ran again in a clone of the build (``make mesh_stop-final`` at 18901e0's
content, six threads, beside the row's flow): ``place4363`` to BUFx24_ASAP7_75t_SL, no slew violator after
the changes; window and repairs as before (``local_in_valid`` +17.5 ps; setup +10.40 ps, hold +4.27 ps on the
round's own timing), 134 new or resized cells, 244 nets routed again, markers 816, 302, 282, 15, 2, 2, 0 (20:09
to 20:44); GDS at 20:46, the flow's final report setup +1.07 ps.

Checks of the stop at 18901e0
-----------------------------

- ``signoff run signoff/mesh_stop.toml --record`` (in the clone, so ``lock`` read N/A there: the clone has no
  lock folder beside it; ``--only lock`` in the main checkout passes, 2 of 2), 1,074 s: **SIGNOFF PASS, 26 passed**; setup +1.39 ps at SS, hold +2.84 ps at FF
  (``func`` and ``shift`` alike), static drop 0.58%, 8.99 mW, clock slew 32.3 ps, 26,418 placed cells, DRC 0 in
  the 36 windows run, LVS and routing clean, ``electrical`` 13 of 13. Its figures are the stop's lines in
  ``runs/signoff.csv``. Against release 1.1's stop (run signoff-6): setup +2.06 to +1.39 ps, hold +4.97 to
  +2.84 ps.
- ``scripts/metal_spacing.sh mesh_stop`` (GDS 47d105f5...): no two edges of M1, M2 or M3 closer than 18 nm,
  ``METAL SPACING PASS``.
- ``make mesh_stop-check-final``: every item passes, ``pins/clearance/M3`` and ``/M4`` with 0 pins.
- ``scripts/scan_shift.sh mesh_stop`` (in the clone): ``SCAN SHIFT PASS``, 107 s of simulation.
- ``scripts/clock_report.sh mesh_stop`` (in the clone, on the ``--record`` run's parasitics): ``CLOCK REPORT
  PASS``, 27 s.

``runs/mesh_stop-stop-10.png`` is this stop, drawn by ``make mesh_stop-routed-picture
MESH_STOP_ROUTED_PICTURE=...`` in the clone (flops orange, hold buffers crimson, port buffers blue, the clock
tree green, other logic grey).

A row on the first stop
-----------------------

Beside the stop's first sign-off, ``make mesh_stop-views mesh_row-final`` built the row on the stop of commit
7ee604e (before the local round's slew step; the row's own flow is release 1.1's), 19:23 to 20:41: detailed
route 5,834, 545, 311, 18, 2, 2, 1 ... 1, 0 in 16 iterations (20 min 22 s, 18.5 GB); routing ECO 141 HB1
hold cells (on its own timing setup +10.07 ps, hold -0.97 ps before the hold cells and +10.01 ps after), 262 new or resized cells, 524 nets
routed again, markers 669, 407, 400, 18, 0; the flow's final report setup +10.16 ps. This row is not the
release candidate: its stops are the ones that failed sign-off on slew.

``scripts/metal_spacing.sh mesh_row`` on its GDS (be72409b..., the eight stop instances in it with their
layout), 3 min 24 s::

    M1: no two edges closer than 18 nm
    M2: no two edges closer than 18 nm
    M3: no two edges closer than 18 nm
    METAL SPACING PASS

``signoff run signoff/mesh_row.toml`` on that row (its own ``--out``, started at 20:53, beside the stop's second
build): **SIGNOFF FAIL, 30 passed**, failed ``levels`` alone, since the stop's sign-off report under it (the
first sign-off above) reads FAIL::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mesh_stop: build/signoff/mesh_stop/report.json says FAIL

Every other group passed, ``record`` included (21 of 21 against release 1.1's row lines): setup +10.20 ps at SS,
hold +6.14 ps at FF, static drop 1.207% (worst rail), 81.59 mW, clock slew 26.9 ps, 28,845 placed cells, DRC 0 in
the windows run, LVS and routing clean.

Not run
-------

The row has not been built on the stop of commit 18901e0, so neither its sign-off nor its own checks have run.
Release 1.1's GDS itself was not measured with ``scripts/metal_spacing.sh``: its build is not on this machine.
The kit's wider line-end spacings on M1 to M3 (S.2 to S.6) were not measured on any build.
