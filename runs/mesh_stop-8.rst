Run stop-8: the local round on the routed stop
===============================================

This run adds the stop's local round (design review, rows 20, 21 and 23) on the routed ECO stop of run stop-7,
which run signoff-1 rebuilt identically from a clean checkout. Everything up to the timing ECO is that of
stop-7; the ECO's result is kept as ``5_6_eco.odb`` and the round writes the routed stop that the final stage
finishes. It was built twice.

First build (commits 472666b and a362ce0)
-----------------------------------------

The round read the local window at 395 ps on every local input but ``local_out_ready``. Ten pins missed it by
more than the round's 10 ps: ``local_in_valid`` (-37.1 ps) and the header bits ``local_in_flit[143:134]``
but bit 136 (-0.4 to -30.6 ps). It took 18 hold buffers off their stretches from pin to fanout, repaired hold
again (329 endpoints within the 10 ps margin; three left short by ``repair_timing``, RSZ-0064, on the banks'
``head_route`` registers) and padded those at the load pin with the most setup slack on each path (14 buffers).
The changes read setup +10.0 ps and hold +4.6 ps with the changed nets unannotated.

The incremental global route stopped on GRT-0116 (congestion) in the first attempt; with the overflow left to
the detailed router (3 in all, on M2 and M3), 439 nets were routed again, 787 markers to 0.

Routed, the final report read setup -36.95 ps at SS on ``local_in_flit[137]`` into
``ingress[4].bank.entry[1].flit[136]``. The path now ran from the pin straight to its port buffer 41 um away
(the port drove 8.1 fF, 34 ps), and on its own branch it still carried two HB4xp67 and a BUFx2 of hold padding
(274 ps at SS), which the banks' registers on gated clocks need at FF. The buffers taken off had been the
repeaters of that wire, and no move past the fanout takes the branch's own padding away. The build was stopped
before the stop's sign-off finished. A trial before routing with the port buffer moved to the pin and
every net estimated from placement still read the header bits up to 21.7 ps short at 395 ps.

Second build (commit 77eb8a6)
-----------------------------

The header bits keep 350 ps (design review, row 23), and a pin that loses its padding gets its port buffer
moved to where the first hold buffer stood, at BUFx4. Only ``local_in_valid`` misses the window:

- 2 hold buffers off (``hold8571``, ``hold8540``, 63 ps at SS), ``input302`` moved by the pin as BUFx4;
- hold repaired again, 6 buffers at endpoint pins on ``ingress[2]``'s registers;
- 210 new or resized cells legalized, 403 nets routed again, global route overflow 3, detailed route
  681 296 255 18 11 11 0;
- the local round and the final stage took 1,606 s (``stop_build`` in ``make signoff``, the stages before
  it reused).

The flow's final report read setup +8.81 ps and hold +2.75 ps.

``signoff run signoff/mesh_stop.toml``: **SIGNOFF PASS**, 28 passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run stop-7
     - run stop-8
   * - setup slack (SS)
     - +2.57 ps
     - +6.42 ps
   * - hold slack (FF)
     - +0.78 ps
     - +4.97 ps
   * - ``local_in_valid`` to ``ingress[4].bank.entry[2].flit_gate`` (SS)
     - +7.9 ps at 350 ps (the extracted stop in STA with the flow's constraints)
     - +14.5 ps at 395 ps (sign-off)
   * - power
     - 8.84 mW
     - 8.86 mW
   * - die
     - 6,508.5 um2
     - 6,508.5 um2

``local_in_valid`` gained 51.6 ps inside the stop, of which the window takes 45 ps. The stop's floorplan check
passed on the finished stop (8 of 8 chains complete, 3.2% SLVT).
