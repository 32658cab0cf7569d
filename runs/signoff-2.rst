Run signoff-2: make signoff from a clean checkout of 1832f09
===========================================================

``make signoff`` (``scripts/signoff.sh``) was started in one call on a fresh clone of commit 1832f09, with
``build/`` a link to an empty folder under ``/var/cache``, at 17:55 on the machine's clock. It was the first
clean run of both levels with the stop's local round and the row's clock leaf step (commit bd6604b), and it was
to be the end-to-end run of the closure: SIGNOFF PASS at both levels and every own check.

What it showed is that the call does not fit in one working session on this machine as the flow stands. The
stop's build reached the end of its timing ECO 5 h 51 min after the start, after the three routing sessions
that DRT-1231 forces, with the local round and the final stage still to come. The row's build (about 106 minutes in run
row-12), the row's sign-off and every own check of the row could not finish in the time left, so this record
has no result of the row.

Stop build
----------

The stop's detailed route gave the markers that run stop-7's record gives at every point: 12,412 after the
first iteration, 102 from the 11th to the 17th, and none after the 31st. The build repeats at its fixed thread
counts, so here only its time is new.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - note
   * - synthesis to detailed placement
     - about 18 min
     - four threads
   * - clock tree
     - 432 s
     -
   * - global route
     - 1,190 s
     -
   * - detailed route
     - 8,709 s (2 h 25 min)
     - 31 iterations, 11.4 GB at eight threads; 83 min in run stop-7
   * - timing ECO, first routing session
     - 49 min
     - stopped on DRT-1231 in its third iteration at ``ingress[3].bank.entry[3].flit[90]`` and
       ``ingress[4].bank.entry[0].flit[126]``, as in run stop-7
   * - timing ECO, second routing session
     - 51 min
     - stopped on DRT-1231 in its third iteration at the scan inputs of
       ``egress[3].queue.entry[1].flit[84]`` and ``egress[2].queue.entry[1].flit[33]``, as in run stop-7
   * - timing ECO, third routing session
     - 63 min
     - routed clean (963, 615, 599, 7, 0), as in run stop-7, 5 h 51 min after the start

The detailed route's first four iterations (21, 30, 27 and 19 minutes) ran while a trial build of the row used
four more threads on the same machine (below). The timing ECO's first session ran with nothing beside it and
still took 49 minutes for three iterations, where run stop-7's third session routed five in 29.

Row's clock leaves, trial
-------------------------

Beside the stop's first stages, a trial build of the row in another checkout took the stop to its clock tree
and the row through its clock tree and global route on the stop's views from that stage. Those views stand in
for the final stop's, so the trial says nothing about the row's timing, only about where the tree step puts its
buffers. The step of commit bd6604b moved 9 of 600 tree buffers that drive register clock pins, and placed the
lockup buffers halfway to their latches. A halfway point lies over a stop, though, and the legalizer put the
chain 9 and 10 lockup buffers back in the north channel by their taps, 53 to 65 um from latches that stand in
the east end channel. The tree step now places each lockup buffer beside its latch, so that its long wire ends
at the buffer's input, which no clock pin limit counts. Built again with that change, the four lockup buffers
stand within 2 um of their latches, their delay chains came out one buffer shorter for chains 9 and 10, and
every latch's falling edge lies within 9.4 ps of its target (the step allows 15 ps).

.. list-table::
   :header-rows: 1

   * - clock pin
     - run row-12: wire from its driver, slew at TT extracted
     - trial, halfway: wire from its driver (Manhattan), slew at TT on global-route estimates
   * - ``reset_stretch/stop_rst_n[1]``
     - about 97 um, 73.7 ps
     - 48.8 um, 20.7 ps
   * - ``scan_chain9_lockup``
     - about 107 um, 63.3 ps
     - 64.6 um, 39.8 ps
   * - ``scan_chain10_lockup``
     - about 96 um, 57.9 ps
     - 53.0 um, 42.6 ps
   * - worst other register clock pin
     -
     - 25.0 ps (``reset_stretch/count[1]``)

With each lockup buffer beside its latch, the same build read the four lockup latches' clock pins at 8.2 to
8.6 ps on global-route estimates (43.7 and 34.5 ps for chains 9 and 10 on placement estimates with the buffers
halfway), and the long wire's end, the input of the first delay buffer beside the latch, at 12.0 ps. The worst
register clock pin of the row was then ``reset_stretch/count[1]`` at 25.0 ps.

The columns are not the same measurement: the trial's figures are estimates, which the extraction of a routed
row can exceed. The worst leaf left is ``clkbuf_1_0__f_clock_registers_4``, whose 13 registers lie in both
channels beside stop 4 (``reset_stretch`` north, ``boundary[4].south_stage`` south), 53.6 um from the buffer
at the farthest; the step does not split such a leaf. The trial was not routed in detail, so none of these pins
was read on an extracted row.

Not run
-------

Nothing after the stop's timing ECO had finished when this record was written: the stop's local round and final
stage, the stop's sign-off, floorplan check, scan shift and clock report, the row's build and sign-off, flat
timing, the clock report, the IR of every instance and ``make handoff``.

The time goes to detailed routing. The stop's own route took 145 minutes here and 83 in run stop-7, on another
machine, and each of the timing ECO's routing sessions takes 49 to 63 minutes, two of which end on DRT-1231,
on the same pins in both runs, since the build repeats exactly. For the one call to fit, those two sessions
must go, for example by clearing the wires of the nets that the retry clears before the first session rather
than after a failed one. The cause is not in the ECO's edits: in the database that the second session wrote,
none of the cells within 0.6 um of the four flops is new, moved, resized or swapped to another threshold
voltage, and the four are plain ``SDFHx1_ASAP7_75t_L`` flops among others of their kind.

The route's first four iterations ran beside a four-thread build in another checkout, so how much of its time
that cost is not known. The call should have the machine to itself.
