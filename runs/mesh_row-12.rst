Run row-12: the row on stop-9's views, stopped at the clock slew stage
======================================================================

This run built the row again on the views of run stop-9, in the same ``make signoff`` call as that stop
(``scripts/signoff.sh``, checkout of commit 4833711, whose ``build/`` held the row of run row-11). The stop's
views changed, so the row was built again from its placement; its synthesis and floorplan were up to date. It
was to check the header bits of the local flit at 395 ps in flat timing (design review, row 24), and the
``local_out_ready`` port buffers at SLVT (``flow/mesh_row/local_ports.tcl``, commit 9a41a83).

Build (commit 4833711)
----------------------

- Placement, the tree, global and detailed routing ran again; detailed routing took 23 min at eight threads.
- The routing ECO's detailed route ran in two sessions, the first and the retry (``route_0``, ``route_1``).
- ``row_build`` took about 106 min and **failed at the clock slew stage** (FLW-0956). The stages after it,
  ``local_ports`` and the final stage, did not run; nor did the row's sign-off or any of our own checks of the
  row. The stop's sign-off, floorplan check, scan shift and clock report in the same call passed (run stop-9).

Clock slew stage
----------------

``flow/mesh_row/clock_slew.tcl`` (find step, TT, the row extracted in its own session) read three register
clock pins over the find step's 55 ps:

.. list-table::
   :header-rows: 1

   * - clock pin
     - slew at TT
     - net and driver
   * - ``reset_stretch/stop_rst_n[1]``
     - 73.7 ps
     - ``clknet_1_1__leaf_clock_registers_2``, driven by ``clkbuf_1_1__f_clock_registers_2`` (BUFx12) at
       (391.4, 8.1) um in the south channel; its nine loads stand in the north channel, at x 402 to 410 um
       (``boundary[2].north_stage``) and at (335.6, 49.4) um
   * - ``scan_chain9_lockup``
     - 63.3 ps
     - ``clock_lockup_9`` (BUFx4) at (1209.2, 50.2) um, beside its register tap; the latch stands at
       (1294.4, 28.1) um, 85 um east
   * - ``scan_chain10_lockup``
     - 57.9 ps
     - the chain 10 lockup buffer, placed the same way; the latch stands at (1294.8, 39.4) um

With every driver of those nets at SLVT, the worst pin still read 72.5 ps against sign-off's 60 ps, and the
stage stopped as it is written to. Run row-11 had the same leaf net at 61.0 ps (59.8 ps at SLVT), and its
record named the fix: a tree that keeps its leaf buffers in the channel of their flops.

What it decided
---------------

The three nets are long because of where their drivers were placed, not their drive: the tree builder leaves a
leaf buffer at its H-tree branch point, which the legalizer moves off the stop to the nearest free site, here
in the other channel from its flops, and the tree step placed each lockup buffer beside its register tap, not
its latch. Commit bd6604b moves, at the start of the tree step, every tree buffer whose farthest register
clock pin lies more than 30 um away to the centre of its loads' bounding box, where that shortens the reach
by at least a fifth (``flow/mesh_row/clock_leaves.tcl``), and places each lockup buffer halfway between its tap
and its latch. It was tried on the kit's small ``gcd`` design, where it moved two of four leaf buffers and the
placement stayed legal; it has not yet been built on the row, so its effect on these three pins, on the taps'
balance and on the clock report is not known.
