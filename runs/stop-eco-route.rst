Run stop-eco-route: why the stop's ECO routing stops on DRT-1231
==================================================================

In runs stop-7 and signoff-2 the stop's timing ECO needed three routing sessions. The first two each stopped
at the start of the router's third iteration with DRT-1231, a pin without an access point, on flops that the
ECO had not touched, and cost 49 and 51 minutes on this machine. This record gives the cause, found on the
databases of run signoff-2, and the trial of a fix on the same database.

Cause
-----

The router keeps a routed net's wires when a new session loads them, and its first three iterations then
route only the nets without wires. A worker of those iterations still takes in every pin that a kept wire
ends on inside its box, and stops with DRT-1231 if none of that pin's access points lies in the box.

The access points are not the problem. We read them in the original route's database, in the ECO's databases
and in a fresh ``pin_access`` on the ECO's input, and they agree for every pin that did not move or change
size, the 1,712 pins of the SLVT swaps included. Every one of the 90,225 vias that land on a pin sits on one of
that pin's access points. What the four failing pins have instead is a joint of their own net: two M2
segments that meet on the pin's M2 shape exactly on a gcell line, with all of the pin's access points on the
other side of it. The first route left these joints where a worker's box ended. In the third iteration the
workers' boxes end on gcell lines 7k - 5, which is where the four joints lie.

.. list-table::
   :header-rows: 1

   * - pin
     - joint on the pin (x, y in database units)
     - access points (x)
   * - ``ingress[3].bank.entry[3].flit[90]`` D
     - 17,100, 23,607 (gcell line 30)
     - 17,109, 17,145, 17,181
   * - ``ingress[4].bank.entry[0].flit[126]`` D
     - 136,800, 13,887 (gcell line 240)
     - 136,809 to 136,917
   * - ``egress[3].queue.entry[1].flit[84]`` SI
     - 9,120, 21,447 (gcell line 16)
     - 9,045 to 9,117
   * - ``egress[2].queue.entry[1].flit[33]`` SI
     - 152,760, 8,793 (gcell line 268)
     - 152,685 to 152,757

In the whole stop 19 pins on 19 nets have such a joint. A model of the workers' boxes, rebuilt from the
router's source and not read from the router itself, puts 6 of them on a box edge in the second iteration and
13 in the third, the four failing pins among them. Whether one of them stops a session depends on whether its
worker has markers to repair in that iteration, so the two sessions stopped on different pins.

Fix
---

Before detailed routing, the ECO takes the wires off every net that has a wire point on a gcell line lying on one
of the net's pins, so that the router routes those nets again from their guides (``strip_wires_split_on_pins`` in
``flow/eco/route_retry.tcl``, called at the start of every ECO's detailed routing). On the ECO's input of run
signoff-2 it takes 19 nets, in 8 s, all four failing nets among them. The retry on DRT-1231 stays as the
backstop, since a net routed again can be left with a new joint of the same kind.

Trial
-----

The ECO's routing session was run again on the database that run signoff-2's ECO started from
(``5_5_eco.odb``), at the same eight threads, with the nets taken off first. It routed clean in its first
session, where run signoff-2 needed three.

.. list-table::
   :header-rows: 1

   * - session
     - run signoff-2, as built
     - trial, 19 nets taken off first
   * - first
     - 962, 615, then DRT-1231 at the third iteration, 49 min
     - 980, 615, 600, 8, 1, 0, routed clean, 83 min
   * - second
     - 963, 615, then DRT-1231 at the third iteration, 51 min
     - not needed
   * - third
     - 963, 615, 599, 7, 0, routed clean, 63 min
     - not needed
   * - ECO routing in all
     - 163 min
     - 83 min

The trial's first three iterations ran beside the row's detailed route of run signoff-3 on eight threads of
its own, so its 83 minutes are longer than the machine alone would take. It stopped at the routed database:
the ECO's fill, extraction and timing after it, and the local round on it, were not run, so its timing was not
read. The local round calls the same routing step, so it takes off such nets too, and so does the row's
routing ECO, which stopped once on DRT-1231 in run row-11. Neither was tried with the change.

On the row's routed database of run signoff-3 the step finds 21 such nets, in 6 s: 13 on scan input or scan
enable pins of boundary and row-end stage flops and 8 on the stops' east and west link pins, where two stops
abut. Run row-11's ECO stopped on a pin of the first kind, the scan enable of
``boundary[1].north_stage/inner_in_flit[107]``. The ECO of signoff-3's row was started before the change and
does not take these nets off. Its first routing session stopped on DRT-1231 after 37 minutes, in its first
iteration, at ``east_stage/outer_out_flit[19]``'s scan enable, and its second after 65 minutes, at the start
of its third iteration, at ``boundary[5].south_stage/outer_out_flit[102]``'s scan enable, and its third
after 66 minutes, again at the start of its third iteration, at ``boundary[2].north_stage/outer_out_flit[33]``'s
scan enable. All three nets are among the 21.
