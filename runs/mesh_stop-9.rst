Run stop-9: the header bits at 395 ps with their padding kept
=============================================================

This run builds the stop's local round and final stage again on the routed ECO stop of run stop-7, which run
signoff-1 rebuilt identically from a clean checkout (everything before the round is reused). Against run
stop-8 the local window gives the header bits of the local flit, ``local_in_flit[143:134]``, the 395 ps of the
other local inputs, and the round keeps their hold padding where it is and closes them by sizing alone (design
review, row 24; commit 4833711). It was built by ``make signoff`` in a checkout of that commit.

Why
---

In flat timing of run row-11 the header bits read up to 8.7 ps short at SS at the row's real delivery (about
382 ps), against the 350 ps that the stop closed them at. Flat timing of run row-11's netlists with all 88
port buffers of the header bits and ``local_out_ready`` at SLVT still left ``local_in_flit[285]`` (stop 1's
bit 141) at -0.01 ps, since its port buffer was SLVT already, and with BUFx4 port buffers it was worse
(-2.5 ps, by the larger input load on the port's driver). The limit stands inside the stop: from the pin, the
path into ``head_route`` runs through a 91 ps AO33 with a fanout of eight that nothing sized, since the path
met 350 ps. Run stop-8's first build had given the header bits 395 ps and taken their padding off, and read
-37.0 ps: the padding's buffers were the repeaters of the wire from the pin. A dry run of the round on the
routed ECO stop, with the header bits at 395 ps and their padding kept, read them from -30.6 ps to +13.7 ps
(changed nets without parasitics) and +10.2 ps (every net estimated from placement).

Build (commit 4833711)
----------------------

- The round read the window: ``local_in_valid`` -37.1 ps (two hold buffers before its fanout, as in run
  stop-8), the header bits from -30.6 ps (bit 141) to +23.0 ps (bit 136), each keeping its padding.
- As in run stop-8, ``local_in_valid`` lost its two hold buffers and its port buffer moved by the pin at BUFx4;
  hold was repaired again, with 4 buffers at endpoint pins (one endpoint left to that step by RSZ-0064).
- Sizing with 10 ps of setup margin resized 57 cells (55 up, 2 to SLVT). After the changes, with the changed
  nets unannotated: setup +10.0 ps, hold +4.6 ps; the header bits +10.2 ps (bit 140) to +52.3 ps (bit 136),
  bit 141 +13.7 ps, ``local_in_valid`` +21.0 ps.
- 206 new or resized cells legalized, 399 nets routed again; detailed route 830 305 262 19 11 11 0, 20 min 40 s
  at eight threads, 11.9 GB.
- The local round and the final stage took 1,550 s (``stop_build`` in ``make signoff``). The flow's final
  report read setup +8.80 ps, no hold violation.

Sign-off
--------

``signoff run signoff/mesh_stop.toml`` (``stop_signoff`` in ``make signoff``, 441 s): **SIGNOFF PASS**,
28 passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run stop-8
     - run stop-9
   * - setup slack (SS)
     - +6.42 ps
     - +8.43 ps
   * - hold slack (FF)
     - +4.97 ps
     - +4.55 ps
   * - header bits' budget
     - 350 ps
     - 395 ps
   * - static drop (VSS)
     - 0.82%
     - 0.82%
   * - power
     - 8.86 mW
     - 8.86 mW

Sign-off counts 26,398 placed cells. The stop's floorplan check passed on the finished stop (8 of 8 chains
complete, 833 of 26,398 cells SLVT, 3.2%).
