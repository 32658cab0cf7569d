Run shift-constraints: shift timing with scan_en left free, at 7893f92
======================================================================

Both levels' ``shift.sdc`` held ``scan_en`` at 1 by case analysis. With its test enable constant 1, the kit's
``ICGx1_ASAP7_75t_R`` passes no rising edge from ``CLK`` to ``GCLK`` in OpenSTA. One such gate driving one
``DFFHQNx1_ASAP7_75t_R`` shows it in OpenROAD::

    == before: scan_en held at 1 by case analysis
    No paths found.
    No paths found.
    Warning: There is 1 unconstrained endpoint.

With ``scan_en`` free, the same flop is clocked through the gate (14.5 ps of clock network delay) and its setup
and hold are timed, and the gate's test enable is checked against its bound. So in a plain OpenSTA session with
the old files every register behind a clock gate had no clock in ``shift``, and with it the scan links into, out
of and between them. Sign-off's own reading clocks them: its early run on the placed stop with the old file
counts 12,430 timed endpoints in ``shift``, as many as in ``func``. But the stop's CI check could only read the
file for names, and the chip times ``shift`` with the hand-off's copy of the row's file.

Commit 7893f92 leaves ``scan_en`` free in ``shift``, with an input delay of 0 that only starts its paths, a
bound of one scan period at the row's pin and 9 ns at the stop's, and no hold check. The constraints rely on
``scan_en`` changing only while the scan clock is stopped, which the scan shift bench now asserts and the
integration notes require of the chip.

Stop
----

We built the stop through its clock tree (``make mesh_stop-cts``, 4 threads) from the RTL and flow of b065a7b,
which the commit leaves as they were, and timed ``shift`` in OpenROAD with the flow's slow and fast corners and
placement parasitics, once with the old file and once with the new one. The placed database is timed with
ideal clocks and before any hold repair, the tree's database with propagated clocks after the tree's repair.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, old
     - placed, new
     - tree, old
     - tree, new
   * - registers with setup and hold timed
     - 610 of 5,808
     - 5,808
     - 610 of 5,808
     - 5,808
   * - timed setup endpoints
     - 1,891
     - 18,290
     - 1,999
     - 18,290
   * - unconstrained endpoints (``check_setup``)
     - 5,190
     - 0
     - 5,190
     - 0
   * - worst setup, SS (``scan_out``)
     - +1,869.55 ps
     - +1,869.55 ps
     - +1,841.60 ps
     - +1,837.96 ps
   * - worst ``scan_en`` bound, SS
     - none
     - +8,616.12 ps
     - none
     - +8,619.29 ps
   * - worst hold, FF
     - -18.30 ps
     - -32.56 ps
     - +3.79 ps
     - -38.26 ps
   * - hold misses, FF
     - 15
     - 2,155
     - 0
     - 29

The new file's hold misses are the ones that ``func.sdc`` reads on the same databases, endpoint for endpoint
(29 on the tree's database, worst ``ingress[3].bank.entry[2].flit[137]`` D at -38.26 ps). They lie on gated
flit registers, which the old file did not time, and global routing's repair and the ECO rounds come after
them. On the tree's database the gated register ``ingress[0].bank.entry[1].flit[100]`` reads, where the old
file found no path:

.. list-table::
   :header-rows: 1

   * - check
     - from ``north_in_flit[100]`` (D)
     - from ``ingress[0].bank.entry[0].flit[105]`` (SI)
   * - setup, SS
     - +9,493.61 ps
     - +9,828.68 ps
   * - hold, FF
     - +9.39 ps
     - +19.32 ps

The stop's CI check (``make mesh_stop-ci-place``) now runs ``check_setup`` in ``shift`` as well, and passes
(``shift/constrained: 0 check_setup findings``). Given the old file, the same check fails with ``Warning:
There are 5190 unconstrained endpoints``. ``make mesh_stop-early`` reads SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed, 18,290 timed endpoints in ``shift``, and the note ``timed by
set_max_delay alone, with no port budget: scan_en``. ``scripts/scan_shift.sh`` on the tree's database shifts 1,749 clocks through all eight chains of 725
flops and passes, with the new assertion quiet.

Row
---

A routed row was not built. On the row's synthesized netlist (``make mesh_stop-views mesh_row-synth``, the
stop's views from the tree's database), with ideal clocks and no parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - old
     - new
   * - row registers with setup timed
     - 167 of 5,387
     - 5,387
   * - row registers with hold timed
     - 166 of 5,387
     - 5,386 (the synchronizer's first stage, fed by ``rst_n`` alone)
   * - unconstrained endpoints
     - 5,220
     - 0
   * - stops' ``scan_en`` pins
     - held at 1
     - bounded, +9,629.66 ps at SS

The row's own flops are swapped for scan flops only at its floorplan, so the row's chains were not timed
here. ``make mesh_row-early`` reads SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed.

Not run
-------

Neither level was signed off in ``shift`` with the new files, and flat timing was not run, since no routed
stop or row was built. Sign-off's crossings check counts an input with a maximum delay or false path as
asynchronous, so ``scan_en`` will need a listed scheme for ``shift`` in both configurations before that run;
``--early`` does not judge crossings.
